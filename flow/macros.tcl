# ============================================================================
# macros.tcl    Bank columns, hub logs, halos and channel blockages
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------------

set halo          [lindex $::env(MACRO_PLACE_HALO) 0]
set trunk_channel 50.0
set column_gap    80.0
set hub_slot     106.0
set log_channel  140.0
set north_band    40.0
set south_band    80.0

set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set log_master  [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]

set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set log_width   [ord::dbu_to_microns [$log_master getWidth]]
set log_height  [ord::dbu_to_microns [$log_master getHeight]]

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Instances of one master, keyed by the generate index in their name
proc macros_by_index { block master pattern } {
    set found [dict create]
    foreach inst [$block getInsts] {
        if { [$inst getMaster] ne $master } {
            continue
        }
        if { ![regexp $pattern [$inst getName] -> index] } {
            utl::error FLW 901 "Macro [$inst getName] has no index in its name."
        }
        dict set found $index $inst
    }
    return $found
}

# Snap a coordinate onto the site or row grid, counted from the core origin
proc snap { value origin step {mode round} } {
    set steps [tcl::mathfunc::$mode [expr { ($value - $origin) / $step }]]
    return [expr { $origin + $steps * $step }]
}

proc place_fixed { inst x y orient } {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc add_blockage { block x0 y0 x1 y1 soft } {
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    if { $soft } {
        $blockage setSoft
        lappend ::floorplan_soft_blockages $blockage
    }
}

set banks [macros_by_index $block $bank_master {g_bank\\?\[(\d+)\\?\]}]
set logs  [macros_by_index $block $log_master  {g_log\\?\[(\d+)\\?\]}]
if { [dict size $banks] != 8 || [dict size $logs] != 4 } {
    utl::error FLW 902 "Expected 8 banks and 4 logs, found [dict size $banks] and [dict size $logs]."
}

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

# Each column holds two bank pairs. A pair faces its channel, the upper bank
# in R0 with its pins down and the lower one mirrored with its pins up. The
# pairs stand back to back across the trunk channel at mid-height.
set middle_y     [expr { ($core_y0 + $core_y1) / 2.0 }]
set east_x       [snap [expr { $core_x1 - $bank_width }] $core_x0 $site_width floor]
set west_x       [snap [expr { $east_x - $column_gap - $bank_width }] $core_x0 $site_width]
set north_top_y  [snap [expr { $core_y1 - $bank_height }] $core_y0 $row_height floor]
set north_low_y  [snap [expr { $middle_y + $trunk_channel / 2.0 }] $core_y0 $row_height ceil]
set south_top_y  [snap [expr { $middle_y - $trunk_channel / 2.0 - $bank_height }] $core_y0 $row_height floor]
set south_low_y  $core_y0

foreach {column x} [list 0 $west_x 1 $east_x] {
    set first [expr { 4 * $column }]
    place_fixed [dict get $banks [expr { $first + 0 }]] $x $north_top_y R0
    place_fixed [dict get $banks [expr { $first + 1 }]] $x $north_low_y MX
    place_fixed [dict get $banks [expr { $first + 2 }]] $x $south_top_y R0
    place_fixed [dict get $banks [expr { $first + 3 }]] $x $south_low_y MX
}

set channel_a_y0 [expr { $north_low_y + $bank_height }]
set channel_a_y1 $north_top_y
set channel_b_y0 [expr { $south_low_y + $bank_height }]
set channel_b_y1 $south_top_y
set trunk_y0     [expr { $south_top_y + $bank_height }]
set trunk_y1     $north_low_y

# ----------------------------------------------------------------------------
# Hub logs
# ----------------------------------------------------------------------------

# Logs 0 and 2 face a channel inside channel A's height and logs 1 and 3 one
# inside channel B's, so fail records run straight west from the engines.
# The pairs stand toward the north and south edges, so that the middle band
# reaches into the heights of channels A and B and its wires to the engines
# run straight east. The logs stand against the west column and leave a
# corridor at the edge.
set log_x [snap [expr { $west_x - $hub_slot - $log_width }] $core_x0 $site_width]

set a_top_y    [snap [expr { $core_y1 - $north_band - $log_height }] $core_y0 $row_height floor]
set a_bottom_y [snap [expr { $a_top_y - $log_channel - $log_height }] $core_y0 $row_height floor]
set b_bottom_y [snap [expr { $core_y0 + $south_band }] $core_y0 $row_height ceil]
set b_top_y    [snap [expr { $b_bottom_y + $log_height + $log_channel }] $core_y0 $row_height ceil]

place_fixed [dict get $logs 0] $log_x $a_top_y    R0
place_fixed [dict get $logs 2] $log_x $a_bottom_y MX
place_fixed [dict get $logs 1] $log_x $b_top_y    R0
place_fixed [dict get $logs 3] $log_x $b_bottom_y MX

# ----------------------------------------------------------------------------
# Halos and channel blockages
# ----------------------------------------------------------------------------

foreach inst [concat [dict values $banks] [dict values $logs]] {
    set box [$inst getBBox]
    add_blockage $block \
        [expr { max($core_x0, [ord::dbu_to_microns [$box xMin]] - $halo) }] \
        [expr { max($core_y0, [ord::dbu_to_microns [$box yMin]] - $halo) }] \
        [expr { min($core_x1, [ord::dbu_to_microns [$box xMax]] + $halo) }] \
        [expr { min($core_y1, [ord::dbu_to_microns [$box yMax]] + $halo) }] 0
}

set ::floorplan_soft_blockages {}

# Soft blockages keep logic out of the slot between hub and columns, the gap
# between the columns and the trunk channels, and so keep the channel mouths
# open for the record and read-data buses and the clock branches. Buffers
# from repair and the clock tree may still go there.
add_blockage $block [expr { $log_x + $log_width }] $core_y0 $west_x $core_y1 1
add_blockage $block [expr { $west_x + $bank_width }] $core_y0 $east_x $core_y1 1
add_blockage $block $west_x $trunk_y0 $core_x1 $trunk_y1 1

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "Floorplan: hub %.1f um, corridor %.1f um, column gap %.1f um" \
    [expr { $west_x - $core_x0 }] [expr { $log_x - $core_x0 }] [expr { $east_x - $west_x - $bank_width }]]
puts [format "Floorplan: channel A %.1f um, channel B %.1f um, trunk channel %.1f um" \
    [expr { $channel_a_y1 - $channel_a_y0 }] [expr { $channel_b_y1 - $channel_b_y0 }] [expr { $trunk_y1 - $trunk_y0 }]]
