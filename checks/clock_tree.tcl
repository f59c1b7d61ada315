# ============================================================================
# clock_tree.tcl    Core clock insertion, skew and trunk rule
# ============================================================================

set max_insertion_ns 3.0
set max_skew_ns      0.6
set core_clock       core_clk
set axi_clock        axi_clk
set clock_port       clk

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc figure {key text} {
    puts [format "clock_tree  %-15s %s" $key $text]
}

proc names {objects} {
    set result {}
    foreach object $objects {
        lappend result [get_full_name $object]
    }
    return $result
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc spread {pins} {
    set values {}
    foreach pin $pins {
        lappend values [arrival $pin]
    }
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

proc selftest {} {
    set cases  [file normalize tests/cases/clock_tree]
    set script [file normalize [info script]]
    set passed 1

    # Each case names its exit code and the items that must carry a MISS.
    set expectations {
        balanced     0 {}
        spacing_rule 1 {trunk_net}
        skew         1 {}
        off_rule     1 {trunk_off_rule trunk_wire}
    }
    foreach {name expected expected_misses} $expectations {
        set ::env(CLOCK_TREE_SELFTEST) 0
        set ::env(CLOCK_TREE_TOP)   stack_test
        set ::env(CLOCK_TREE_DEF)   $cases/$name.def
        set ::env(CLOCK_TREE_SPEF)  $cases/$name.spef
        set ::env(CLOCK_TREE_SDC)   $cases/clocks.sdc
        set ::env(CLOCK_TREE_TRUNK) ""
        set status [catch {exec openroad -no_init -exit -threads 4 $script 2>@1} output options]
        set code 0
        if {$status} {
            set code [lindex [dict get $options -errorcode] end]
        }
        set misses {}
        foreach line [split $output "\n"] {
            if {[string match "clock_tree *" $line]} {
                puts $line
                if {[regexp {^clock_tree\s+(\S+)\s.*MISS$} $line -> key]} {
                    lappend misses $key
                }
            }
        }
        set misses [join [lsort -unique $misses] ,]
        set expected_misses [join [lsort $expected_misses] ,]
        if {$code != $expected || $misses ne $expected_misses} {
            set passed 0
        }
        figure case [format "%s: exit %s, expected %s, MISS on %s, expected %s" $name $code $expected \
            [expr {$misses eq "" ? "none" : $misses}] [expr {$expected_misses eq "" ? "none" : $expected_misses}]]
    }
    figure selftest [expr {$passed ? "PASS" : "FAIL"}]
    return $passed
}

# ----------------------------------------------------------------------------
# Layout, timing views and constraints
# ----------------------------------------------------------------------------

proc load_design {} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set top  [env_or CLOCK_TREE_TOP [env_or TOP stack_test]]
    set def  [env_or CLOCK_TREE_DEF build/$top/final/stack_test.def]
    set spef [env_or CLOCK_TREE_SPEF ""]
    if {$spef eq ""} {
        set spef [glob -nocomplain build/signoff/$top/parasitics/*slow*.spef]
        if {[llength $spef] != 1} {
            error "give CLOCK_TREE_SPEF: found [llength $spef] slow parasitics files of sign-off"
        }
    }
    foreach path [list $def $spef] {
        if {![file isfile $path]} {
            error "$path is missing"
        }
    }

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
        read_lef $lef
    }
    read_def $def
    set design [[ord::get_db_block] getName]
    if {$design ne $top} {
        error "$def holds design $design, not $top"
    }

    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macros [$master getName] 1
        }
    }
    foreach macro [dict keys $macros] {
        read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
    }

    foreach sdc [env_or CLOCK_TREE_SDC "constraints/func.sdc constraints/stack_test.sdc"] {
        if {![file isfile $sdc]} {
            error "$sdc is missing"
        }
        read_sdc $sdc
    }
    read_spef $spef
    set_propagated_clock [all_clocks]

    # The tree itself is measured, so the timing margins come off.
    unset_timing_derate

    figure def $def
    figure spef $spef
    return [dict size $macros]
}

# ----------------------------------------------------------------------------
# Core sinks
# ----------------------------------------------------------------------------

proc core_sinks {} {
    set clock [get_clocks $::core_clock]
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend registers $pin
        }
    }

    set macro_pins {}
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set pins {}
        foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
            dict set pins [get_name $pin] $pin
        }
        foreach name {A_CLK A_BIST_CLK} {
            if {![dict exists $pins $name]} {
                error "[$inst getName] has no pin $name"
            }
            set pin [dict get $pins $name]
            if {[lsearch -exact [names [get_property $pin clocks]] $::core_clock] < 0} {
                error "[get_full_name $pin] is not clocked by $::core_clock"
            }
            lappend macro_pins $pin
        }
    }
    if {![llength $registers]} {
        error "no register is clocked by $::core_clock"
    }
    return [list $registers $macro_pins $macros]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        return 0
    }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# From the clock pin through single buffers, ending with the net that fans
# out to the first branch buffers (or reaches anything but a buffer).
proc traced_trunk {block} {
    set port [$block findBTerm $::clock_port]
    if {$port eq "NULL"} {
        error "no port $::clock_port"
    }
    set net [$port getNet]
    set nets {}
    while {1} {
        lappend nets $net
        set loads [net_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        set load [lindex $loads 0]
        if {[string match "*dbBTerm" [$load getObjectType]] || ![is_buffer [$load getInst]]} {
            break
        }
        set output ""
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            error "buffer [[$load getInst] getName] on the trunk drives nothing"
        }
        set net [$output getNet]
    }
    return $nets
}

proc listed_trunk {block path} {
    set stream [open $path]
    set nets {}
    foreach line [split [read $stream] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "trunk net $name of $path is not in the layout"
        }
        lappend nets $net
    }
    close $stream
    if {![llength $nets]} {
        error "$path names no net"
    }
    return $nets
}

# Patch rectangles of a wire, in wire order. The decoder's getRect returns
# its offsets through references, which Tcl cannot pass, so they are read
# from the wire's entries instead: opcode 14 (RECT) and the three after it.
proc wire_patches {wire} {
    set patches {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    return $patches
}

# Wire segments and patches of a net, each as {kind layer on_rule length box
# points}: a segment's centre line and two ends, or a patch's rectangle and
# the point it hangs from. The via points and routed layers come with them.
proc routed_pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "trunk net [$net getName] is not routed"
    }
    set rule [$net getNonDefaultRule]
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set pieces {}
    set vias {}
    set layers {}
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
            dict set layers [$layer getName] 1
            set ruled 0
            set previous ""
            if {$opcode == $odb::dbWireDecoder_JUNCTION} {
                set previous [lrange [$decoder getPoint] 0 1]
            }
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set ruled [expr {$rule ne "NULL" && [[[$decoder getRule] getNonDefaultRule] getName] eq [$rule getName]}]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $point ne $previous} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                lappend pieces [list wire [$layer getName] $ruled $length $box [list $previous $point]]
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            lappend vias $previous
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set patches [lassign $patches offsets]
            lassign $offsets dx0 dy0 dx1 dy1
            lassign $previous x y
            set box [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
            set on_rule [expr {$layer_rule ne "NULL" && min($dx1 - $dx0, $dy1 - $dy0) >= [$layer_rule getWidth]}]
            set length [expr {max($dx1 - $dx0, $dy1 - $dy0)}]
            lappend pieces [list patch [$layer getName] $on_rule $length $box [list $previous]]
        }
    }
    return [list $pieces $vias [dict keys $layers]]
}

# Pins of the net's cells and port, as {label box}
proc pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list "cell pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list "port pin [$bterm getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return $pins
}

# How far a box reaches out of a pin, and the gap between them
proc reach_and_gap {box pin} {
    lassign $box x0 y0 x1 y1
    lassign $pin px0 py0 px1 py1
    set reach [expr {max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1)}]
    set gap   [expr {max(0, $px0 - $x1, $x0 - $px1, $py0 - $y1, $y0 - $py1)}]
    return [list $reach $gap]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc check_trunk {nets} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set rows [$block getRows]
    if {![llength $rows]} {
        error "the layout has no rows to take the taper limit from"
    }
    # Past the nearer edge of its cell row a wide wire is clear of the cell's
    # other pins, so a taper reaches half a row height (CoreSite) at most.
    set taper_limit [expr {[[[lindex $rows 0] getSite] getHeight] / 2}]

    set failed 0
    foreach net $nets {
        set name [$net getName]
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            figure trunk_net "$name  no rule  MISS"
            set failed 1
            continue
        }
        lassign [routed_pieces $net] pieces vias layers

        # Rule against the layers' own width and spacing
        set width_ratio 99.0
        set spacing_ratio 99.0
        foreach layer_name $layers {
            set layer [$tech findLayer $layer_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                set width_ratio 0.0
                continue
            }
            set width_ratio   [expr {min($width_ratio, double([$layer_rule getWidth]) / [$layer getWidth])}]
            set spacing_ratio [expr {min($spacing_ratio, double([$layer_rule getSpacing]) / [$layer getSpacing])}]
        }
        set verdict [expr {$width_ratio >= 1.999 && $spacing_ratio >= 1.999 ? "ok" : "MISS"}]
        if {$verdict ne "ok"} {
            set failed 1
        }
        figure trunk_net [format "%s  rule %s  width x%.2f  spacing x%.2f  %s  %s" \
            $name [$rule getName] $width_ratio $spacing_ratio [join $layers ,] $verdict]

        # Wiring on and off the rule. An off-rule piece is a pin taper when it
        # stays within the limit of a pin of the net.
        set pins [pin_boxes $net]
        set on_length 0
        set off_length 0
        set tapers 0
        set longest 0
        set farthest 0
        set findings {}
        foreach piece $pieces {
            lassign $piece kind layer on_rule length box points
            if {$kind eq "wire"} {
                if {$on_rule} {
                    incr on_length $length
                } else {
                    incr off_length $length
                }
            }
            if {$on_rule} {
                continue
            }

            set least_reach Inf
            set touched {"no pin" Inf}
            foreach pin $pins {
                lassign [reach_and_gap $box [lindex $pin 1]] pin_reach pin_gap
                set least_reach [expr {min($least_reach, $pin_reach)}]
                if {$pin_gap < [lindex $touched 1]} {
                    set touched [list [lindex $pin 0] $pin_gap $pin_reach]
                }
            }
            if {$least_reach <= $taper_limit} {
                incr tapers
                set longest  [expr {max($longest, $length)}]
                set farthest [expr {max($farthest, $least_reach)}]
                continue
            }
            lassign $touched label pin_gap pin_reach

            set place [join [lmap corner [list [lrange $box 0 1] [lrange $box 2 3]] {
                format "(%s %s)" [microns [lindex $corner 0]] [microns [lindex $corner 1]]
            }] " to "]
            set text [format "%s  %s %s %s um  %s" $name $layer $kind [microns $length] $place]
            if {$pin_gap <= [[$tech findLayer $layer] getPitch]} {
                lappend findings trunk_taper "$text  $label, reaches [microns $pin_reach] um  MISS"
                continue
            }
            set contact "plain wire"
            foreach point $points {
                if {$point in $vias} {
                    set contact "via stack"
                }
            }
            lappend findings trunk_off_rule "$text  $contact  MISS"
        }
        set verdict [expr {[llength $findings] ? "MISS" : "ok"}]
        if {$verdict ne "ok"} {
            set failed 1
        }
        figure trunk_wire [format "%s  on rule %s um  off rule %s um  tapers %d, longest %s um, reach %s of %s um  %s" \
            $name [microns $on_length] [microns $off_length] $tapers [microns $longest] \
            [microns $farthest] [microns $taper_limit] $verdict]
        foreach {key text} $findings {
            figure $key $text
        }
    }
    return $failed
}

# ----------------------------------------------------------------------------
# Core and AXI crossing registers
# ----------------------------------------------------------------------------

proc clocked_by {pin clock} {
    return [expr {[lsearch -exact [names [get_property $pin clocks]] $clock] >= 0}]
}

proc crossing_sinks {} {
    if {[get_clocks -quiet $::axi_clock] eq ""} {
        error "no clock $::axi_clock"
    }
    set axi_crossing {}
    set core_crossing {}
    set axi [get_clocks $::axi_clock]

    # core to AXI: core registers in the fan-in of AXI data pins
    foreach pin [all_registers -clock $axi -edge_triggered -data_pins] {
        set owner [get_full_name [get_cells -of_objects $pin]]
        foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
            if {[get_property $start is_register_clock] && [clocked_by $start $::core_clock]} {
                dict set core_crossing [get_full_name $start] $start
                dict set axi_crossing $owner 1
            }
        }
    }

    # AXI to core: core registers in the fan-out of AXI outputs
    foreach pin [all_registers -clock $axi -edge_triggered -output_pins] {
        set owner [get_full_name [get_cells -of_objects $pin]]
        foreach end [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled] {
            set cell [get_cells -of_objects $end]
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
                if {[clocked_by $clock_pin $::core_clock]} {
                    dict set core_crossing [get_full_name $clock_pin] $clock_pin
                    dict set axi_crossing $owner 1
                }
            }
        }
    }

    set axi_pins {}
    foreach owner [dict keys $axi_crossing] {
        foreach clock_pin [get_pins -of_objects [get_cells $owner] -filter "is_register_clock"] {
            lappend axi_pins $clock_pin
        }
    }
    if {![llength $axi_pins] || ![dict size $core_crossing]} {
        error "no register pair crosses between $::core_clock and $::axi_clock"
    }
    return [list $axi_pins [dict values $core_crossing]]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

proc main {} {
    set macros [load_design]
    set block [ord::get_db_block]

    lassign [core_sinks] registers macro_pins macro_count
    set sinks [concat $registers $macro_pins]
    set latest ""
    set earliest ""
    foreach pin $sinks {
        set value [arrival $pin]
        if {$latest eq "" || $value > [lindex $latest 0]} {
            set latest [list $value [get_full_name $pin]]
        }
        if {$earliest eq "" || $value < [lindex $earliest 0]} {
            set earliest [list $value [get_full_name $pin]]
        }
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]

    set trunk_file [env_or CLOCK_TREE_TRUNK ""]
    if {$trunk_file ne ""} {
        set trunk [listed_trunk $block $trunk_file]
        set trunk_source "listed in $trunk_file"
    } else {
        set trunk [traced_trunk $block]
        set trunk_source "traced from port $::clock_port"
    }

    lassign [crossing_sinks] axi_pins core_pins
    lassign [spread $axi_pins] axi_min axi_mean axi_max
    lassign [spread $core_pins] core_min core_mean core_max

    figure corner "slow, propagated, derates off"
    figure core_sinks "[llength $registers] registers, [llength $macro_pins] SRAM clock pins on $macro_count macros"
    figure insertion_ns [format "%.3f  limit %.3f  %s" $insertion $::max_insertion_ns [lindex $latest 1]]
    figure earliest_ns [format "%.3f  %s" [lindex $earliest 0] [lindex $earliest 1]]
    figure skew_ns [format "%.3f  limit %.3f" $skew $::max_skew_ns]
    figure trunk $trunk_source
    set trunk_failed [check_trunk $trunk]
    figure axi_crossing [format "%d registers  %.3f to %.3f ns, mean %.3f" [llength $axi_pins] $axi_min $axi_max $axi_mean]
    figure core_crossing [format "%d registers  %.3f to %.3f ns, mean %.3f" [llength $core_pins] $core_min $core_max $core_mean]
    figure axi_minus_core [format "%+.3f ns" [expr {$axi_mean - $core_mean}]]

    set failed [expr {$insertion > $::max_insertion_ns || $skew > $::max_skew_ns || $trunk_failed}]
    figure result [expr {$failed ? "FAIL" : "PASS"}]
    return $failed
}

if {[env_or CLOCK_TREE_SELFTEST 0]} {
    if {[catch selftest passed]} {
        figure result "ERROR $passed"
        exit 2
    }
    exit [expr {$passed ? 0 : 1}]
}
if {[catch main failed]} {
    figure result "ERROR $failed"
    exit 2
}
exit $failed
