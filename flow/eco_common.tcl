# ============================================================================
# eco_common.tcl    Procedures shared by the two rounds of the ECO
# ============================================================================

# The database keeps bus brackets in names escaped.
proc odb_name { name } {
    return [string map {[ \\[ ] \\]} $name]
}

proc pin_name { iterm } {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ----------------------------------------------------------------------------
# Kept cells
# ----------------------------------------------------------------------------

# Kept cells stay locked to the end of a round, so only new cells move, and
# repair may not touch them.
proc lock_kept { names } {
    global block kept_status
    set kept_status {}
    foreach inst [$block getInsts] {
        if { [dict exists $names [$inst getName]] } {
            lappend kept_status $inst [$inst getPlacementStatus]
            if { [$inst getPlacementStatus] ni {FIRM COVER} } {
                $inst setPlacementStatus LOCKED
            }
        }
    }
}

proc unlock_kept {} {
    foreach {inst status} $::kept_status {
        $inst setPlacementStatus $status
    }
}

proc hold_kept { touch } {
    foreach {inst status} $::kept_status {
        $inst setDoNotTouch $touch
    }
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Masters, places and net pins as they stand, for the next reroute_touched
proc record_layout {} {
    global block snapshot net_pins
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set net_pins [dict create]
    foreach net [$block getNets] {
        if { [$net getSigType] ni {POWER GROUND} } {
            dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
        }
    }
}

# A net is routed again if its pins changed or one of its cells is new,
# resized or moved since the last record.
proc reroute_touched {} {
    global block snapshot net_pins
    set changed_insts [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if { ![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now } {
            dict set changed_insts $name 1
        }
        dict set snapshot $name $now
    }
    set touched 0
    foreach net [$block getNets] {
        if { [$net getSigType] in {POWER GROUND} } {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
        set dirty [expr { ![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins }]
        foreach iterm [$net getITerms] {
            if { [dict exists $changed_insts [[$iterm getInst] getName]] } {
                set dirty 1
            }
        }
        if { $dirty && [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
        dict set net_pins [$net getName] $pins
    }
    utl::info FLW 962 "ECO: [dict size $changed_insts] new, resized or moved cells, $touched nets to route again."
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup repair rebuilds no logic cone and leaves the clock tree alone, so
# the netlist stays the new one gate for gate where it was copied.
proc repair { setup_margin hold_margin } {
    hold_kept 1
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    hold_kept 0
}

# ----------------------------------------------------------------------------
# Fill and routing
# ----------------------------------------------------------------------------

# Fillers as they stand, to be put back after the round's edits
proc record_fillers {} {
    global block fillers
    set fillers {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
}

# The recorded fillers go back wherever their sites are still free, under
# their own names, and new ones fill the rest.
proc refill {} {
    global block db fillers
    set rows [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach filler $fillers {
        lassign $filler name master_name location orient
        if { [$block findInst $name] ne "NULL" } {
            continue
        }
        set master [$db findMaster $master_name]
        lassign $location x y
        set x1 [expr { $x + [$master getWidth] }]
        set free 1
        if { [dict exists $rows $y] } {
            foreach span [dict get $rows $y] {
                if { [lindex $span 0] < $x1 && [lindex $span 1] > $x } {
                    set free 0
                    break
                }
            }
        }
        if { !$free } {
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    utl::info FLW 963 "ECO: $restored of [llength $fillers] fillers kept."
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

# Rerouted long nets can break the antenna rule again.
proc route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    if { [check_antennas] > 0 } {
        remove_fillers
        repair_antennas
        detailed_placement
        refill
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
        check_antennas
    }
}
