# ============================================================================
# eco_functional.tcl    Functional change carried into the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]

source [file join [file dirname [info script]] eco_common.tcl]
source $::env(ECO_EDITS)

set prefix eco1_
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The clock port that a clock net comes from, through buffers, inverters
# and clock gates
proc clock_root { net } {
    for { set depth 0 } { $depth < 64 } { incr depth } {
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "INPUT" } {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
                set driver [$iterm getInst]
            }
        }
        if { $driver eq "" } {
            return ""
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                 && ([[$iterm getMTerm] getName] in {A CLK} ) } {
                set next [$iterm getNet]
            }
        }
        if { $next eq "" } {
            return ""
        }
        set net $next
    }
    return ""
}

proc output_iterm { inst } {
    foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Layout before the edits
# ----------------------------------------------------------------------------

# Fillers are taken out and put back where no new cell lands, under their
# own names, so that only the fill around the new cells changes.
record_fillers
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
record_layout

global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set new_insts {}
foreach gate $eco_gates {
    lassign $gate name master_name connections
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
        utl::error FLW 950 "No master $master_name for $name."
    }
    lappend new_insts [odb::dbInst_create $block $master [odb_name $prefix$name]]
}

set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master_name connections
    if { ![dict exists $scan_twin $master_name] } {
        utl::error FLW 951 "New register $name ($master_name) has no scan twin."
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] [odb_name $name]]
    lappend new_insts $inst
    lappend new_flops $inst
}

# Nets of the new netlist get the prefix too, since its names overlap the
# layout's own.
proc new_net { name } {
    global block prefix
    set net [$block findNet [odb_name $prefix$name]]
    if { $net eq "NULL" } {
        set net [odb::dbNet_create $block [odb_name $prefix$name]]
    }
    return $net
}

proc kept_net { name } {
    global block
    set net [$block findNet $name]
    if { $net eq "NULL" } {
        utl::error FLW 949 "Reused net $name is not in the layout."
    }
    return $net
}

# An input port feeds the core through its input buffer. A port that was
# unread before the change gets one beside its pin.
proc port_net { name } {
    global block db prefix
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
        utl::error FLW 952 "No port $name."
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if { [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
            lappend loads $iterm
        }
    }
    if { [llength $loads] == 1 } {
        set inst [[lindex $loads 0] getInst]
        if { [string match input* [$inst getName]] } {
            return [[output_iterm $inst] getNet]
        }
    }
    if { [llength $loads] > 0 } {
        utl::error FLW 948 "Port $name has loads but no input buffer."
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${prefix}input_[string map {[ _ ] {}} $name]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set inner [odb::dbNet_create $block ${prefix}input_[string map {[ _ ] {}} $name]_net]
    [$buffer findITerm X] connect $inner
    lappend ::new_insts $buffer
    return $inner
}

proc kept_pin_net { cell pin } {
    global block
    set inst [$block findInst $cell]
    if { $inst eq "NULL" } {
        utl::error FLW 953 "Start point $cell is not in the layout."
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
        set net [odb::dbNet_create $block ${::prefix}[string map {[ _ ] _ . _ / _ $ _} $cell]_$pin]
        $iterm connect $net
    }
    return $net
}

proc tie_net { master_name pin } {
    global block db prefix
    set index [llength $::new_insts]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}tie_$index]
    set net [odb::dbNet_create $block ${prefix}tie_${index}_net]
    [$inst findITerm $pin] connect $net
    lappend ::new_insts $inst
    return $net
}

# New logic takes a kept net through a buffer of its own beside the net's
# driver, so that R5's drivers keep their loads and timing.
set isolated [dict create]
set isolation_buffers {}
proc isolated_net { net } {
    global block db prefix isolated isolation_buffers
    if { [dict exists $isolated $net] } {
        return [dict get $isolated $net]
    }
    set index [dict size $isolated]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${prefix}isolate_$index]
    set inner [odb::dbNet_create $block ${prefix}isolate_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set place ""
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            set place [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set place [list [$box xMin] [$box yMin]]
    }
    if { $place eq "" } {
        utl::error FLW 947 "Kept net [$net getName] has no driver."
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend ::new_insts $buffer
    lappend isolation_buffers $buffer
    dict set isolated $net $inner
    return $inner
}

proc reference_net { reference } {
    switch [lindex $reference 0] {
        tie  { return [tie_net [lindex $reference 1] [lindex $reference 2]] }
        new  { return [new_net [lindex $reference 1]] }
        net  { return [isolated_net [kept_net [lindex $reference 1]]] }
        port { return [isolated_net [port_net [lindex $reference 1]]] }
        pin  { return [isolated_net [kept_pin_net [lindex $reference 1] [lindex $reference 2]]] }
    }
    utl::error FLW 954 "Unknown reference $reference."
}

# gates of the cones
foreach gate $eco_gates inst [lrange $new_insts 0 [expr { [llength $eco_gates] - 1 }]] {
    foreach {pin reference} [lindex $gate 2] {
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# register pins that the cones feed, and the outputs of the new registers
set deferred {}
foreach flop $eco_flops inst $new_flops {
    foreach {pin reference} [lindex $flop 2] {
        if { [lindex $reference 0] eq "like" } {
            lappend deferred $inst $pin [lindex $reference 1]
        } else {
            [$inst findITerm $pin] connect [reference_net $reference]
        }
    }
}

# kept registers whose logic changed
set endpoints_moved 0
foreach endpoint $eco_endpoints {
    lassign $endpoint cell pin reference
    set inst [$block findInst $cell]
    if { $inst eq "NULL" } {
        utl::error FLW 955 "Endpoint $cell is not in the layout."
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    incr endpoints_moved
}
utl::info FLW 956 "ECO: [llength $eco_gates] cone gates, [llength $eco_flops] new registers, $endpoints_moved register pins moved to new cones, [dict size $isolated] kept nets isolated."

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A gate whose outputs reach nothing is removed, with any antenna diode on
# those nets, until none is left. Registers, clock gates and macros stay.
proc dead { inst } {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [string match {sg13g2_*df*} [$master getName]]
         || [string match {sg13g2_*lgcp*} [$master getName]] || [string match {sg13g2_dl[hl]*} [$master getName]] } {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if { $net eq "NULL" } {
            continue
        }
        if { [llength [$net getBTerms]] > 0 } {
            return 0
        }
        foreach load [$net getITerms] {
            if { [$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp" } {
                return 0
            }
        }
    }
    return [expr { $outputs > 0 }]
}

set removed {}
set candidates [$block getInsts]
while { [llength $candidates] > 0 } {
    set next {}
    foreach inst $candidates {
        if { [catch { $inst getName }] || ![dead $inst] } {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
                continue
            }
            if { [$iterm isOutputSignal] } {
                foreach load [$net getITerms] {
                    if { $load ne $iterm } {
                        lappend removed [[$load getInst] getName]
                        odb::dbInst_destroy [$load getInst]
                    }
                }
            } else {
                lappend inputs $net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if { [$iterm isOutputSignal] } {
                    lappend next [$iterm getInst]
                }
            }
        }
    }
    set candidates [lsort -unique $next]
}
foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
    }
}
utl::info FLW 957 "ECO: [llength $removed] dead cells removed."
set stream [open $::env(ECO_REMOVED) w]
puts $stream [join [lsort [lmap name $removed { string map {\\ {}} $name }]] "\n"]
close $stream

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, kept
# cells fixed, a few rounds so that chains of new gates settle between them.
proc neighbours { inst } {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
            continue
        }
        if { [llength [$net getITerms]] > 40 } {
            continue
        }
        foreach other [$net getITerms] {
            if { [$other getInst] ne $inst } {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc tcl::mathfunc::avg { args } {
    return [expr { [tcl::mathop::+ {*}$args] / double([llength $args]) }]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
        dict set placed $inst [centre $inst]
    }
}
foreach inst $new_insts {
    if { [$inst getPlacementStatus] eq "PLACED" } {
        dict set placed $inst [centre $inst]
    }
}
set fixed [dict create]
foreach buffer $isolation_buffers {
    dict set fixed $buffer 1
}

proc settle { rounds } {
    global new_insts placed fixed prefix
    for { set round 0 } { $round < $rounds } { incr round } {
        foreach inst $new_insts {
            if { [dict exists $fixed $inst] || [string match ${prefix}input_* [$inst getName]] } {
                continue
            }
            set xs {}
            set ys {}
            foreach other [neighbours $inst] {
                if { [dict exists $placed $other] } {
                    lassign [dict get $placed $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if { [llength $xs] > 0 } {
                dict set placed $inst [list [expr { int([tcl::mathfunc::avg {*}$xs]) }] [expr { int([tcl::mathfunc::avg {*}$ys]) }]]
            }
        }
    }
    foreach inst $new_insts {
        if { ![dict exists $placed $inst] } {
            utl::error FLW 958 "New cell [$inst getName] connects to no placed cell."
        }
        lassign [dict get $placed $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

settle 8

# A new register's clock comes from the leaf buffer nearest to it that
# drives registers of the same clock and still has room for a sink, and the
# register moves next to that buffer, so that the leaf keeps its slew. The
# new logic then settles again around the registers. A register's reset
# comes from the nearest kept register on the same reset net.
set max_sinks 8
proc leaf_driver { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            return [$iterm getInst]
        }
    }
    return ""
}
proc leaf_net { net } {
    set driver [leaf_driver $net]
    if { $driver eq "" || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]] } {
        return 0
    }
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]] } {
            return 0
        }
    }
    return 1
}
proc connect_like { inst pin siblings } {
    global block max_sinks
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e18
    foreach name $siblings {
        set sibling [$block findInst $name]
        if { $sibling eq "NULL" || ![string match {sg13g2_*df*} [[$sibling getMaster] getName]] } {
            continue
        }
        set net [[$sibling findITerm $pin] getNet]
        if { $net eq "NULL" } {
            continue
        }
        if { $pin eq "CLK" } {
            if { ![leaf_net $net] || [llength [$net getITerms]] > $max_sinks } {
                continue
            }
            lassign [centre [leaf_driver $net]] sx sy
        } else {
            lassign [centre $sibling] sx sy
        }
        set distance [expr { abs($sx - $x) + abs($sy - $y) }]
        if { $distance < $best_distance } {
            set best $net
            set best_distance $distance
        }
    }
    if { $best eq "" } {
        utl::error FLW 959 "No kept register near [$inst getName] offers its $pin net."
    }
    [$inst findITerm $pin] connect $best
    return $best
}

foreach {inst pin siblings} $deferred {
    if { $pin eq "CLK" } {
        set leaf [connect_like $inst $pin $siblings]
        dict set placed $inst [centre [leaf_driver $leaf]]
        dict set fixed $inst 1
    }
}
settle 8
foreach {inst pin siblings} $deferred {
    if { $pin ne "CLK" } {
        connect_like $inst $pin $siblings
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new register goes into the chain of its clock just ahead of the
# nearest chained register, taking over that register's scan input.
set chain_lines {}
set chain_of [dict create]
set stream [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $stream] "\n"] {
    if { $line eq "" || [string index $line 0] eq "#" } {
        continue
    }
    lappend chain_lines $line
    dict set chain_of [lindex $line 4] [lrange $line 0 3]
}
close $stream

# The core chains stay within one flop of each other: a register joins one
# of the shortest chains of its clock.
set chain_root [dict create]
set chain_length [dict create]
foreach line $chain_lines {
    lassign $line chain position clock edge name
    dict incr chain_length $chain
    if { ![dict exists $chain_root $chain] } {
        dict set chain_root $chain [clock_root [[[$block findInst $name] findITerm CLK] getNet]]
    }
}

set inserted [dict create]
foreach inst $new_flops {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set shortest 1e18
    dict for {chain length} $chain_length {
        if { [dict get $chain_root $chain] eq $root } {
            set shortest [expr { min($shortest, $length) }]
        }
    }
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e18
    foreach line $chain_lines {
        lassign $line chain position clock edge name
        if { $edge ne "rise" || [dict get $chain_root $chain] ne $root || [dict get $chain_length $chain] != $shortest } {
            continue
        }
        set other [$block findInst $name]
        if { $other eq "NULL" || [dict exists $inserted $name] } {
            continue
        }
        lassign [centre $other] ox oy
        set distance [expr { abs($ox - $x) + abs($oy - $y) }]
        if { $distance < $best_distance } {
            set best $other
            set best_distance $distance
            set best_chain $chain
        }
    }
    if { $best eq "" } {
        utl::error FLW 960 "No chained register shares the clock of [$inst getName]."
    }
    dict incr chain_length $best_chain
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    set output [[$inst findITerm Q] getNet]
    if { $output eq "NULL" } {
        set output [odb::dbNet_create $block ${prefix}scan_[llength [dict keys $inserted]]]
        [$inst findITerm Q] connect $output
    }
    [$best findITerm SCD] connect $output
    if { [[$inst findITerm SCE] getNet] eq "NULL" } {
        [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    }
    dict set inserted [string map {\\ {}} [$best getName]] [string map {\\ {}} [$inst getName]]
}

# chain listing with the new registers in place
file mkdir [file dirname $::env(ECO_CHAINS_OUT)]
set listing [open $::env(ECO_CHAINS_OUT) w]
puts $listing "# chain position clock edge instance (position 0 is next to scan_in; names as in the netlist, unescaped)"
set chain_lists [dict create]
foreach line $chain_lines {
    lassign $line chain position clock edge name
    if { [dict exists $inserted $name] } {
        dict lappend chain_lists $chain [list $clock $edge [dict get $inserted $name]]
    }
    dict lappend chain_lists $chain [list $clock $edge $name]
}
foreach chain [lsort -integer [dict keys $chain_lists]] {
    set position 0
    foreach entry [dict get $chain_lists $chain] {
        lassign $entry clock edge name
        puts $listing "$chain $position $clock $edge $name"
        incr position
    }
    utl::info FLW 961 "ECO: scan chain $chain holds $position flops."
}
close $listing

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

lock_kept $before
detailed_placement
reroute_touched

# Trunk wiring that left its rule is routed again on it.
source $::env(ECO_TRUNK_TCL)

global_route -end_incremental

estimate_parasitics -global_routing
puts "After the edits"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
detailed_placement
reroute_touched
global_route -end_incremental

estimate_parasitics -global_routing
puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns

refill
route
unlock_kept

# R5's cells, for the closing round
set stream [open $::env(ECO_KEPT) w]
puts $stream [join [lsort [dict keys $before]] "\n"]
close $stream

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
