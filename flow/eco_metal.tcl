# ============================================================================
# eco_metal.tcl    Metal-only change on a routed layout's spare cells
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

# ----------------------------------------------------------------------------
# Spare cells and references
# ----------------------------------------------------------------------------

# Every spare cell, found by its name
set spares [dict create]
foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
        dict set spares [$inst getName] $inst
    }
}
utl::info FLW 970 "ECO: [dict size $spares] spare cells in the layout."

proc find_inst { name } {
    set inst [$::block findInst [odb_name $name]]
    if { $inst eq "NULL" } {
        set inst [$::block findInst $name]
    }
    if { $inst eq "NULL" } {
        utl::error FLW 971 "Cell $name is not in the layout."
    }
    return $inst
}

proc find_iterm { name pin } {
    set iterm [[find_inst $name] findITerm $pin]
    if { $iterm eq "NULL" } {
        utl::error FLW 972 "Cell $name has no pin $pin."
    }
    return $iterm
}

# The net on a pin of the layout, which must be connected
proc pin_net { name pin } {
    set net [[find_iterm $name $pin] getNet]
    if { $net eq "NULL" } {
        utl::error FLW 973 "Pin $name/$pin is not connected."
    }
    return $net
}

# A spare cell's input is free while it sits on its group's tie net, and
# its output while nothing reads it.
proc take_spare { name } {
    global spares used_spares
    if { ![dict exists $spares $name] } {
        utl::error FLW 974 "$name is not a spare cell."
    }
    if { [dict exists $used_spares $name] } {
        utl::error FLW 975 "Spare cell $name is used twice."
    }
    set inst [dict get $spares $name]
    foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} } {
            continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" } {
            continue
        }
        if { [$iterm isOutputSignal] } {
            if { [llength [$net getITerms]] > 1 } {
                utl::error FLW 976 "Spare cell $name already drives [$net getName]."
            }
        } elseif { ![string match spare_* [$net getName]] && ![is_tie_net $net] } {
            utl::error FLW 977 "Spare cell $name already reads [$net getName]."
        }
    }
    dict set used_spares $name 1
    $inst setDoNotTouch 0
    return $inst
}

proc is_tie_net { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
            return 1
        }
    }
    return 0
}

# The spare groups' tie nets are dont_touch: each is released for the move
# and marked again once every edit is made.
proc move_pin { iterm net } {
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if { $touched ne "NULL" && [$touched isDoNotTouch] } {
            $touched setDoNotTouch 0
            dict set ::held_nets [$touched getName] $touched
        }
    }
    if { $old ne "NULL" } {
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::changes [list [pin_name $iterm] [expr { $old eq "NULL" ? "-" : [$old getName] }] [$net getName]]
}

# ----------------------------------------------------------------------------
# Edit commands
# ----------------------------------------------------------------------------

# use_spare CELL {PIN {pin CELL PIN} ...} OUTPUT {CELL PIN ...}
# connects the spare's inputs to the nets on the named pins, and moves the
# listed pins onto a new net that the spare's output drives.
proc use_spare { name inputs output loads } {
    set inst [take_spare $name]
    foreach {pin reference} $inputs {
        lassign $reference kind cell cell_pin
        if { $kind ne "pin" } {
            utl::error FLW 978 "Unknown reference $reference."
        }
        move_pin [$inst findITerm $pin] [pin_net $cell $cell_pin]
    }
    set net [odb::dbNet_create $::block ${name}_$output]
    move_pin [$inst findITerm $output] $net
    foreach {cell pin} $loads {
        move_pin [find_iterm $cell $pin] $net
    }
}

# rewire CELL PIN {pin CELL PIN}: an existing cell's pin onto another net
proc rewire { name pin reference } {
    lassign $reference kind cell cell_pin
    move_pin [find_iterm $name $pin] [pin_net $cell $cell_pin]
}

# tie_low CELL PIN GROUP: a pin onto the tie-low net of a spare group
proc tie_low { name pin group } {
    global spares
    set tie ${group}_tielo
    if { ![dict exists $spares $tie] } {
        utl::error FLW 979 "No tie-low cell $tie."
    }
    move_pin [find_iterm $name $pin] [[[dict get $spares $tie] findITerm L_LO] getNet]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every cell stays where it is, fill included, and only nets whose pins
# change are routed again.
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set used_spares [dict create]
set changes {}
record_layout
global_route -start_incremental

set held_nets [dict create]
source $::env(ECO_EDITS)
dict for {name net} $held_nets {
    $net setDoNotTouch 1
}

foreach change $changes {
    puts [format "ECO pin %-60s %-40s -> %s" {*}$change]
}
utl::info FLW 980 "ECO: [llength $changes] pins moved, [dict size $used_spares] spare cells used."

# Nets whose pins changed keep their wire, so that the router mends only
# the ends that moved, and every other net is dont_touch while they are
# routed, so that the router neither reroutes nor moves a wire of the start
# layout. The hook holds the changed nets to the lower layers; a global
# set_routing_layers would send every net above them to be routed anew.
set route_nets {}
set frozen_nets {}
foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
    set name [$net getName]
    if { ![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins } {
        if { [llength $pins] + [llength [$net getBTerms]] > 1 } {
            lappend route_nets $net
        }
    } elseif { ![$net isDoNotTouch] } {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}
utl::info FLW 983 "ECO: [llength $route_nets] nets to route, [llength $frozen_nets] held."
if { [info exists ::env(ECO_ROUTE_HOOK)] } {
    source $::env(ECO_ROUTE_HOOK)
}
global_route -end_incremental

estimate_parasitics -global_routing
puts "After the edits, on global routing"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells spare_*] -filter "direction == output"] \
    -group_path_count 20 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
foreach net $frozen_nets {
    $net setDoNotTouch 0
}

# Antenna diodes would be new cells, which a metal-only change cannot add.
set antenna_nets [check_antennas]
if { $antenna_nets > 0 } {
    utl::error FLW 981 "ECO: $antenna_nets nets break the antenna rule."
}

# Placement must be exactly as it was.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now } {
        incr moved
        puts "ECO cell changed: $name"
    }
}
if { $moved > 0 || [dict size $placed_before] != [llength [$block getInsts]] } {
    utl::error FLW 982 "ECO: $moved cells added, moved or changed."
}

puts "After routing, on the flow's extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco2.spef
read_spef $::env(RESULTS_DIR)/5_eco2.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells spare_*] -filter "direction == output"] \
    -group_path_count 20 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
