# ============================================================================
# stack_test_1k.limits.toml    Specification limits, 1,024-word banks
# ============================================================================

# The build of the stack test block with 1,024-word line-buffer banks: the
# same ports, clocks, engines, logs and budgets. Its March time and outline
# follow from the bank depth and are goals of its own configuration.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000                     # ceiling: twice the planned 30,000 instances

[limits]
ir_drop_pct = 1.6                 # 2% at 1.25 times the all-bank BIST power

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.695              # crossings and asynchronous inputs: one core period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.695            # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 17.39            # 57.5 MHz, divided from core
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift"]
period_ns      = 40.0             # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["core_clk", "axi_clk"]
modes          = ["shift"]
period_ns      = 40.0             # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# clock and reset pins
[[timing.port]]
name    = ["clk", "s_axi_aclk", "tck", "rst_n", "trst_n"]
modes   = ["func", "shift"]
driver  = "sg13g2_buf_8"
load_ff = 10.0

# request port, west, adjacent neighbor on the core clock
[[timing.port]]
name      = ["req_*", "rsp_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# AXI4-Lite slave, south
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# TAP pins, south, from the pad ring; TDO launched on the falling edge
[[timing.port]]
name      = ["tap_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 30.0
against   = "pin"

# die above, north, through the TSV field; return 9 ns after TCK falls
[[timing.port]]
name      = ["up_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 50.0
against   = "pin"

# scan pins, south, from the tester through the pad ring
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 30.0
against    = "pin"
