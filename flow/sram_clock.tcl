# ============================================================================
# sram_clock.tcl    SRAM clock pins ahead of the register tree
# ============================================================================

# Sourced by post_cts.tcl after the tree is built, when SRAM_CLOCK_ADVANCE is
# set. Each SRAM's leaf buffer is moved up its branch, onto the ancestor net
# of the same polarity that brings the macro's clock pins closest to the mean
# register arrival less the advance. Reads from the macros then get the
# advance as setup margin, and the macro inputs get it as hold margin, while
# the pins stay on the tree's own cells, so the offset tracks the corners.

set advance      $::env(SRAM_CLOCK_ADVANCE)
set skew_limit   $::env(SRAM_CLOCK_SKEW_LIMIT)
set block        [ord::get_db_block]

proc pin_arrival { iterm } {
    set pin     [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
        utl::error FLW 941 "No clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    return $arrival
}

proc register_latencies {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if { ![[$inst getMaster] isBlock] } {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Clock pins of the macros, by the leaf net that drives them
set leaves [dict create]
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal] } {
            dict lappend leaves [$net getName] $iterm
        }
    }
}

# Driver cell of a net, and whether it inverts
proc net_driver { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net { inst } {
    foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
            return [list $iterm [$iterm getNet]]
        }
    }
    return {}
}

estimate_parasitics -placement
set arrivals [register_latencies]
set mean     [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set latest   [tcl::mathfunc::max {*}$arrivals]
set target   [expr { $mean - $advance }]
set floor    [expr { $latest - $skew_limit }]
puts [format "SRAM clock: registers mean %.3f ns, latest %.3f ns, target %.3f ns, floor %.3f ns" \
    $mean $latest $target $floor]

# Ancestors of each leaf buffer with the parent's polarity, nearest first.
# Trunk and tap nets are kept as they are.
dict for {leaf_name pins} $leaves {
    set leaf_net    [$block findNet $leaf_name]
    set leaf_buffer [net_driver $leaf_net]
    lassign [input_net $leaf_buffer] leaf_input parent
    set before [tcl::mathfunc::min {*}[lmap pin $pins { pin_arrival $pin }]]

    set candidates {}
    set inversions 0
    set net $parent
    while { 1 } {
        set driver [net_driver $net]
        if { $driver eq "NULL" || [$net isDoNotTouch] } {
            break
        }
        if { [regexp {_inv_} [[$driver getMaster] getName]] } {
            incr inversions
        }
        set upstream [input_net $driver]
        if { $upstream eq {} } {
            break
        }
        set net [lindex $upstream 1]
        if { [$net isDoNotTouch] } {
            break
        }
        if { $inversions % 2 == 0 } {
            lappend candidates $net
        }
    }

    # Try each ancestor in turn, nearest first, until the pins reach the
    # target or would pass the floor, and keep the one closest to the target.
    set chosen $parent
    set after  $before
    foreach candidate $candidates {
        $leaf_input disconnect
        $leaf_input connect $candidate
        estimate_parasitics -placement
        set trial [tcl::mathfunc::min {*}[lmap pin $pins { pin_arrival $pin }]]
        if { $trial < $floor } {
            break
        }
        if { abs($trial - $target) < abs($after - $target) } {
            set chosen $candidate
            set after  $trial
        }
        if { $trial <= $target } {
            break
        }
    }
    $leaf_input disconnect
    $leaf_input connect $chosen
    puts [format "SRAM clock: %-32s %d pins  %.3f -> %.3f ns  on %s" $leaf_name [llength $pins] \
        $before $after [$chosen getName]]
}

estimate_parasitics -placement
set earliest [tcl::mathfunc::min {*}[lmap pin [concat {*}[dict values $leaves]] { pin_arrival $pin }]]
puts [format "SRAM clock: earliest macro pin %.3f ns, skew to the latest register %.3f ns" \
    $earliest [expr { $latest - $earliest }]]
