# ============================================================================
# budget.tcl    Worst path of every endpoint on a routed layout
# ============================================================================

# One corner and mode a session. BUDGET_CHECK is max (setup) or min (hold).
set check  $::env(BUDGET_CHECK)

foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
}
read_db $::env(BUDGET_ODB)
read_spef $::env(BUDGET_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(BUDGET_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Endpoint, start, clocks and slack of each endpoint's worst path
set stream [open $::env(BUDGET_OUT) w]
foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
        if { [catch { lappend clocks [get_name [get_property $path_end $side]] }] } {
            lappend clocks -
        }
    }
    puts $stream [join [list [get_full_name $end] [get_full_name $start] {*}$clocks \
        [format %.4f [get_property $path_end slack]]] \t]
}
close $stream
