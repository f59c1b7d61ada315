# ============================================================================
# read_path.tcl    Setup slack of the request port's read path by bank
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
if { [info exists ::env(SRAM_BANK)] } {
    set bank_master $::env(SRAM_BANK)
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(READ_PATH_DEF)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${bank_master}_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_sdc constraints/func.sdc
read_sdc constraints/stack_test.sdc
read_spef $::env(READ_PATH_SPEF)
set_propagated_clock [all_clocks]

# Cells by name
set cells [get_cells *]
proc named { pattern } {
    set found {}
    foreach cell $::cells {
        if { [string match $pattern [get_full_name $cell]] } {
            lappend found $cell
        }
    }
    if { [llength $found] == 0 } {
        error "no cell matches $pattern"
    }
    return $found
}

# Worst slack and endpoint of a search. A new search frees the path ends of
# the last one, so each is read at once.
proc worst { paths } {
    if { [llength $paths] == 0 } {
        error "no timed path"
    }
    set best {}
    foreach path $paths {
        set slack [get_property $path slack]
        if { $best eq {} || $slack < [lindex $best 0] } {
            set best [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $best
}

# Bank read (E2 to E3) and bank mux (E3 to E4), each bank
set response [named "u_request_port.response_*"]
for { set bank 0 } { $bank < 8 } { incr bank } {
    set macro   [named "g_bank?$bank?.u_bank_port.u_ram*.u_macro"]
    set capture [named "g_bank?$bank?.u_bank_port.capture_*"]
    set read [worst [find_timing_paths -from $macro -to $capture -path_delay max -group_path_count 1]]
    set mux  [worst [find_timing_paths -from $capture -to $response -path_delay max -group_path_count 1]]
    puts [format "read_path  bank %d  read %.3f ns  mux %.3f ns  %s" $bank \
        [lindex $read 0] [lindex $mux 0] [lindex $mux 1]]
}
