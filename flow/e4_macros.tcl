# ============================================================================
# e4_macros.tcl    Four-engine macro columns, halos and channel blockages
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------------

# The log channel holds two log writers and the clock trunk, and the
# engine channels take whatever height is left. The back-to-back macros
# stand two halos apart, so that no row is left between them.
set halo           [lindex $::env(MACRO_PLACE_HALO) 0]
set column_gap     $::env(E4_COLUMN_GAP)
set east_corridor  $::env(E4_EAST_CORRIDOR)
set hub_slot       $::env(E4_HUB_SLOT)
set log_channel    $::env(E4_LOG_CHANNEL)

set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set log_master  [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]

set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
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

proc macros_by_index { block master pattern } {
    set found [dict create]
    foreach inst [$block getInsts] {
        if { [$inst getMaster] ne $master } {
            continue
        }
        if { ![regexp $pattern [$inst getName] -> index] } {
            utl::error FLW 941 "Macro [$inst getName] has no index in its name."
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
    utl::error FLW 942 "Expected 8 banks and 4 logs, found [dict size $banks] and [dict size $logs]."
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Engine k tests banks 2k and 2k+1, which face each other across its
# channel: the upper bank in R0 with its pins down, the lower one mirrored
# with its pins up. The west column holds engines 0 and 1 and the east
# column engines 2 and 3. Each column's two logs stand back to back with
# their banks at mid-height and face the log channel between them, which
# is in line with the clock pin, so the trunk runs east along it.
set middle_y    [expr { ($core_y0 + $core_y1) / 2.0 }]
set east_x      [snap [expr { $core_x1 - $east_corridor - $bank_width }] $core_x0 $site_width floor]
set west_x      [snap [expr { $east_x - $column_gap - $bank_width }] $core_x0 $site_width]

set top_y       [snap [expr { $core_y1 - $bank_height }] $core_y0 $row_height floor]
set upper_log_y [snap [expr { $middle_y + $log_channel / 2.0 }] $core_y0 $row_height ceil]
set upper_low_y [snap [expr { $upper_log_y + $log_height + 2.0 * $halo }] $core_y0 $row_height ceil]
set lower_log_y [snap [expr { $middle_y - $log_channel / 2.0 - $log_height }] $core_y0 $row_height floor]
set lower_top_y [snap [expr { $lower_log_y - 2.0 * $halo - $bank_height }] $core_y0 $row_height floor]
set bottom_y    $core_y0

foreach {column x} [list 0 $west_x 1 $east_x] {
    set engine [expr { 2 * $column }]
    place_fixed [dict get $banks [expr { 2 * $engine + 0 }]] $x $top_y       R0
    place_fixed [dict get $banks [expr { 2 * $engine + 1 }]] $x $upper_low_y MX
    place_fixed [dict get $logs  [expr { $engine + 0 }]]     $x $upper_log_y R0
    place_fixed [dict get $logs  [expr { $engine + 1 }]]     $x $lower_log_y MX
    place_fixed [dict get $banks [expr { 2 * $engine + 2 }]] $x $lower_top_y R0
    place_fixed [dict get $banks [expr { 2 * $engine + 3 }]] $x $bottom_y    MX
}

set upper_channel [expr { $top_y - $upper_low_y - $bank_height }]
set lower_channel [expr { $lower_top_y - $bottom_y - $bank_height }]
set log_gap       [expr { $upper_log_y - $lower_log_y - $log_height }]
if { $upper_channel < 100.0 || $lower_channel < 100.0 } {
    utl::error FLW 943 [format "Engine channels of %.1f and %.1f um are too low." $upper_channel $lower_channel]
}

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

# The gap between the columns and the corridor at the east edge are kept
# for the wires that run between an engine's channel and its log channel,
# and the gap for its supply straps too. The slot along the hub's east
# side is kept for the wires that turn there into the channels. The narrow spaces between macros
# that stand back to back are covered as well. Buffers from repair and the
# clock tree may still go into any of them.
add_blockage $block [expr { $west_x + $bank_width }] $core_y0 $east_x $core_y1 1
add_blockage $block [expr { $east_x + $bank_width }] $core_y0 $core_x1 $core_y1 1
add_blockage $block [expr { $west_x - $hub_slot }] $core_y0 $west_x $core_y1 1
foreach x [list $west_x $east_x] {
    add_blockage $block $x [expr { $upper_log_y + $log_height }] [expr { $x + $bank_width }] $upper_low_y 1
    add_blockage $block $x [expr { $lower_top_y + $bank_height }] [expr { $x + $bank_width }] $lower_log_y 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "Floorplan: hub %.1f um, column gap %.1f um" \
    [expr { $west_x - $core_x0 }] [expr { $east_x - $west_x - $bank_width }]]
puts [format "Floorplan: engine channels %.1f and %.1f um, log channel %.1f um" \
    $upper_channel $lower_channel $log_gap]
