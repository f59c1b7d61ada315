# ============================================================================
# eco2_paths.tcl    Worst paths through the metal ECO's changes
# ============================================================================

# One corner and mode a session, on a sign-off run's layout and extraction
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Changed logic: the spare cells' outputs, and the registers whose
# next-state gates were rewired
set groups [list \
    backgrounds  -through [get_pins {spare_*mux2*/X}] \
    id_bit_6     -through [get_pins {spare_axi_slave_1_a21oi_1_0/Y}] \
    id_bit_4     -to      [get_pins {u_axi_slave.read_data[4]$_SDFF_PP0_/D}] \
    idcode_28    -to      [get_pins {u_tap_controller.idcode_shift[28]$_DFFE_PN0P_/D}] \
    idcode_29    -to      [get_pins {u_tap_controller.idcode_shift[29]$_DFFE_PN0P_/D}] \
]

foreach {name option pins} $groups {
    if { [llength $pins] == 0 } {
        puts "eco2_paths  $::env(PATHS_MODE) $::env(PATHS_CORNER) $name FAIL: no pin"
        exit 1
    }
    foreach check {max min} {
        set paths [find_timing_paths -path_delay $check $option $pins -group_path_count 1]
        if { [llength $paths] == 0 } {
            puts "eco2_paths  $::env(PATHS_MODE) $::env(PATHS_CORNER) $name $check none"
            continue
        }
        set path [lindex $paths 0]
        puts [format "eco2_paths  %-5s %-16s %-12s %-5s %8.3f  %s -> %s" $::env(PATHS_MODE) $::env(PATHS_CORNER) \
                  $name [expr { $check eq "max" ? "setup" : "hold" }] [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
