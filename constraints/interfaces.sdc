# ============================================================================
# interfaces.sdc    Port budgets, derates and clock crossings
# ============================================================================

# The mode's file sets core_period, axi_period and tck_period and creates the
# clocks, uncertainties and case analysis before sourcing this one.

# Crossings and asynchronous inputs are bounded by one functional core
# period of the grade, in every mode.
source constraints/grade.sdc

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set clock_pins       [get_ports {clk s_axi_aclk tck}]
set reset_pins       [get_ports {rst_n trst_n}]
set axi_reset_pin    [get_ports s_axi_aresetn]

set request_inputs   [get_ports {req_valid req_write req_bank[*] req_addr[*] req_wdata[*]}]
set request_outputs  [get_ports {req_ready rsp_valid rsp_rdata[*]}]

set axi_inputs       [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                                 s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs      [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                                 s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set tap_inputs       [get_ports {tap_tms tap_tdi}]
set tap_outputs      [get_ports {tap_tdo tap_tdo_en}]

set up_input         [get_ports up_tdo]
set up_outputs       [get_ports {up_select up_capture_en up_shift_en up_update_en up_reset_n up_tdi}]

set test_inputs      [get_ports {scan_en test_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_output [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set axi_scan_input   [get_ports scan_in[6]]
set axi_scan_output  [get_ports scan_out[6]]
set tck_scan_input   [get_ports scan_in[7]]
set tck_scan_output  [get_ports scan_out[7]]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $reset_pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $axi_reset_pin
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $request_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $axi_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tap_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $up_input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in[*]]

set_load 0.010 $request_outputs
set_load 0.020 $axi_outputs
set_load 0.030 $tap_outputs
set_load 0.050 $up_outputs
set_load 0.030 [get_ports scan_out[*]]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Request port (core_clk, against the mean clock arrival)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 3.5 $request_inputs
set_input_delay  {*}$core_outside -min 0.0 $request_inputs
set_output_delay {*}$core_outside -max 3.5 $request_outputs
set_output_delay {*}$core_outside -min 0.0 $request_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite slave (axi_clk, against the mean clock arrival)
# ----------------------------------------------------------------------------

set axi_outside [at_mean_arrival axi_clk]

set_input_delay  {*}$axi_outside -max 8.7 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# TAP (tck, against the clock pin)
# ----------------------------------------------------------------------------

# tap_tdo and tap_tdo_en leave on the falling edge and are taken at the next
# rising edge, so the 8 ns budget leaves 12 ns inside the block.
set_input_delay  -clock tck -max 16.0 $tap_inputs
set_input_delay  -clock tck -min 0.0  $tap_inputs
set_output_delay -clock tck -max 8.0  $tap_outputs
set_output_delay -clock tck -min 0.0  $tap_outputs

# ----------------------------------------------------------------------------
# Die above (tck, against the clock pin)
# ----------------------------------------------------------------------------

# The die above takes TCK up to 2 ns after this die, so every up_* output
# must hold 2.5 ns past the rising edge at the pin (a -min of -2.5).
set_output_delay -clock tck -max 18.0 $up_outputs
set_output_delay -clock tck -min -2.5 $up_outputs

# up_tdo is launched on the falling edge by the die above.
set_input_delay  -clock tck -clock_fall -max 9.0 $up_input
set_input_delay  -clock tck -clock_fall -min 0.0 $up_input

# ----------------------------------------------------------------------------
# Scan (40% of the chain's period, against the clock pin)
# ----------------------------------------------------------------------------

# Chains 0 to 5 are on core_clk, chain 6 on axi_clk and chain 7 on tck.
# scan_en and test_mode reach every domain and are budgeted on core_clk.
set_input_delay  -clock core_clk -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay  -clock core_clk -min 0.0 $test_inputs

set_input_delay  -clock core_clk -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay  -clock core_clk -min 0.0 $core_scan_inputs
set_output_delay -clock core_clk -max [expr {0.4 * $core_period}] $core_scan_output
set_output_delay -clock core_clk -min 0.0 $core_scan_output

set_input_delay  -clock axi_clk -max [expr {0.4 * $axi_period}] $axi_scan_input
set_input_delay  -clock axi_clk -min 0.0 $axi_scan_input
set_output_delay -clock axi_clk -max [expr {0.4 * $axi_period}] $axi_scan_output
set_output_delay -clock axi_clk -min 0.0 $axi_scan_output

set_input_delay  -clock tck -max [expr {0.4 * $tck_period}] $tck_scan_input
set_input_delay  -clock tck -min 0.0 $tck_scan_input
set_output_delay -clock tck -max [expr {0.4 * $tck_period}] $tck_scan_output
set_output_delay -clock tck -min 0.0 $tck_scan_output

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n, s_axi_aresetn and trst_n come from outside with no clock. They
# enter reset synchronizers or asynchronous clears, so bound them by one
# core period instead of a port budget. The zero input delays only give the
# timer a start for these paths, which the bound then replaces.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock core_clk 0.0 [get_ports s_axi_aresetn]
set_input_delay -clock tck      0.0 [get_ports trst_n]
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn trst_n}]

# The same resets have no clock to hold against, and the synchronizers
# take care of release, so their hold and removal checks are left out.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn trst_n}]

# ----------------------------------------------------------------------------
# TCK and core crossings
# ----------------------------------------------------------------------------

# TCK is asynchronous to the core clock. Requests pass two-stage
# synchronizers and carry held data, so the paths are bounded by one core
# period, which keeps the held data ahead of the synchronized request.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]

# Acknowledges and the core reset pass synchronizers into TCK with held
# status and log data behind them, bounded the same way.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]

# Hold across the asynchronous boundary has no meaning, because the
# synchronizers and the handshake order every transfer.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# Hold from core into TCK is left out for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
