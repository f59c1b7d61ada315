# ============================================================================
# cts.tcl    Core clock trunk, its routing rule and branch taps
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank columns and trunk channel
# ----------------------------------------------------------------------------

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
if { [info exists ::env(SRAM_BANK)] } {
    set bank_master $::env(SRAM_BANK)
}

set bank_boxes {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $bank_master } {
        set box [$inst getBBox]
        lappend bank_boxes [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
    }
}
if { [llength $bank_boxes] != 8 } {
    utl::error FLW 921 "Expected 8 bank macros, found [llength $bank_boxes]."
}

set core     [$block getCoreArea]
set middle_y [ord::dbu_to_microns [expr { ([$core yMin] + [$core yMax]) / 2 }]]

lassign [lsort -real -unique [lmap box $bank_boxes { lindex $box 0 }]] west_x0 east_x0
set bank_width [expr { [lindex $bank_boxes 0 2] - [lindex $bank_boxes 0 0] }]
set gap_x      [expr { ($west_x0 + $bank_width + $east_x0) / 2.0 }]

set trunk_y0 [tcl::mathfunc::max {*}[lmap box $bank_boxes { expr { [lindex $box 3] < $middle_y ? [lindex $box 3] : 0 } }]]
set trunk_y1 [tcl::mathfunc::min {*}[lmap box $bank_boxes { expr { [lindex $box 1] > $middle_y ? [lindex $box 1] : 1e9 } }]]
set trunk_y  [expr { ($trunk_y0 + $trunk_y1) / 2.0 }]

set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set port_x     [ord::dbu_to_microns [[$clock_port getBBox] xMax]]

puts [format "Clock trunk: channel %.2f to %.2f um, branch point at x %.2f um" $trunk_y0 $trunk_y1 $gap_x]

# ----------------------------------------------------------------------------
# Trunk and branch buffers
# ----------------------------------------------------------------------------

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set buffer_y   [expr { $trunk_y - $row_height / 2.0 }]

# A buffer on the trunk's centre line, left for the legalizer to put on a row
proc add_clock_buffer { name x y input_net output_name } {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block $output_name]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return [list $inst $output_net]
}

# Repeaters stand at the core edge, the middle of the hub, the hub slot and
# the middle of the west column. The hub's branch buffer stands in the
# middle of the hub and takes its clock after the first repeater, or after
# the one that CTS_HUB_FEED names.
set hub_x      [expr { ($port_x + $west_x0) / 2.0 }]
set repeater_x [list [expr { $port_x + 20.0 }] $hub_x [expr { $west_x0 - 40.0 }] \
                     [expr { ($west_x0 + $gap_x) / 2.0 }]]

set trunk_nets  [list $port_net]
set trunk_insts {}
set net $port_net
foreach x $repeater_x {
    set index [llength $trunk_insts]
    lassign [add_clock_buffer clk_trunk_buf_$index $x $buffer_y $net clk_trunk_$index] inst net
    lappend trunk_insts $inst
    lappend trunk_nets $net
}
# CTS_HUB_FEED counts trunk nets from the port's (0). Where the columns lie
# further east, the hub's branch takes its clock later on the trunk, so
# that hub and columns meet, and that net runs back west to the buffer.
set hub_feed_index 1
if { [info exists ::env(CTS_HUB_FEED)] } {
    set hub_feed_index $::env(CTS_HUB_FEED)
}
set hub_feed [lindex $trunk_nets $hub_feed_index]

# Branch buffers
set branches [list \
    hub   [expr { $hub_x + 10.0 }] $buffer_y                          $hub_feed \
    north $gap_x                   [expr { $buffer_y + $row_height }] $net \
    south $gap_x                   [expr { $buffer_y - $row_height }] $net]
foreach {side x y feed} $branches {
    lassign [add_clock_buffer clk_branch_$side $x $y $feed clk_tap_$side] inst tap
    lappend trunk_insts $inst
}

global_connect

# ----------------------------------------------------------------------------
# Trunk cells on their rows
# ----------------------------------------------------------------------------

# With CTS_TRUNK_ROWS = 1 each trunk cell is put on the row its centre line
# names, on the free site nearest its place, and held there (FIRM), so that
# the legalizer after the tree moves the other cells instead. Left to the
# legalizer, a repeater beside the clock pin can land a row away from the
# pin, and the router then reaches it with a jog at the single width.
proc free_site_x { block row x width } {
    set site_width [[$row getSite] getWidth]
    set box        [$row getBBox]
    set row_x0     [$box xMin]
    set row_x1     [$box xMax]
    set y0         [$box yMin]
    set y1         [$box yMax]
    # Fixed cells (taps, macros with their halos, locked cells) and hard
    # placement blockages that cross the row; soft and partial blockages
    # take clock cells
    set taken {}
    foreach inst [$block getInsts] {
        if { ![$inst isFixed] } {
            continue
        }
        set ibox [$inst getBBox]
        set ix0 [$ibox xMin]
        set ix1 [$ibox xMax]
        set iy0 [$ibox yMin]
        set iy1 [$ibox yMax]
        set halo [$inst getHalo]
        if { $halo ne "NULL" } {
            set ix0 [expr { $ix0 - [$halo xMin] }]
            set iy0 [expr { $iy0 - [$halo yMin] }]
            set ix1 [expr { $ix1 + [$halo xMax] }]
            set iy1 [expr { $iy1 + [$halo yMax] }]
        }
        if { $iy1 > $y0 && $iy0 < $y1 } {
            lappend taken [list $ix0 $ix1]
        }
    }
    foreach blockage [$block getBlockages] {
        if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
            continue
        }
        set bbox [$blockage getBBox]
        if { [$bbox yMax] > $y0 && [$bbox yMin] < $y1 } {
            lappend taken [list [$bbox xMin] [$bbox xMax]]
        }
    }
    set target [expr { $row_x0 + round(double($x - $row_x0) / $site_width) * $site_width }]
    set limit  [expr { ($row_x1 - $row_x0) / $site_width }]
    for { set step 0 } { $step <= $limit } { incr step } {
        foreach candidate [list [expr { $target + $step * $site_width }] [expr { $target - $step * $site_width }]] {
            if { $candidate < $row_x0 || $candidate + $width > $row_x1 } {
                continue
            }
            set clear 1
            foreach span $taken {
                if { $candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0] } {
                    set clear 0
                    break
                }
            }
            if { $clear } {
                return $candidate
            }
        }
    }
    utl::error FLW 922 "No free site on the row at [ord::dbu_to_microns $y0] um for a trunk cell."
}

if { [info exists ::env(CTS_TRUNK_ROWS)] && $::env(CTS_TRUNK_ROWS) } {
    foreach inst $trunk_insts {
        lassign [$inst getLocation] x y
        set row ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if { $y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax] } {
                set row $candidate
                break
            }
        }
        if { $row eq "" } {
            utl::error FLW 923 "Trunk cell [$inst getName] stands on no row."
        }
        # The cell's origin stands half a row below its centre line, so the
        # row that holds the origin is the one the line names.
        set width [[$inst getMaster] getWidth]
        set site_x [free_site_x $block $row $x $width]
        $inst setOrient [$row getOrient]
        $inst setLocation $site_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        puts [format "Trunk cell %s on the row at %.2f um, x %.2f um" [$inst getName] \
            [ord::dbu_to_microns [[$row getBBox] yMin]] [ord::dbu_to_microns $site_x]]
    }
}

# ----------------------------------------------------------------------------
# Sinks onto the taps
# ----------------------------------------------------------------------------

# The hub tap takes every sink west of the bank columns, the north tap those
# of channel A and the south tap those of channel B.
set moved [dict create hub 0 north 0 south 0]
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if { $inst in $trunk_insts } {
        continue
    }
    lassign [$inst getLocation] x y
    if { [ord::dbu_to_microns $x] < $west_x0 } {
        set side hub
    } elseif { [ord::dbu_to_microns $y] >= $trunk_y } {
        set side north
    } else {
        set side south
    }
    $iterm disconnect
    $iterm connect [$block findNet clk_tap_$side]
    dict incr moved $side
}
puts "Clock taps: [dict get $moved hub] hub, [dict get $moved north] north, [dict get $moved south] south sinks"

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------

# The trunk carries the block's largest AC current, so it is routed at twice
# the width and twice the spacing on every signal layer.
set signal_layers Metal1:Metal5
create_ndr -name clk_trunk_rule -width [list $signal_layers *2] -spacing [list $signal_layers *2]

set trunk_names [lmap net $trunk_nets { $net getName }]
foreach name $trunk_names {
    assign_ndr -ndr clk_trunk_rule -net $name
}

set stream [open $::env(RESULTS_DIR)/4_trunk_nets.txt w]
puts $stream [join $trunk_names "\n"]
close $stream

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------

# The tree is built from the clock root with the trunk kept as placed by
# dont_touch, so it starts at the three taps and balances the branches
# behind the clock gates with the rest. Naming the taps with -clk_nets
# instead gives each listed net a tree of its own, and the gated branches
# then need listing too and come out unbalanced (over 2 ns of skew).
set_dont_touch [get_cells [lmap inst $trunk_insts { $inst getName }]]
set_dont_touch [get_nets $trunk_names]
