# ============================================================================
# demand.tcl    Nets through the hub slot, column gap and trunk channel
# ============================================================================

read_db $::env(DEMAND_ODB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slots from the macro positions
# ----------------------------------------------------------------------------

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
if { [info exists ::env(SRAM_BANK)] } {
    set bank_master $::env(SRAM_BANK)
}

set bank_boxes {}
set log_boxes  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    set box [$inst getBBox]
    set edges [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
    if { $master eq $bank_master } {
        lappend bank_boxes $edges
    } else {
        lappend log_boxes $edges
    }
}

set core     [$block getCoreArea]
set middle_y [ord::dbu_to_microns [expr { ([$core yMin] + [$core yMax]) / 2 }]]

set bank_x0   [lsort -real -unique [lmap box $bank_boxes { lindex $box 0 }]]
set bank_x1   [lsort -real -unique [lmap box $bank_boxes { lindex $box 2 }]]
set log_x1    [tcl::mathfunc::max {*}[lmap box $log_boxes { lindex $box 2 }]]
set log_x0    [tcl::mathfunc::min {*}[lmap box $log_boxes { lindex $box 0 }]]
set corridor  [list [ord::dbu_to_microns [$core xMin]] $log_x0]
set slot      [list $log_x1 [lindex $bank_x0 0]]
set gap       [list [lindex $bank_x1 0] [lindex $bank_x0 end]]
set trunk_y0  [tcl::mathfunc::max {*}[lmap box $bank_boxes { expr { [lindex $box 3] < $middle_y ? [lindex $box 3] : 0 } }]]
set trunk_y1  [tcl::mathfunc::min {*}[lmap box $bank_boxes { expr { [lindex $box 1] > $middle_y ? [lindex $box 1] : 1e9 } }]]

puts [format "Corridor x %.1f to %.1f, hub slot x %.1f to %.1f, column gap x %.1f to %.1f, trunk channel y %.1f to %.1f" \
    {*}$corridor {*}$slot {*}$gap $trunk_y0 $trunk_y1]

# ----------------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------------

# Registers and macros keep their hierarchy in their names. Gates take the
# unit that most of their neighbours have, and repeaters from repair and the
# tree are walked through.
proc named_unit { inst } {
    set name [string map [list "\\" ""] [$inst getName]]
    if { [[$inst getMaster] isBlock] } {
        regexp {^(g_(bank|log)\[\d+\])} $name -> top
        return "$top.macro"
    }
    if { [regexp {^(g_engine\[\d+\]|g_bank\[\d+\]|g_log\[\d+\]|g_engine_register\[\d+\]|u_[a-z_]+)[.]} $name -> top] } {
        return $top
    }
    return ""
}

set ::inst_unit [dict create]
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" && ![$master isBlock] } {
        continue
    }
    set named [named_unit $inst]
    if { $named ne "" } {
        dict set ::inst_unit [$inst getName] $named
    } elseif { ![regexp {^sg13g2_(buf|inv|dlygate|fill|decap|antenna|tie)} [$master getName]] } {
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
                set neighbour [$other getInst]
                set key [$neighbour getName]
                if { $key ne [$inst getName] && [dict exists $::inst_unit $key] } {
                    dict incr votes [dict get $::inst_unit $key]
                }
            }
        }
        if { [dict size $votes] == 0 } {
            continue
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set key [$inst getName]
        if { ![dict exists $::inst_unit $key] || [dict get $::inst_unit $key] ne $best } {
            dict set ::inst_unit $key $best
            incr changed
        }
    }
    if { $changed == 0 } {
        break
    }
}

proc unit_of { inst } {
    set key [$inst getName]
    if { [dict exists $::inst_unit $key] } {
        return [dict get $::inst_unit $key]
    }
    return ""
}

proc is_repeater { inst } {
    if { [unit_of $inst] ne "" } {
        return 0
    }
    set master [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# ----------------------------------------------------------------------------
# Logical nets through repeaters
# ----------------------------------------------------------------------------

proc is_repeater { inst } {
    if { [unit_of $inst] ne "" } {
        return 0
    }
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            return [$iterm getInst]
        }
    }
    return ""
}

# Source unit of a net: its driver's, or that of the first driver behind a
# chain of repeaters
proc source_of { net } {
    set driver [net_driver $net]
    while { $driver ne "" && [is_repeater $driver] } {
        set input ""
        foreach iterm [$driver getITerms] {
            if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
                set input [$iterm getNet]
            }
        }
        if { $input eq "" } {
            return [list "" ""]
        }
        set net $input
        set driver [net_driver $net]
    }
    if { $driver eq "" } {
        return [list port [$net getName]]
    }
    return [list [unit_of $driver] [$net getName]]
}

# Sink units of a net, through repeaters
proc sink_units { net } {
    set units {}
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        if { [is_repeater $inst] } {
            foreach out [$inst getITerms] {
                if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
                    lappend units {*}[sink_units [$out getNet]]
                }
            }
        } else {
            lappend units [unit_of $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
            lappend units port
        }
    }
    return [lsort -unique $units]
}

# Kinds of connection, in the order they are tried
proc net_kind { source sinks } {
    regexp {\[(\d+)\]} $source -> index
    set own 0
    set other_bank 0
    set classes {}
    foreach sink $sinks {
        regsub -all {\[\d+\]} $sink {[i]} class
        lappend classes $class
        if { [info exists index] && [regexp {\[(\d+)\]} $sink -> sink_index] } {
            if { $sink_index eq $index } {
                set own 1
            } elseif { [string match g_bank* $sink] } {
                set other_bank 1
            }
        }
    }
    regsub -all {\[\d+\]} $source {[i]} source_class
    set classes [lsort -unique $classes]
    set has [lambda_has $classes]
    interp alias {} has {} {*}$has
    if { $source_class eq "g_engine\[i\]" && [has g_log*] } {
        return "fail records, engine to log writer"
    }
    if { $source_class eq "g_engine\[i\]" && $own && [has g_bank*] } {
        return "engine to its bank's BIST port"
    }
    if { $source_class eq "g_bank\[i\]" && $own && [has g_engine*] } {
        return "bank read data to its engine"
    }
    if { $source_class eq "g_bank\[i\]" && ($other_bank || [has u_request_port]) } {
        return "bank read data to the bank mux (E3 to E4)"
    }
    if { $source_class eq "u_request_port" && [has g_bank*] } {
        return "request write data, address and control to the banks"
    }
    if { $source_class eq "g_log\[i\]" && [has g_log*] } {
        return "log writer to its log"
    }
    if { $source_class in {u_bist_control u_axi_slave} || [has u_bist_control] || [has g_engine_register*] } {
        return "control and status"
    }
    if { $source_class eq "port" || [has port] } {
        return "block ports"
    }
    if { $source_class eq "g_engine\[i\]" && $own } {
        return "inside one engine"
    }
    if { $source_class eq "g_bank\[i\]" && $own } {
        return "inside one bank port"
    }
    return "other"
}

proc lambda_has { classes } {
    return [list apply {{classes pattern} {
        foreach class $classes {
            if { [string match $pattern $class] } {
                return 1
            }
        }
        return 0
    }} $classes]
}

# ----------------------------------------------------------------------------
# Count from the global routing guides
# ----------------------------------------------------------------------------

set regions [dict create \
    corridor [list [lindex $corridor 0] -1e9 [lindex $corridor 1] 1e9] \
    slot  [list [lindex $slot 0] -1e9 [lindex $slot 1] 1e9] \
    gap   [list [lindex $gap 0] -1e9 [lindex $gap 1] 1e9] \
    trunk [list [lindex $bank_x0 0] $trunk_y0 1e9 $trunk_y1]]

proc overlaps { box region } {
    lassign $region x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    return [expr { $bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1 }]
}

set seen   [dict create]
set counts [dict create]
set bins   [dict create]
set bin_size 50.0
foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
        continue
    }
    set guides [$net getGuides]
    if { [llength $guides] == 0 } {
        continue
    }
    set inside [dict create]
    foreach guide $guides {
        set box [$guide getBox]
        set edges [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
        set layer [[$guide getLayer] getName]
        dict for {where region} $regions {
            if { [overlaps $edges $region] } {
                dict set inside $where 1
                if { $where ne "trunk" && $layer in {Metal2 Metal4} } {
                    set bin [expr { int([lindex $edges 1] / $bin_size) }]
                    dict set bins "$where|$bin|[$net getName]" 1
                }
            }
        }
    }
    if { [dict size $inside] == 0 } {
        continue
    }
    lassign [source_of $net] source origin
    set class [net_kind $source [sink_units $net]]
    foreach where [dict keys $inside] {
        if { [dict exists $seen "$where|$origin"] } {
            continue
        }
        dict set seen "$where|$origin" 1
        dict incr counts "$where|$class"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach where {corridor slot gap trunk} {
    set rows {}
    set total 0
    dict for {key count} $counts {
        lassign [split $key |] place class
        if { $place eq $where } {
            lappend rows [list $count $class]
            incr total $count
        }
    }
    puts "\nSignal nets through the $where: $total"
    foreach row [lsort -integer -decreasing -index 0 $rows] {
        puts [format "  %6d  %s" {*}$row]
    }
}

# Nets with vertical guides in each 50 um band of the corridor, the slot and the gap,
# against the vertical tracks there after the routing adjustments
set pitch 0.48
foreach where {corridor slot gap} {
    lassign [dict get $regions $where] x0 y0 x1 y1
    set tracks [expr { int(($x1 - $x0) / $pitch) }]
    set capacity [expr { int($tracks * ((1.0 - $::env(DEMAND_ADJUST_METAL2)) + (1.0 - $::env(DEMAND_ADJUST_METAL4)))) }]
    set per_bin [dict create]
    foreach key [dict keys $bins "$where|*"] {
        dict incr per_bin [lindex [split $key |] 1]
    }
    set peak 0
    set peak_bin 0
    dict for {bin count} $per_bin {
        if { $count > $peak } {
            set peak $count
            set peak_bin $bin
        }
    }
    puts [format "\nVertical nets in the %s: at most %d in one band (y %.0f to %.0f um), against %d tracks on Metal2 and Metal4 (%d usable)" \
        $where $peak [expr { $peak_bin * $bin_size }] [expr { ($peak_bin + 1) * $bin_size }] [expr { 2 * $tracks }] $capacity]
}
