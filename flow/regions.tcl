# ============================================================================
# regions.tcl    Placement regions of the engines and bank ports
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Registers keep the engine or bank of their name. An engine joins the
# first bank that it tests: with four engines, engine k tests banks 2k and
# 2k+1, which face the same channel. A gate joins the unit that most of its
# neighbours belong to, found over a few rounds.
set engines 0
foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    if { [regexp {^g_engine\[(\d+)\][.]g_present[.]} $name -> index] } {
        set engines [expr { max($engines, $index + 1) }]
    }
}
set banks_per_engine [expr { $engines == 4 ? 2 : 1 }]

set ::region_unit [dict create]
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
        continue
    }
    set name [string map [list "\\" ""] [$inst getName]]
    if { [regexp {^g_engine\[(\d+)\][.]} $name -> index] } {
        dict set ::region_unit [$inst getName] bank[expr { $index * $banks_per_engine }]
    } elseif { [regexp {^g_bank\[(\d+)\][.]} $name -> index] } {
        dict set ::region_unit [$inst getName] bank[expr { $index - $index % $banks_per_engine }]
    } elseif { [regexp {^g_log\[(\d+)\][.]} $name -> index] } {
        dict set ::region_unit [$inst getName] log$index
    } elseif { [regexp {^g_engine_register\[\d+\][.]|^u_} $name] } {
        dict set ::region_unit [$inst getName] hub
    } elseif { ![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]] } {
        lappend gates $inst
    }
}

for { set round 0 } { $round < 8 } { incr round } {
    set changed 0
    foreach inst $gates {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
                continue
            }
            foreach other [$net getITerms] {
                set key [[$other getInst] getName]
                if { $key ne [$inst getName] && [dict exists $::region_unit $key] } {
                    dict incr votes [dict get $::region_unit $key]
                }
            }
        }
        if { [dict size $votes] == 0 } {
            continue
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set key [$inst getName]
        if { ![dict exists $::region_unit $key] || [dict get $::region_unit $key] ne $best } {
            dict set ::region_unit $key $best
            incr changed
        }
    }
    if { $changed == 0 } {
        break
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each engine and its bank port are placed in the half of the channel that
# faces their bank's pins, and each log writer in the half of its log
# channel that faces its log. With four engines, an engine and both its
# bank ports take the whole channel between its two banks. The regions guide global placement only, and
# are released before legalization (regions_release.tcl), so that buffers
# from repair and the clock tree may go anywhere.
proc box_microns { box } {
    return [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
}

set macros [dict create]
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    set name [string map [list "\\" ""] [$inst getName]]
    if { [regexp {^g_(bank|log)\[(\d+)\]} $name -> kind index] } {
        dict set macros $kind$index $inst
    }
}

dict for {unit macro} $macros {
    lassign [box_microns [$macro getBBox]] x0 macro_y0 x1 macro_y1
    lassign [box_microns [[$macro findITerm {A_DOUT[0]}] getBBox]] - pin_y0 - pin_y1
    set pins_down [expr { $pin_y0 + $pin_y1 < $macro_y0 + $macro_y1 }]

    # The macro's halo is the hard blockage drawn round it with the floorplan.
    set halo 0.0
    foreach blockage [$block getBlockages] {
        if { [$blockage isSoft] } {
            continue
        }
        lassign [box_microns [$blockage getBBox]] bx0 by0 bx1 by1
        if { $bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $macro_y0 && $by1 >= $macro_y1 } {
            set halo [expr { max($halo, $pins_down ? $macro_y0 - $by0 : $by1 - $macro_y1) }]
        }
    }

    # The facing macro across the channel bounds the region at the middle.
    set facing_y {}
    dict for {other_unit other} $macros {
        lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
        if { $ox0 != $x0 || $other eq $macro } {
            continue
        }
        if { $pins_down && $oy1 <= $macro_y0 } {
            lappend facing_y $oy1
        } elseif { !$pins_down && $oy0 >= $macro_y1 } {
            lappend facing_y $oy0
        }
    }
    set whole [expr { $banks_per_engine == 2 && [string match bank* $unit] }]
    if { $pins_down } {
        set far [tcl::mathfunc::max {*}$facing_y]
        set y0 [expr { $whole ? $far + $halo : ($far + $macro_y0) / 2.0 }]
        set y1 [expr { $macro_y0 - $halo }]
    } else {
        set far [tcl::mathfunc::min {*}$facing_y]
        set y0 [expr { $macro_y1 + $halo }]
        set y1 [expr { ($far + $macro_y1) / 2.0 }]
    }

    if { $unit ni [dict values $::region_unit] } {
        continue
    }
    set region [odb::dbRegion_create $block region_$unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region region_$unit]
    set count 0
    set area 0.0
    dict for {name member_unit} $::region_unit {
        if { $member_unit eq $unit } {
            set inst [$block findInst $name]
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
        }
    }
    puts [format "Region of %s: %.1f %.1f %.1f %.1f um, %d cells of %.0f um2, %.0f%% of the region" \
        $unit $x0 $y0 $x1 $y1 $count $area [expr { 100.0 * $area / (($x1 - $x0) * ($y1 - $y0)) }]]
}
