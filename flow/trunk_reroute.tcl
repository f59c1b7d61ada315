# ============================================================================
# trunk_reroute.tcl    Clears trunk wiring that left its routing rule
# ============================================================================

# Sourced into a routed session ahead of global and detailed routing. The
# trunk is every net on clk_trunk_rule, or the nets listed in trunk_nets.

namespace eval trunk_reroute {
    variable rule_name clk_trunk_rule
}

# ----------------------------------------------------------------------------
# Wire pieces
# ----------------------------------------------------------------------------

# Patch offsets come from the wire's entries (opcode 14 and three operands),
# because the decoder's getRect returns them through references.
proc trunk_reroute::patches {wire} {
    set patches {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    return $patches
}

# Off-rule segments and patches as {kind length box}
proc trunk_reroute::off_rule_pieces {net} {
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    set patches [patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set pieces {}
    set layer ""
    set ruled 0
    set previous ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set ruled 0
            set previous ""
            if {$opcode == $odb::dbWireDecoder_JUNCTION} {
                set previous [lrange [$decoder getPoint] 0 1]
            }
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set ruled [expr {[[[$decoder getRule] getNonDefaultRule] getName] eq [$rule getName]}]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {!$ruled && $previous ne "" && $point ne $previous} {
                lassign $previous x0 y0
                lassign $point x1 y1
                lappend pieces [list wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
                    [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]]
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set patches [lassign $patches offsets]
            lassign $offsets dx0 dy0 dx1 dy1
            lassign $previous x y
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || min($dx1 - $dx0, $dy1 - $dy0) < [$layer_rule getWidth]} {
                lappend pieces [list patch [expr {max($dx1 - $dx0, $dy1 - $dy0)}] \
                    [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
            }
        }
    }
    return $pieces
}

# Pin boxes of the net's cells and ports
proc trunk_reroute::pin_boxes {net} {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# How far a box reaches out of the nearest pin
proc trunk_reroute::reach {box pins} {
    lassign $box x0 y0 x1 y1
    set nearest Inf
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set nearest [expr {min($nearest, max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1))}]
    }
    return $nearest
}

# ----------------------------------------------------------------------------
# Trunk nets and reroute
# ----------------------------------------------------------------------------

# The work runs in a proc so that its variables stay out of the session that
# sources this file.
proc trunk_reroute::run {args} {
    variable rule_name
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]

    set nets {}
    if {[llength $args]} {
        foreach name [lindex $args 0] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "trunk net $name is not in the block"
            }
            if {[$net getNonDefaultRule] eq "NULL"} {
                error "trunk net $name has no routing rule"
            }
            lappend nets $net
        }
    } else {
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
                lappend nets $net
            }
        }
    }
    if {![llength $nets]} {
        error "no trunk net found on $rule_name"
    }

    # Past the nearer edge of its cell row a wide wire is clear of the cell's
    # other pins, so a taper reaches half a row height (CoreSite) at most.
    set taper_limit [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]

    set cleared 0
    foreach net $nets {
        set name [$net getName]
        if {[$net getWire] eq "NULL"} {
            puts [format "trunk_reroute  %-12s  not routed, left to the router" $name]
            continue
        }
        set pins [pin_boxes $net]

        # Pieces that reach farther from every pin than a taper may
        set off_length 0
        set stray_length 0
        set strays 0
        foreach piece [off_rule_pieces $net] {
            lassign $piece kind length box
            if {$kind eq "wire"} {
                incr off_length $length
            }
            if {[reach $box $pins] > $taper_limit} {
                incr stray_length $length
                incr strays
            }
        }

        if {$strays} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            puts [format "trunk_reroute  %-12s  off rule %.3f um, %.3f um of it beyond a taper's reach: wire removed" \
                $name [expr {double($off_length) / $dbu}] [expr {double($stray_length) / $dbu}]]
        } else {
            puts [format "trunk_reroute  %-12s  off rule %.3f um, all at pins: kept" $name [expr {double($off_length) / $dbu}]]
        }
    }
    puts "trunk_reroute  $cleared of [llength $nets] trunk nets left for the router"
    return $cleared
}

if {[info exists trunk_nets]} {
    trunk_reroute::run $trunk_nets
} else {
    trunk_reroute::run
}
