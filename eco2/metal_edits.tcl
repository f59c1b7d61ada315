# ============================================================================
# metal_edits.tcl    Release 1.4 edits on layout R7's netlist
# ============================================================================

# Cell and pin names are R7's (release 1.3, commit 84a4e05). flow/eco_metal.tcl
# stops on any name that the layout lacks or any spare that is not free.

# ----------------------------------------------------------------------------
# CONTROL start backgrounds
# ----------------------------------------------------------------------------

# The core's loads of write_data[11:8] move to a multiplexer each, which
# takes the stored field while byte lane 1 was not written. The backgrounds
# register's own next-state gates and the scan path keep the register's
# output.
use_spare spare_bist_control_1_mux2_1_0 {
    A0 {pin u_axi_slave.backgrounds[0]$_SDFFE_PP0P_ Q}
    A1 {pin u_axi_slave.write_data[8]$_SDFF_PP0_ Q}
    S  {pin u_axi_slave.write_strobe[1]$_SDFF_PP0_ Q}
} X {_13154_ A _13164_ A _13241_ B1}

use_spare spare_axi_slave_0_mux2_1_0 {
    A0 {pin u_axi_slave.backgrounds[1]$_SDFFE_PP0P_ Q}
    A1 {pin u_axi_slave.write_data[9]$_SDFF_PP0_ Q}
    S  {pin u_axi_slave.write_strobe[1]$_SDFF_PP0_ Q}
} X {_13154_ D _13171_ A _13247_ B1 _13329_ A2}

use_spare spare_axi_slave_1_mux2_1_0 {
    A0 {pin u_axi_slave.backgrounds[2]$_SDFFE_PP0P_ Q}
    A1 {pin u_axi_slave.write_data[10]$_SDFF_PP0_ Q}
    S  {pin u_axi_slave.write_strobe[1]$_SDFF_PP0_ Q}
} X {_13154_ B _13177_ A _13251_ B1}

use_spare spare_tap_0_mux2_1_0 {
    A0 {pin u_axi_slave.backgrounds[3]$_SDFFE_PP0P_ Q}
    A1 {pin u_axi_slave.write_data[11]$_SDFF_PP0_ Q}
    S  {pin u_axi_slave.write_strobe[1]$_SDFF_PP0_ Q}
} X {_13154_ C _13182_ A _13255_ B1 _13288_ A2}

# ----------------------------------------------------------------------------
# ID 0x5354_0118 to 0x5354_0148
# ----------------------------------------------------------------------------

# Bit 4 loses the ID term: its AND-OR-invert gate gets a tied input.
tie_low _11812_ B1 spare_request_port_2

# Bit 6 gains it: the status term's NAND becomes an AND-OR-invert gate whose
# third input is the ID select.
use_spare spare_axi_slave_1_a21oi_1_0 {
    A1 {pin _11836_ A}
    A2 {pin _11836_ B}
    B1 {pin _11957_ Y}
} Y {_11837_ D}

# ----------------------------------------------------------------------------
# IDCODE 0x1000_1001 to 0x2000_1001
# ----------------------------------------------------------------------------

# Bits 28 and 29 exchange their next-state gates, whose data inputs move one
# bit along, so that Capture-DR loads 0 into bit 28 and 1 into bit 29.
rewire _18679_ B1 {pin u_tap_controller.idcode_shift[29]$_DFFE_PN0P_ Q}
rewire _18679_ A2 {pin u_tap_controller.idcode_shift[28]$_DFFE_PN0P_ Q}
rewire _18676_ A  {pin u_tap_controller.idcode_shift[30]$_DFFE_PN0P_ Q}
rewire _18677_ A  {pin u_tap_controller.idcode_shift[29]$_DFFE_PN0P_ Q}
rewire {u_tap_controller.idcode_shift[28]$_DFFE_PN0P_} D {pin _18680_ Y}
rewire {u_tap_controller.idcode_shift[29]$_DFFE_PN0P_} D {pin _18678_ Y}
