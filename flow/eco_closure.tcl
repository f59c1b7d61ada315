# ============================================================================
# eco_closure.tcl    Closing round of the ECO on sign-off parasitics
# ============================================================================

# The first round's repair times the new logic on the flow's own estimates
# and extraction, which read some heavily loaded R5 nets up to 0.5 ns
# faster than sign-off. This round reads the sign-off's extraction of the
# first round's layout, one corner each, and repairs only the new logic.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]

source [file join [file dirname [info script]] eco_common.tcl]

foreach {corner file} $::env(ECO_SPEF) {
    read_spef -corner $corner $file
}
puts "Before the closing round"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set kept [dict create]
set stream [open $::env(ECO_KEPT)]
foreach name [split [read $stream] "\n"] {
    if { $name ne "" } {
        dict set kept $name 1
    }
}
close $stream

record_fillers
record_layout
lock_kept $kept

global_route -start_incremental
remove_fillers
repair $::env(ECO_CLOSING_SETUP_MARGIN) $::env(ECO_CLOSING_HOLD_MARGIN)
detailed_placement
reroute_touched
global_route -end_incremental

refill
route
unlock_kept

puts "After the closing round, on the flow's extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco1_closing.spef
read_spef $::env(RESULTS_DIR)/5_eco1_closing.spef
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
