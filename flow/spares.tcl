# ============================================================================
# spares.tcl    Spare cells for metal-only fixes, after global placement
# ============================================================================

# Sourced as POST_GLOBAL_PLACE_TCL where a release asks for spare cells
# (flow/r7_130.mk). The placement regions are released first, as in every
# layout. Spare cells then go in groups beside the logic of each unit, so
# that a late fix finds gates within a short wire of the logic that it
# changes: one group at each engine, bank port and log writer, and more
# beside the control units, where late fixes are likeliest.
#
# Each group holds its own tie cells. Every spare input is tied low, the
# scan flop's reset high (out of reset), and every output is left open.
# Names follow spare_<group>_<kind>_<number>, so that an ECO or a sign-off
# query finds them by the pattern spare_*. Spare gates and the tie nets are
# dont_touch, so that repair leaves them alone; the flop is not, since a
# dont_touch flop stops the tree builder, and with its clock tied low the
# tree ignores it. Without the nets' dont_touch, repair buffered each
# flop's tied inputs.

source [file join [file dirname [info script]] regions_release.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Groups and their mix
# ----------------------------------------------------------------------------

# Anchor units: prefixes of their instance names, number of groups, label.
# A build with four engines has no engines 4 to 7. SPARE_AXI_GROUPS puts
# more groups at the AXI slave, whose configuration registers start the
# long nets that a late register change touches.
set engines 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {^g_engine\[(\d+)\][.]g_present[.]} $name -> index] } {
        set engines [expr { max($engines, $index + 1) }]
    }
}
set axi_groups 2
if { [info exists ::env(SPARE_AXI_GROUPS)] } {
    set axi_groups $::env(SPARE_AXI_GROUPS)
}

set anchors {}
for { set k 0 } { $k < 8 } { incr k } {
    if { $k < $engines } {
        lappend anchors [list [list "g_engine\[$k\].g_present.u_march_engine."] 1 engine$k]
    }
    lappend anchors [list [list "g_bank\[$k\].u_bank_port."] 1 bank_port$k]
}
for { set k 0 } { $k < 4 } { incr k } {
    lappend anchors [list [list "g_log\[$k\].u_log_writer."] 1 log_writer$k]
}
lappend anchors [list {u_bist_control.} 4 bist_control]
lappend anchors [list {u_request_port.} 3 request_port]
lappend anchors [list {u_axi_slave.} $axi_groups axi_slave]
lappend anchors [list {u_tap_controller. g_engine_register[ u_log_read_register. u_die_access_unit. u_log_read_sib.} \
                     3 tap]

# Cells of a group: NAND, NOR and AND-OR-invert gates, inverters of two
# strengths, a multiplexer, a buffer and a scan flip-flop. Groups at the
# control units also carry a clock gate.
set group_mix {
    sg13g2_nand2_1 2
    sg13g2_nor2_1  2
    sg13g2_a21oi_1 1
    sg13g2_inv_1   1
    sg13g2_inv_4   1
    sg13g2_mux2_1  1
    sg13g2_buf_4   1
    sg13g2_sdfrbpq_1 1
}
set control_mix [concat $group_mix {sg13g2_slgcp_1 1}]
set control_labels {bist_control request_port axi_slave tap}

# Inputs tied high rather than low
set tied_high {RESET_B}

# ----------------------------------------------------------------------------
# Anchor points
# ----------------------------------------------------------------------------

# A unit's cells (names without the escapes of the database) sorted along x, cut into as many slices as it has groups;
# each group stands at the cell nearest the middle of its slice, which is a
# placed standard cell and so in a row, clear of the macros.
proc unit_cells { prefixes } {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] } {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if { [string equal -length [string length $prefix] $prefix $name] } {
                lappend cells [$inst getLocation]
                break
            }
        }
    }
    return $cells
}

proc slice_anchors { cells count } {
    set cells  [lsort -integer -index 0 $cells]
    set size   [llength $cells]
    set points {}
    for { set k 0 } { $k < $count } { incr k } {
        set first [expr { $k * $size / $count }]
        set last  [expr { ($k + 1) * $size / $count - 1 }]
        set slice [lrange $cells $first $last]
        set mean_x [expr { [tcl::mathop::+ {*}[lmap c $slice { lindex $c 0 }]] / double([llength $slice]) }]
        set mean_y [expr { [tcl::mathop::+ {*}[lmap c $slice { lindex $c 1 }]] / double([llength $slice]) }]
        set best {}
        set best_distance -1
        foreach c $slice {
            set distance [expr { abs([lindex $c 0] - $mean_x) + abs([lindex $c 1] - $mean_y) }]
            if { $best_distance < 0 || $distance < $best_distance } {
                set best_distance $distance
                set best $c
            }
        }
        lappend points $best
    }
    return $points
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set tie_nets {}
set total 0
set spare_names {}
foreach anchor $anchors {
    lassign $anchor patterns count label
    set cells [unit_cells $patterns]
    if { [llength $cells] < $count } {
        utl::error FLW 961 "Spare cells: unit $label has [llength $cells] placed cells."
    }
    set mix [expr { $label in $control_labels ? $control_mix : $group_mix }]
    set number 0
    foreach point [slice_anchors $cells $count] {
        set group ${label}_$number
        incr number
        lassign $point x y

        # tie cells of the group
        set low  [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tielo]
        set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${group}_tiehi]
        set low_net  [odb::dbNet_create $block spare_${group}_low]
        set high_net [odb::dbNet_create $block spare_${group}_high]
        lappend tie_nets [$low_net getName] [$high_net getName]
        [$low findITerm L_LO] connect $low_net
        [$high findITerm L_HI] connect $high_net
        set placed [list $low $high]

        foreach {master_name copies} $mix {
            set master [$db findMaster $master_name]
            if { $master eq "NULL" } {
                utl::error FLW 962 "Spare cells: no master $master_name."
            }
            set kind [regsub {^sg13g2_} $master_name {}]
            for { set c 0 } { $c < $copies } { incr c } {
                set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$c]
                foreach mterm [$master getMTerms] {
                    if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
                        continue
                    }
                    set net [expr { [$mterm getName] in $tied_high ? $high_net : $low_net }]
                    [$inst findITerm [$mterm getName]] connect $net
                }
                lappend placed $inst
                lappend spare_names [$inst getName]
                incr total
            }
        }

        # side by side from the anchor; detailed placement makes them legal
        set offset 0
        foreach inst $placed {
            $inst setLocation [expr { $x + $offset }] $y
            $inst setPlacementStatus PLACED
            incr offset [[$inst getMaster] getWidth]
        }
    }
}

global_connect

set gates [lsearch -all -inline -not -glob $spare_names *_sdfrbpq_*]
set_dont_touch [get_cells $gates]
foreach name [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_tie*] {
    set_dont_touch [get_cells $name]
}

# The tie nets too, or repair buffers the flip-flop's inputs
set_dont_touch [get_nets $tie_nets]
puts "Spare cells: $total in [expr { [llength $anchors] }] anchor units"
