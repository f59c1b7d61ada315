# ============================================================================
# clock_phase.tcl    Slack of the core and AXI crossing paths
# ============================================================================

# One corner and check a session, on a sign-off run's layout and extraction.
# PHASE_CHECK is max (setup) or min (hold).
set check $::env(PHASE_CHECK)

foreach lib $::env(PHASE_LIBS) {
    read_liberty $lib
}
read_db $::env(PHASE_ODB)
read_spef $::env(PHASE_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(PHASE_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Worst register-to-register path each way between the two clocks. Ports
# timed against either clock are left out, since a phase error at the pins
# moves both ends of the crossing alone.
foreach {name from to} {axi_to_core axi_clk core_clk core_to_axi core_clk axi_clk} {
    set paths [find_timing_paths -path_delay $check -from [all_registers -clock $from -clock_pins] \
                   -to [all_registers -clock $to -data_pins] -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
        puts "clock_phase FAIL $name: no timed path at $::env(PHASE_CORNER)"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "clock_phase %s %s %s %.3f %s %s" $::env(PHASE_CORNER) $check $name \
              [get_property $path slack] [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]
}
