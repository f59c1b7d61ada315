# ============================================================================
# sram_offsets.tcl    SRAM clock lead and clock slew
# ============================================================================

# One corner a session, on sign-off's extraction, without derates
foreach lib $::env(OFFSETS_LIBS) {
    read_liberty $lib
}
read_db $::env(OFFSETS_ODB)
read_spef $::env(OFFSETS_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(OFFSETS_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0

proc mean { values } {
    return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Register and macro clock pins of the core clock
set registers {}
set captures  [dict create]
set macros    [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set name    [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if { [regexp {^(g_bank\[\d\]|g_log\[\d\])\..*u_macro/A_CLK$} $name -> macro] } {
        dict set macros $macro [list $arrival [get_property $pin slew_max]]
        continue
    }
    if { [string match *u_macro/* $name] } {
        continue
    }
    lappend registers $arrival
    if { [regexp {^(g_bank\[\d\])\.u_bank_port\.capture_data} $name -> bank] } {
        dict lappend captures $bank $arrival
    }
}

set latest [tcl::mathfunc::max {*}$registers]
puts [format "offsets  corner %s  registers %d  mean %.3f  earliest %.3f  latest %.3f ns" \
    $::env(OFFSETS_CORNER) [llength $registers] [mean $registers] [tcl::mathfunc::min {*}$registers] $latest]

# Lead of each macro's clock on the mean and on its capture registers, and
# its clock slew
set earliest $latest
dict for {macro figures} $macros {
    lassign $figures arrival slew
    set earliest [expr { min($earliest, $arrival) }]
    set line [format "offsets  %-10s  clock %.3f ns  lead on mean %.3f ns" $macro $arrival [expr { [mean $registers] - $arrival }]]
    if { [dict exists $captures $macro] } {
        append line [format "  on capture %.3f ns" [expr { [mean [dict get $captures $macro]] - $arrival }]]
    }
    puts [format "%s  clock slew %.3f ns" $line $slew]
}
puts [format "offsets  skew over registers and macro pins %.3f ns" [expr { $latest - $earliest }]]

# Clock arrival behind the gates of release 1.3: the engines' free-running
# registers behind u_engine_gate, and the bank ports' write data behind
# u_write_data_gate, beside the rest of the registers
set engine_gated {}
set write_data   {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if { [regexp {^g_engine\[\d\]\.g_present\.u_march_engine\.(\w+)} $name -> register] } {
        if { $register ni {address write_data mask mask_element mask_background mask_address mask_bank
                           record_count g_entry} } {
            lappend engine_gated [get_property $pin arrival_max_rise]
        }
    } elseif { [regexp {^g_bank\[\d\]\.u_bank_port\.request_data} $name] } {
        lappend write_data [get_property $pin arrival_max_rise]
    }
}
foreach {label arrivals} [list "engine registers behind the engine gates" $engine_gated \
                               "bank port write data behind its gates" $write_data] {
    if { [llength $arrivals] } {
        puts [format "offsets  %s: %d registers, %.3f to %.3f ns, mean %.3f ns" $label [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    }
}
