# ============================================================================
# stack_test.sdc    Functional clocks for layout and sign-off
# ============================================================================

# scan_en and test_mode stay free here, so that the layout flow times and
# repairs the shift paths along with the functional ones. The sign-off modes
# hold them by case analysis (func.sdc, shift.sdc).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source constraints/grade.sdc

# The AXI clock is divided by two from the core clock outside the block.
set core_period $grade_period
set axi_period  [expr { 2.0 * $grade_period }]
set tck_period  40.0

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk  -period $axi_period  [get_ports s_axi_aclk]
create_clock -name tck      -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.522 [get_clocks axi_clk]
set_clock_uncertainty -setup 1.2   [get_clocks tck]
set_clock_uncertainty -hold  0.05  [get_clocks {core_clk axi_clk tck}]

source constraints/interfaces.sdc
