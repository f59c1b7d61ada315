# ============================================================================
# eco.tcl    Timing repair on the routed layout with sign-off parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc pin_name { iterm } {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# One extraction per corner, as the sign-off timing reads them: the flow's
# own where the layout sets FLOW_EXTRACTION, else sign-off's files
if { [info exists ::env(FLOW_EXTRACTION)] && $::env(FLOW_EXTRACTION) eq "signoff" } {
    source [file join [file dirname [info script]] extract.tcl]
} else {
    foreach {corner file} $::env(ECO_SPEF) {
        read_spef -corner $corner $file
    }
}

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Layout before the edits
# ----------------------------------------------------------------------------

remove_fillers

# Master and place of every cell and the pins of every net, to find what
# the repair touched
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
        continue
    }
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# A layout that sets ECO_HOLD_RECOVERY takes out the hold cells before the
# macros' inputs that its extraction shows it does not need.
if { [info exists ::env(ECO_HOLD_RECOVERY)] && $::env(ECO_HOLD_RECOVERY) } {
    source [file join [file dirname [info script]] hold_recovery.tcl]
}

# A layout whose hold already holds on sign-off's extraction sets
# ECO_REPAIR=setup, so that the flow's own margins do not add hold cells.
set repair_kind {}
if { [info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "setup" } {
    set repair_kind -setup
}
repair_timing {*}$repair_kind -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -match_cell_footprint -verbose

# Instances that kept their master stay where they are, so only new and
# resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A net is routed again if its pins changed or one of its cells is new,
# resized or moved.
set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
        dict set changed_insts $name 1
    }
}
set touched 0
foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
    set dirty [expr { ![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins }]
    foreach iterm [$net getITerms] {
        if { [dict exists $changed_insts [[$iterm getInst] getName]] } {
            set dirty 1
        }
    }
    if { $dirty && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO: [dict size $changed_insts] new, resized or moved cells, $touched nets routed again"

# ----------------------------------------------------------------------------
# Fill and routing
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
