# ============================================================================
# hold_recovery.tcl    Hold cells that the routed layout does not need
# ============================================================================

# Sourced by eco.tcl once the routed layout is timed on its extraction.
# Hold repair padded the macros' inputs against the placement's estimates
# and a wider margin than the rest. Each chain of hold cells that ends on a
# macro input, each cell of it driving that chain alone, is shortened here
# one cell at a time, the cell of least delay first, while the hold slack
# at the pin stays at least ECO_HOLD_MARGIN in every corner and the setup
# slack through the cell's driver stays at least ECO_SETUP_MARGIN, or at
# what it was if that was less. A cell whose delay, taken from the pin's
# slack, would leave it 0.02 ns short of the margin is not tried. A removal
# that leaves less is taken back at once: the same master goes in again at
# its place, named hold* as before. The changed nets are timed on the
# router's estimates until the ECO routes them. Each cell tried is listed
# in the report hold_recovery.rpt.

proc recovery_pin_name { iterm } {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Input and output terminals of a hold cell, a buffer or delay gate
proc recovery_terms { inst } {
    set in  {}
    set out {}
    foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
            set in $iterm
        } elseif { [$iterm isOutputSignal] } {
            set out $iterm
        }
    }
    return [list $in $out]
}

proc recovery_driver { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            return $iterm
        }
    }
    return {}
}

# Loads of a net, as pin names
proc recovery_loads { net } {
    set loads {}
    foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
            lappend loads [recovery_pin_name $iterm]
        }
    }
    return $loads
}

# The hold cells behind a macro pin, nearest the pin first, each driving
# one load only; the walk stops at the first cell that drives more.
proc recovery_chain { iterm } {
    set chain {}
    set net [$iterm getNet]
    while { $net ne "NULL" } {
        set driver [recovery_driver $net]
        if { $driver eq {} || [llength [recovery_loads $net]] != 1 } {
            break
        }
        set inst [$driver getInst]
        if { ![string match hold* [$inst getName]] } {
            break
        }
        lappend chain $inst
        set net [[lindex [recovery_terms $inst] 0] getNet]
    }
    return $chain
}

proc recovery_delay { inst } {
    lassign [recovery_terms $inst] in out
    set a [get_pins [recovery_pin_name $in]]
    set y [get_pins [recovery_pin_name $out]]
    set rise [expr { [get_property $y arrival_min_rise] - [get_property $a arrival_min_rise] }]
    set fall [expr { [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall] }]
    return [expr { max($rise, $fall) }]
}

proc recovery_slack { pin side } {
    set slack [get_property [get_pins $pin] slack_$side]
    if { ![string is double -strict $slack] } {
        utl::error FLW 941 "Hold recovery: $pin has no $side slack."
    }
    return $slack
}

set recovery_block  [ord::get_db_block]
set recovery_hold   $::env(ECO_HOLD_MARGIN)
set recovery_setup  $::env(ECO_SETUP_MARGIN)
set recovery_kept   0
set recovery_out    0
set recovery_back   0
set recovery_serial 0
set recovery_pins   0
set recovery_refused 0

# Each cell tried: pin, cell, master, delay, hold slack before and after,
# setup slack at its driver after, and whether it stayed out
set recovery_report [open [file join $::env(REPORTS_DIR) hold_recovery.rpt] w]
puts $recovery_report [format "%-60s %-10s %-22s %6s %7s %7s %8s %s" pin cell master delay before after setup result]

set recovery_macros {}
foreach recovery_inst [$recovery_block getInsts] {
    if { [[$recovery_inst getMaster] isBlock] } {
        lappend recovery_macros $recovery_inst
    }
}
foreach recovery_inst $recovery_macros {
    foreach recovery_iterm [$recovery_inst getITerms] {
        if { ![$recovery_iterm isInputSignal] || [$recovery_iterm getNet] eq "NULL" } {
            continue
        }
        set recovery_chain [recovery_chain $recovery_iterm]
        if { ![llength $recovery_chain] } {
            continue
        }
        incr recovery_pins
        set recovery_pin [recovery_pin_name $recovery_iterm]

        # Cells of least delay first
        set recovery_order {}
        foreach inst $recovery_chain {
            lappend recovery_order [list [recovery_delay $inst] [$inst getName]]
        }
        foreach entry [lsort -real -index 0 $recovery_order] {
            set name [lindex $entry 1]
            set inst [$recovery_block findInst $name]
            lassign [recovery_terms $inst] in out
            set driver [recovery_driver [$in getNet]]
            if { $driver eq {} } {
                break
            }
            set driver_pin [recovery_pin_name $driver]
            set master     [[$inst getMaster] getName]
            set location   [$inst getLocation]
            set loads      [recovery_loads [$out getNet]]
            if { [llength $loads] != 1 || [$inst isDoNotTouch] } {
                break
            }

            # A removal costs about the cell's delay.
            set delay       [lindex $entry 0]
            set hold_before [recovery_slack $recovery_pin min]
            if { $hold_before - $delay < $recovery_hold - 0.02 } {
                break
            }
            set setup_before [recovery_slack $driver_pin max]
            remove_buffers [list $name]
            if { [$recovery_block findInst $name] ne "NULL" } {
                incr recovery_refused
                break
            }
            set hold  [recovery_slack $recovery_pin min]
            set setup [recovery_slack $driver_pin max]
            set kept [expr { $hold >= $recovery_hold && $setup >= min($recovery_setup, $setup_before) }]
            puts $recovery_report [format "%-60s %-10s %-22s %6.3f %7.3f %7.3f %8.3f %s" $recovery_pin $name $master \
                $delay $hold_before $hold $setup [expr { $kept ? "out" : "back" }]]
            if { $kept } {
                incr recovery_out
                continue
            }

            # Taken back: the same master at the same place
            incr recovery_serial
            set x [ord::dbu_to_microns [lindex $location 0]]
            set y [ord::dbu_to_microns [lindex $location 1]]
            insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location [list $x $y] \
                -buffer_name hold_recovery_$recovery_serial -net_name hold_recovery_net_$recovery_serial
            incr recovery_back
            break
        }
    }
}
close $recovery_report
puts [format "Hold recovery: %d macro pins behind hold cells, %d cells taken out, %d put back, %d refused" \
    $recovery_pins $recovery_out $recovery_back $recovery_refused]
