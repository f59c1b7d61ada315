# ============================================================================
# synth.tcl    Synthesis script for gatesyn
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
# The top module is SYNTH_TOP (default stack_test); the netlist file keeps
# the flow's name, stack_test.v, for every top.
set top      stack_test
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}
set out_dir  [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources  [lrange $argv 2 end]

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams $kit/sg13g2_sram

# A derivative with deeper banks names its bank master in SRAM_BANK.
set bank RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists ::env(SRAM_BANK)] && $::env(SRAM_BANK) ne ""} {
    set bank $::env(SRAM_BANK)
}

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell library comes first, since it sets the time unit.
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/${bank}_slow_1p08V_125C.lib
read_liberty $srams/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef       $cells/lef/sg13g2_stdcell.lef
read_lef       $srams/lef/$bank.lef
read_lef       $srams/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Scan flops come in with scan insertion, latches and three-state drivers are
# not wanted, and the sized-up reset flop and plain clock gate are the flow's
# own exclusions. The instantiated sg13g2_slgcp_1 stays.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that every register
# of the RTL has its flip-flop for the sign-off comparison.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A second run for the cell counts by unit keeps the units apart.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
    set_keep_hierarchy {
        request_port bank_port march_engine log_writer bist_control axi_slave
        tap_controller die_access_unit sib engine_register log_read_register
    }
}

read_verilog -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
report_cell_usage

write_netlist $out_dir/stack_test.v
