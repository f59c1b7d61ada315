# ============================================================================
# pdn.tcl    Supply grid with tap columns on TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------------

# Supply enters only at the three tap columns, at their north and south
# ends. At 1.25 times the all-bank BIST power (89.7 mW at typical in R5)
# each rail carries about 75 mA: 28 mA down the middle column, 31 mA down
# the east one and about 10 mA down the west one, which need at most 4 um of
# TopMetal1 within 60% of the LEF's current density limit. The tap columns
# are much wider for the drop along them. TopMetal1 wider than 30 um needs
# slits (rule Slt.c.TM1), which the flow does not draw, so 30 um is the
# widest strap. The columns were sized for the estimate of 99 mA a rail,
# 44 mA of it in the middle column, which needed 27 um for its share of
# the drop.
set middle_tap_width 30.0
set end_tap_width    30.0
set end_tap_inset     6.0
set strap_width      10.0
set strap_spacing     4.0
set strap_pitch     200.0
set metal5_width      2.5

# Offsets on a 0.01 um grid
proc grid { value } {
    return [expr { round($value * 100.0) / 100.0 }]
}

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x0    [ord::dbu_to_microns [$core xMin]]
set core_dx    [ord::dbu_to_microns [$core dx]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 crosses the SRAMs' upright Metal4 supply stripes. The straps run
# mid-row, clear of the rails, because a strap over a rail would stop the
# rail's vias to TopMetal1 there. At 2.5 um they keep spacing to the Metal5
# pads of those vias. A VDD strap every eight rows (30.24 um) always lands
# fully on the 38.8 um periphery band of VDD!.
set metal5_pitch [expr { 8 * $row_height }]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset [grid [expr { $row_height / 2.0 }]] \
    -spacing [grid [expr { $metal5_pitch / 2.0 - $metal5_width }]]

# TopMetal1 pairs, VDD west of VSS. Strap offsets give the centre line.
proc strap_pair { centre width spacing to_boundary } {
    foreach net {VDD VSS} side {-1 1} {
        add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch [expr { 4 * $width }] \
            -offset [grid [expr { $centre + $side * ($spacing + $width) / 2.0 }]] \
            -nets $net -number_of_straps 1 {*}$to_boundary
    }
}

# The three tap columns reach the die edge, and their ends there become the
# block's only supply pins, six for each rail. The east one
# stands a strap width further in, as the strap builder counts an offset
# from the strap's edge when it checks the room left.
set west_tap [expr { $end_tap_inset + $end_tap_width + $strap_spacing / 2.0 }]
set east_tap [expr { $core_dx - $west_tap - $end_tap_width }]
set middle   [expr { $core_dx / 2.0 }]
strap_pair $west_tap $end_tap_width    $strap_spacing -extend_to_boundary
strap_pair $middle   $middle_tap_width $strap_spacing -extend_to_boundary
strap_pair $east_tap $end_tap_width    $strap_spacing -extend_to_boundary

# Regular pairs about 200 um apart. One is centred on each gap between
# macro columns, since the short rows there meet no other strap.
set columns {}
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    set box [$inst getBBox]
    set x0  [expr { [ord::dbu_to_microns [$box xMin]] - $core_x0 }]
    set x1  [expr { [ord::dbu_to_microns [$box xMax]] - $core_x0 }]
    set merged 0
    set index 0
    foreach column $columns {
        lassign $column left right
        if { $x0 <= $right && $x1 >= $left } {
            lset columns $index [list [expr { min($left, $x0) }] [expr { max($right, $x1) }]]
            set merged 1
            break
        }
        incr index
    }
    if { !$merged } {
        lappend columns [list $x0 $x1]
    }
}
set columns [lsort -real -index 0 $columns]
set anchors [list $west_tap $middle $east_tap]
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lappend anchors [expr { ([lindex $west 1] + [lindex $east 0]) / 2.0 }]
}
set anchors [lsort -real $anchors]
foreach left [lrange $anchors 0 end-1] right [lrange $anchors 1 end] {
    set between [expr { max(0, round(($right - $left) / $strap_pitch) - 1) }]
    for { set index 1 } { $index <= $between } { incr index } {
        strap_pair [expr { $left + ($right - $left) * $index / ($between + 1) }] \
            $strap_width $strap_spacing {}
    }
}
foreach slot [lrange $anchors 1 end-1] {
    if { $slot != $middle } {
        strap_pair $slot $strap_width $strap_spacing {}
    }
}

# The rail vias are held to four columns, so that the stacks under wide
# straps leave Metal2 to Metal4 free for routing across the rows.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
if { [info exists ::env(SRAM_BANK)] } {
    set bank_master $::env(SRAM_BANK)
}
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
    -cells [list $bank_master RM_IHPSG13_1P_256x64_c2_bm_bist]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
