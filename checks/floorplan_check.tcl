# ============================================================================
# floorplan_check.tcl    Placed layout against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization within three points of 54%, an outline within 3% of 3:2, and
# the outline goal of the specification
set utilization_range {0.51 0.57}
set aspect_range      {1.45 1.55}
set die_area_limit    4.40e6
set halo_minimum      5.0
set soft_gap_limit    120.0
set bank_master       RM_IHPSG13_1P_512x64_c2_bm_bist
set log_master        RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_orients     {R0 MX}
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer      TopMetal1

# Interface groups and their edges, first match wins
set pin_sides {
    clk           west
    rst_n         west
    req_*         west
    rsp_*         west
    s_axi_*       south
    tap_*         south
    tck           south
    trst_n        south
    scan_*        south
    test_mode     south
    up_*          north
}

# Chains 0 to 5 take the core clock, 6 the AXI clock and 7 TCK.
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 s_axi_aclk 7 tck}

# A derivative in its own outline gives its own die area goal, and one
# with deeper banks its bank master.
if { [info exists ::env(CHECK_DIE_AREA_LIMIT)] } {
    set die_area_limit $::env(CHECK_DIE_AREA_LIMIT)
}
if { [info exists ::env(CHECK_BANK_MASTER)] } {
    set bank_master $::env(CHECK_BANK_MASTER)
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0
set passes   0

proc result { ok item detail } {
    if { $ok } {
        incr ::passes
        puts "PASS $item: $detail"
    } else {
        incr ::failures
        puts "FAIL $item: $detail"
    }
}

proc um { value } {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# CHECK_CHAINS is optional: the chain listing from stitching, compared with
# the chains found in the netlist.

foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
    if { ![info exists ::env($name)] } {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_CONFIG)] {
    if { ![file readable $path] } {
        puts "FAIL inputs: cannot read $path"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Settings from the layout configuration, as "export NAME = value" lines
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
        dict set settings $name $value
    }
}
close $config

proc setting { name } {
    if { [dict exists $::settings $name] } {
        return [dict get $::settings $name]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

set macros {}
set cells  {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
        lappend macros $inst
        set macro_area [expr { $macro_area + $area }]
    } elseif { [$master getType] eq "CORE" } {
        lappend cells $inst
        set cell_area [expr { $cell_area + $area }]
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area   [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
lassign $utilization_range low high
result [expr { $utilization >= $low && $utilization <= $high }] utilization \
    [format "%.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2, target %.0f%% to %.0f%%)" \
        [expr { 100 * $utilization }] [expr { $cell_area / 1e6 }] [expr { $macro_area / 1e6 }] \
        [expr { $core_area / 1e6 }] [expr { 100 * $low }] [expr { 100 * $high }]]

set ratio [expr { double([$die dx]) / [$die dy] }]
lassign $aspect_range low high
set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
result [expr { $ratio >= $low && $ratio <= $high && $die_area <= $die_area_limit }] outline \
    [format "%.1f x %.1f um, %.3f mm2, %.3f to 1 (at most %.2f mm2, %.2f to %.2f)" \
        [um [$die dx]] [um [$die dy]] [expr { $die_area / 1e6 }] $ratio \
        [expr { $die_area_limit / 1e6 }] $low $high]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set banks 0
set logs  0
set bad_orients {}
set unplaced {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if { $name eq $bank_master } {
        incr banks
    } elseif { $name eq $log_master } {
        incr logs
    }
    if { [$inst getOrient] ni $macro_orients } {
        lappend bad_orients "[$inst getName] [$inst getOrient]"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
        lappend unplaced "[$inst getName] [$inst getPlacementStatus]"
    }
}
result [expr { $banks == 8 && $logs == 4 && [llength $macros] == 12 }] "macro count" \
    "$banks banks, $logs logs, [llength $macros] macros in all"
result [expr { [llength $bad_orients] == 0 }] "macro orientation" \
    [expr { [llength $bad_orients] ? "not R0 or MX: [join $bad_orients {, }]" : "all R0 or MX" }]
result [expr { [llength $unplaced] == 0 }] "macro placement" \
    [expr { [llength $unplaced] ? "not fixed: [join $unplaced {, }]" : "all fixed" }]

# ----------------------------------------------------------------------------
# Halos and soft blockages
# ----------------------------------------------------------------------------

set hard_boxes {}
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if { [$blockage getInstance] ne "NULL" } {
        continue
    }
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$blockage isSoft] } {
        lappend soft_boxes $rect
    } else {
        lappend hard_boxes $rect
    }
}

proc clip { rect } {
    lassign $rect x0 y0 x1 y1
    return [list [expr { max($x0, [$::core xMin]) }] [expr { max($y0, [$::core yMin]) }] \
                 [expr { min($x1, [$::core xMax]) }] [expr { min($y1, [$::core yMax]) }]]
}

proc inside { inner outer } {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr { $ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1 }]
}

# Area of a rectangle covered by a set of rectangles, on a coarse raster
proc covered_fraction { rect boxes } {
    lassign $rect x0 y0 x1 y1
    if { $x1 <= $x0 || $y1 <= $y0 } {
        return 1.0
    }
    set steps 20
    set hits 0
    for { set i 0 } { $i < $steps } { incr i } {
        set x [expr { $x0 + ($x1 - $x0) * ($i + 0.5) / $steps }]
        for { set j 0 } { $j < $steps } { incr j } {
            set y [expr { $y0 + ($y1 - $y0) * ($j + 0.5) / $steps }]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if { $x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1 } {
                    incr hits
                    break
                }
            }
        }
    }
    return [expr { double($hits) / ($steps * $steps) }]
}

set halo [ord::microns_to_dbu $halo_minimum]
set no_halo {}
set halo_rects {}
foreach inst $macros {
    set box  [$inst getBBox]
    set need [clip [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                         [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]]
    lappend halo_rects $need
    set found 0
    foreach rect $hard_boxes {
        if { [inside $need $rect] } {
            set found 1
            break
        }
    }
    if { !$found } {
        lappend no_halo [$inst getName]
    }
}
result [expr { [llength $no_halo] == 0 }] "macro halos" \
    [expr { [llength $no_halo] ? "no keep-out of $halo_minimum um around [join $no_halo {, }]" \
                               : "every macro has a keep-out of $halo_minimum um or more" }]

set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach rect $halo_rects {
        lassign $rect x0 y0 x1 y1
        if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
            incr intruders
            break
        }
    }
}
result [expr { $intruders == 0 }] "halo occupancy" "$intruders cells inside macro keep-outs"

# Every gap of up to soft_gap_limit between two macros (the slot beside the
# hub, the gap between the columns, the trunk channels) is soft-blocked. The
# log channels are wider, and hold the log writers.
set gap_limit [ord::microns_to_dbu $soft_gap_limit]
set open_gaps {}
set gaps 0
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if { $first eq $second } {
            continue
        }
        set b [$second getBBox]
        set gap {}
        if { [$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] <= $gap_limit } {
            set y0 [expr { max([$a yMin], [$b yMin]) }]
            set y1 [expr { min([$a yMax], [$b yMax]) }]
            if { $y1 > $y0 } {
                set gap [list [$a xMax] $y0 [$b xMin] $y1]
            }
        }
        if { [$b yMin] >= [$a yMax] && [$b yMin] - [$a yMax] <= $gap_limit } {
            set x0 [expr { max([$a xMin], [$b xMin]) }]
            set x1 [expr { min([$a xMax], [$b xMax]) }]
            if { $x1 > $x0 } {
                set gap [list $x0 [$a yMax] $x1 [$b yMin]]
            }
        }
        if { $gap eq {} } {
            continue
        }
        incr gaps
        if { [covered_fraction $gap $soft_boxes] < 0.9 } {
            lappend open_gaps "[$first getName] / [$second getName]"
        }
    }
}
result [expr { [llength $soft_boxes] > 0 && [llength $open_gaps] == 0 }] "soft blockages" \
    [expr { [llength $open_gaps] ? "open gaps: [join $open_gaps {, }]" \
                                 : "[llength $soft_boxes] soft blockages cover all $gaps narrow gaps" }]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side_of { box } {
    set edge [ord::microns_to_dbu 1.0]
    if { [$box xMin] - [$::die xMin] <= $edge } { return west }
    if { [$::die xMax] - [$box xMax] <= $edge } { return east }
    if { [$box yMin] - [$::die yMin] <= $edge } { return south }
    if { [$::die yMax] - [$box yMax] <= $edge } { return north }
    return inside
}

set wrong_sides {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
        if { [string match $pattern $name] } {
            set expected $side
            break
        }
    }
    set pins [$bterm getBPins]
    if { [llength $pins] != 1 } {
        lappend wrong_sides "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set actual [side_of $box]
    if { $expected eq "" } {
        lappend wrong_sides "$name has no interface"
    } elseif { $actual ne $expected } {
        lappend wrong_sides "$name on $actual, not $expected"
    }
    if { $name eq "clk" } {
        set middle [expr { ([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0 }]
        if { abs($middle) > 0.02 * [$die dy] } {
            lappend wrong_sides [format "clk %.1f um off mid-height" [expr { $middle / [$block getDefUnits] }]]
        }
    }
}
result [expr { [llength $wrong_sides] == 0 }] "pin sides" \
    [expr { [llength $wrong_sides] ? [join $wrong_sides {, }] \
                                   : "$signal_ports signal pins on their interface's edge, clk at mid-height" }]

# Six supply taps a rail on TopMetal1, at the west end, middle and east end
# of the north and south edges
set tap_faults {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
        lappend tap_faults "$name has no pins"
        continue
    }
    set places {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if { [[$box getTechLayer] getName] ne $supply_layer } {
                lappend tap_faults "$name pin on [[$box getTechLayer] getName]"
                continue
            }
            set third [expr { int(3.0 * (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]) }]
            lappend places "[side_of $box]/[lindex {west middle east} $third]"
        }
    }
    set places [lsort $places]
    set wanted [lsort {south/west south/middle south/east north/west north/middle north/east}]
    if { $places ne $wanted } {
        lappend tap_faults "$name taps at [join $places { }]"
    }
}
result [expr { [llength $tap_faults] == 0 }] "supply taps" \
    [expr { [llength $tap_faults] ? [join $tap_faults {, }] : "six TopMetal1 taps a rail at the ends and middle of north and south" }]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_faults {}
if { [setting MAX_ROUTING_LAYER] ne [lindex $signal_layers end] } {
    lappend layer_faults "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]'"
}
if { [setting MIN_ROUTING_LAYER] ni $signal_layers } {
    lappend layer_faults "MIN_ROUTING_LAYER is '[setting MIN_ROUTING_LAYER]'"
}
foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if { [[$box getTechLayer] getName] ni $signal_layers } {
                lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
# Special wiring: signal nets on signal layers, supply nets up to TopMetal1
proc wire_layer { wire } {
    if { ![$wire isVia] } {
        return [[$wire getTechLayer] getName]
    }
    set via [$wire getTechVia]
    if { $via eq "NULL" } {
        set via [$wire getBlockVia]
    }
    return [[$via getTopLayer] getName]
}

foreach net [$block getNets] {
    set allowed $signal_layers
    if { [$net getSigType] in {POWER GROUND} } {
        lappend allowed $supply_layer
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [wire_layer $wire]
            if { $layer ni $allowed } {
                lappend layer_faults "[$net getName] on $layer"
                break
            }
        }
    }
}

# Routed signal wiring, read from the DEF's NETS section
set def [open $::env(CHECK_DEF)]
set text [read $def]
close $def
set nets_start [string first "\nNETS " $text]
set nets_end   [string first "\nEND NETS" $text]
set routed [dict create]
if { $nets_start >= 0 && $nets_end > $nets_start } {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} \
                               [string range $text $nets_start $nets_end]] {
        dict incr routed $layer
    }
}
unset text
dict for {layer count} $routed {
    if { $layer ni $signal_layers } {
        lappend layer_faults "$count signal wire segments on $layer"
    }
}
result [expr { [llength $layer_faults] == 0 }] "routing layers" \
    [expr { [llength $layer_faults] ? [join [lrange $layer_faults 0 9] {, }] \
                                    : "signals on [lindex $signal_layers 0] to [lindex $signal_layers end], only supply on $supply_layer" }]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_flop { inst } {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# A spare flop (flow/spares.tcl) is named spare_*, and its clock is tied by
# a tie cell of its group. It belongs to no chain and no clock.
proc is_spare_flop { inst } {
    if { ![string match spare_* [$inst getName]] } {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" } {
        return 0
    }
    foreach iterm [$net getITerms] {
        if { [$iterm getIoType] eq "OUTPUT" } {
            return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}

proc is_repeater { inst } {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm getIoType] eq "OUTPUT" } {
            return $iterm
        }
    }
    return ""
}

# Clock source of a register: the port behind its clock pin, through
# repeaters and clock gates, and whether the edge is inverted
proc clock_of { flop } {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "INPUT" } {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [driver_of $net]
        if { $driver eq "" } {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_inv_* $master] } {
            set inverted [expr { !$inverted }]
            set net [[$inst findITerm A] getNet]
        } elseif { [is_repeater $inst] } {
            set net [[$inst findITerm A] getNet]
        } elseif { [string match sg13g2_*lgcp* $master] } {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list unknown $inverted]
}

# Scan data loads and ports reached from a net through repeaters
proc scan_loads { net } {
    set flops {}
    set ports {}
    set pending [list $net]
    set seen [dict create]
    while { [llength $pending] } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if { [dict exists $seen $net] } {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "OUTPUT" } {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if { [$iterm getIoType] ne "INPUT" } {
                continue
            }
            set inst [$iterm getInst]
            if { [[$iterm getMTerm] getName] eq "SCD" && [is_flop $inst] } {
                lappend flops $inst
            } elseif { [is_repeater $inst] } {
                foreach output [$inst getITerms] {
                    if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

set chains [dict create]
set chain_faults {}
set in_chain [dict create]
foreach {index port_clock} $chain_clocks {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if { $in_port eq "NULL" || [$in_port getNet] eq "NULL" } {
        lappend chain_faults "scan_in\[$index\] drives nothing"
        continue
    }
    set order {}
    set net [$in_port getNet]
    set ended 0
    while { $net ne "NULL" } {
        lassign [scan_loads $net] flops ports
        if { [llength $flops] > 1 } {
            lappend chain_faults "chain $index forks after [llength $order] flops"
            break
        }
        if { [llength $flops] == 0 } {
            set ended [expr { "scan_out\[$index\]" in $ports }]
            if { !$ended } {
                lappend chain_faults "chain $index ends after [llength $order] flops without reaching scan_out\[$index\]"
            }
            break
        }
        set flop [lindex $flops 0]
        if { [dict exists $in_chain $flop] } {
            lappend chain_faults "chain $index meets [$flop getName] twice"
            break
        }
        dict set in_chain $flop $index
        lappend order $flop
        set net [[$flop findITerm Q] getNet]
    }
    dict set chains $index $order
}

set flop_count 0
set spare_flops 0
set outside {}
foreach inst $cells {
    if { [is_flop $inst] && [is_spare_flop $inst] } {
        incr spare_flops
    } elseif { [is_flop $inst] } {
        incr flop_count
        if { ![dict exists $in_chain $inst] } {
            lappend outside [$inst getName]
        }
    }
}
if { [llength $outside] } {
    lappend chain_faults "[llength $outside] flops in no chain, such as [lindex $outside 0]"
}
result [expr { [llength $chain_faults] == 0 && [dict size $chains] == 8 }] "scan chains" \
    [expr { [llength $chain_faults] ? [join $chain_faults {, }] \
                                    : "8 chains from scan_in to scan_out hold all $flop_count flops[expr { $spare_flops ? ", $spare_flops tied spare flops apart" : "" }]" }]

# One clock each, the falling-edge TDO flops at the head of the TCK chain
set clock_faults {}
set falling_total 0
foreach inst $cells {
    if { [is_flop $inst] && ![is_spare_flop $inst] && [lindex [clock_of $inst] 1] } {
        incr falling_total
    }
}
dict for {index order} $chains {
    set wanted [dict get $chain_clocks $index]
    set head 1
    set falling 0
    foreach flop $order {
        lassign [clock_of $flop] port inverted
        if { $port ne $wanted } {
            lappend clock_faults "chain $index has [$flop getName] on $port, not $wanted"
            break
        }
        if { $inverted } {
            incr falling
            if { !$head } {
                lappend clock_faults "chain $index has the falling-edge flop [$flop getName] behind rising-edge ones"
                break
            }
        } else {
            set head 0
        }
    }
    if { $index == 7 && ($falling == 0 || $falling != $falling_total) } {
        lappend clock_faults "the TCK chain heads $falling of $falling_total falling-edge flops"
    }
}
set tdo_driver ""
set tdo_port [$block findBTerm tap_tdo]
set tdo_net  [expr { $tdo_port eq "NULL" ? "NULL" : [$tdo_port getNet] }]
for { set depth 0 } { $depth < 16 && $tdo_net ne "NULL" } { incr depth } {
    set driver [driver_of $tdo_net]
    if { $driver eq "" } {
        break
    }
    set inst [$driver getInst]
    if { [is_flop $inst] } {
        set tdo_driver $inst
        break
    }
    set tdo_net [[$inst findITerm A] getNet]
}
set tck_head [expr { [dict exists $chains 7] ? [lrange [dict get $chains 7] 0 1] : {} }]
if { $tdo_driver eq "" || [lsearch -exact $tck_head $tdo_driver] < 0 } {
    lappend clock_faults "the flop driving tap_tdo is not at the head of chain 7"
}
result [expr { [llength $clock_faults] == 0 }] "scan clocks" \
    [expr { [llength $clock_faults] ? [join $clock_faults {, }] \
                                    : "one clock a chain, TCK chain headed by its $falling_total falling-edge flops" }]

# Balanced lengths within the core group, and no chain ending on the first
# stage of a synchronizer
set core_lengths {}
foreach index {0 1 2 3 4 5} {
    lappend core_lengths [expr { [dict exists $chains $index] ? [llength [dict get $chains $index]] : 0 }]
}
set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
result [expr { $spread <= 1 }] "scan balance" "core chains of [join $core_lengths {, }] flops"

set first_stages 0
foreach inst $cells {
    if { [is_flop $inst] && [string match *first_stage* [$inst getName]] } {
        incr first_stages
    }
}
set bad_tails {}
dict for {index order} $chains {
    if { [llength $order] && [string match *first_stage* [[lindex $order end] getName]] } {
        lappend bad_tails "chain $index ends on [[lindex $order end] getName]"
    }
}
if { $first_stages == 0 } {
    lappend bad_tails "no synchronizer first stage found by name"
}
result [expr { [llength $bad_tails] == 0 }] "scan tails" \
    [expr { [llength $bad_tails] ? [join $bad_tails {, }] : "no chain ends on one of $first_stages first stages" }]

# The listing for the shift simulation matches the netlist.
if { [info exists ::env(CHECK_CHAINS)] } {
    set listing_faults {}
    if { ![file readable $::env(CHECK_CHAINS)] } {
        lappend listing_faults "cannot read $::env(CHECK_CHAINS)"
    } else {
        set listed [dict create]
        set file [open $::env(CHECK_CHAINS)]
        foreach line [split [read $file] "\n"] {
            if { [string match "#*" $line] || [string trim $line] eq "" } {
                continue
            }
            set fields [regexp -all -inline {\S+} $line]
            dict lappend listed [lindex $fields 0] [lindex $fields 4]
        }
        close $file
        dict for {index order} $chains {
            set names [lmap flop $order { string map {\\ {}} [$flop getName] }]
            if { ![dict exists $listed $index] || [dict get $listed $index] ne $names } {
                lappend listing_faults "chain $index differs from the listing"
            }
        }
    }
    result [expr { [llength $listing_faults] == 0 }] "scan listing" \
        [expr { [llength $listing_faults] ? [join $listing_faults {, }] : "matches the netlist" }]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "floorplan check: $passes passed, $failures failed"
exit [expr { $failures > 0 }]
