# ============================================================================
# 1k_macros.tcl    Bank columns of 1,024-word banks, hub logs, blockages
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------------

set halo          [lindex $::env(MACRO_PLACE_HALO) 0]
set hub_slot      $::env(K1_HUB_SLOT)
set column_gap    $::env(K1_COLUMN_GAP)
set trunk_channel $::env(K1_TRUNK_CHANNEL)
set log_channel   $::env(K1_LOG_CHANNEL)
set gap_opening   $::env(K1_GAP_OPENING)
set trunk_window  40.0

set bank_master [[ord::get_db] findMaster $::env(SRAM_BANK)]
set log_master  [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
if { $bank_master eq "NULL" } {
    utl::error FLW 961 "No master $::env(SRAM_BANK)."
}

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

# Global routing counts its capacity in gcells of 15 Metal2 tracks from the
# die origin. A macro edge inside a gcell leaves that gcell a sliver of its
# tracks, and the first floorplans overflowed by a track at such edges, so
# the upright edges that face the slot and the gap are put on gcell lines.
set gcell [expr { 15 * 0.48 }]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc macros_by_index { block master pattern } {
    set found [dict create]
    foreach inst [$block getInsts] {
        if { [$inst getMaster] ne $master } {
            continue
        }
        if { ![regexp $pattern [$inst getName] -> index] } {
            utl::error FLW 962 "Macro [$inst getName] has no index in its name."
        }
        dict set found $index $inst
    }
    return $found
}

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
    utl::error FLW 963 "Expected 8 banks and 4 logs, found [dict size $banks] and [dict size $logs]."
}

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

# As in R5, each column holds two bank pairs, and each pair faces the
# channel of its two engines: the upper bank in R0 with its pins down, the
# lower one mirrored with its pins up. The pairs stand back to back across
# the trunk channel at mid-height. The east column stands at the core edge.
set middle_y    [expr { ($core_y0 + $core_y1) / 2.0 }]
set east_x      [snap [expr { $core_x1 - $bank_width }] 0.0 $gcell floor]
set west_x      [snap [expr { $east_x - $column_gap - $bank_width }] 0.0 $gcell]
set north_top_y [snap [expr { $core_y1 - $bank_height }] $core_y0 $row_height floor]
set north_low_y [snap [expr { $middle_y + $trunk_channel / 2.0 }] $core_y0 $row_height ceil]
set south_top_y [snap [expr { $middle_y - $trunk_channel / 2.0 - $bank_height }] $core_y0 $row_height floor]
set south_low_y $core_y0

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

# Each log pair faces a log channel centred on the height of the engine
# channel whose records it takes (logs 0 and 2 on channel A, logs 1 and 3 on
# channel B), so the records run straight west across the slot. The middle
# band between the pairs holds the request port, the bank mux and control,
# next to the west pins, and the bands outside them the TAP and AXI (south)
# and the DAU (north). The logs stand against the slot. With hub logic
# between the logs and the slot as well, global routing overflowed at the
# log channels' mouths.
set log_x [snap [expr { [snap [expr { $west_x - $hub_slot }] 0.0 $gcell floor] - $log_width }] \
    $core_x0 $site_width floor]
if { $log_x - $core_x0 < 40.0 } {
    utl::error FLW 964 [format "The hub leaves a corridor of %.1f um west of the logs." [expr { $log_x - $core_x0 }]]
}

set a_middle   [expr { ($channel_a_y0 + $channel_a_y1) / 2.0 }]
set b_middle   [expr { ($channel_b_y0 + $channel_b_y1) / 2.0 }]
set a_top_y    [snap [expr { $a_middle + $log_channel / 2.0 }] $core_y0 $row_height ceil]
set a_bottom_y [snap [expr { $a_middle - $log_channel / 2.0 - $log_height }] $core_y0 $row_height floor]
set b_top_y    [snap [expr { $b_middle + $log_channel / 2.0 }] $core_y0 $row_height ceil]
set b_bottom_y [snap [expr { $b_middle - $log_channel / 2.0 - $log_height }] $core_y0 $row_height floor]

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

# The slot and the gap carry the upright wires between the hub's bands and
# the channels, so global placement keeps logic out of them. Buffers from
# repair and the clock tree may still go there.
add_blockage $block [expr { $log_x + $log_width }] $core_y0 $west_x $core_y1 1
add_blockage $block [expr { $west_x + $bank_width }] $core_y0 $east_x [expr { $middle_y - $gap_opening / 2.0 }] 1
add_blockage $block [expr { $west_x + $bank_width }] [expr { $middle_y + $gap_opening / 2.0 }] $east_x $core_y1 1

# The bank mux's last stage takes read data from all four channels, so
# global placement puts it over the west column's middle banks, and the
# legalizer then dropped about 50 of its gates into the trunk channel. Their
# wires overflowed the channel's horizontal tracks (95 tracks in the first
# R9 floorplan). The trunk channels are therefore closed to cells, but for
# a window at the trunk's repeater in the west column, and the gap is open
# at mid-height, where upright wires from all four channels meet.
set gap_x      [expr { ($west_x + $bank_width + $east_x) / 2.0 }]
set repeater_x [expr { ($west_x + $gap_x) / 2.0 }]
add_blockage $block $west_x $trunk_y0 [expr { $west_x + $bank_width }] $trunk_y1 1
add_blockage $block $east_x $trunk_y0 $core_x1 $trunk_y1 1
add_blockage $block $west_x $trunk_y0 [expr { $repeater_x - $trunk_window / 2.0 }] $trunk_y1 0
add_blockage $block [expr { $repeater_x + $trunk_window / 2.0 }] $trunk_y0 [expr { $west_x + $bank_width }] $trunk_y1 0
add_blockage $block $east_x $trunk_y0 $core_x1 $trunk_y1 0

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "Floorplan: corridor %.2f um, logs %.2f to %.2f um, slot %.2f um, columns at %.2f and %.2f um, gap %.2f um" \
    [expr { $log_x - $core_x0 }] $log_x [expr { $log_x + $log_width }] [expr { $west_x - $log_x - $log_width }] \
    $west_x $east_x [expr { $east_x - $west_x - $bank_width }]]
puts [format "Floorplan: channel A %.2f to %.2f um, channel B %.2f to %.2f um, trunk channel %.2f to %.2f um" \
    $channel_a_y0 $channel_a_y1 $channel_b_y0 $channel_b_y1 $trunk_y0 $trunk_y1]
puts [format "Floorplan: log channel A %.2f to %.2f um, log channel B %.2f to %.2f um, middle band %.2f to %.2f um" \
    [expr { $a_bottom_y + $log_height }] $a_top_y [expr { $b_bottom_y + $log_height }] $b_top_y \
    [expr { $b_top_y + $log_height }] $a_bottom_y]
