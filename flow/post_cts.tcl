# ============================================================================
# post_cts.tcl    AXI tree balance, clocked constraints, timing repair
# ============================================================================

set block [ord::get_db_block]

# Mean clock latency at the clock pins of a clock's registers, macros and
# clock gates left out
proc mean_register_latency { clock } {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if { [[$inst getMaster] isBlock] } {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if { [string is double -strict $arrival] } {
            set total [expr { $total + $arrival }]
            incr count
        }
    }
    return [expr { $total / $count }]
}

# ----------------------------------------------------------------------------
# SRAM clock offset
# ----------------------------------------------------------------------------

# Only a grade that sets SRAM_CLOCK_ADVANCE moves the macros' clock pins.
if { [info exists ::env(SRAM_CLOCK_ADVANCE)] && $::env(SRAM_CLOCK_ADVANCE) ne "" } {
    source [file join [file dirname [info script]] sram_clock.tcl]
}

# ----------------------------------------------------------------------------
# AXI tree balance
# ----------------------------------------------------------------------------

# Every path between the core and AXI domains is timed over one core period,
# so the AXI tree must reach its registers when the core tree does. Delay
# cells go in at the AXI root until the two means lie within half a cell.
set delay_cell  sg13g2_dlygate4sd3_1
set most_cells  8
set axi_port    [$block findBTerm s_axi_aclk]
set axi_pin_box [$axi_port getBBox]
set delay_x     [ord::dbu_to_microns [$axi_pin_box xMin]]
set delay_y     [expr { [ord::dbu_to_microns [$axi_pin_box yMax]] + 15.0 }]

estimate_parasitics -placement
set gap [expr { [mean_register_latency core_clk] - [mean_register_latency axi_clk] }]
set step $gap
set delay_cells {}
while { $gap > $step / 2.0 && [llength $delay_cells] < $most_cells } {
    set cell [insert_buffer -buffer_cell $delay_cell -net [$axi_port getNet] \
        -location [list $delay_x $delay_y] \
        -buffer_name axi_clk_delay -net_name axi_clk_delay]
    lappend delay_cells $cell
    estimate_parasitics -placement
    set previous $gap
    set gap [expr { [mean_register_latency core_clk] - [mean_register_latency axi_clk] }]
    set step [expr { $previous - $gap }]
    if { $step <= 0.0 } {
        utl::error FLW 931 "A delay cell at the AXI clock root did not delay the tree."
    }
}
if { [llength $delay_cells] } {
    set_dont_touch $delay_cells
}
puts [format "AXI tree: %d delay cells, core mean less AXI mean %.3f ns" [llength $delay_cells] $gap]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which only
# exists now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# SRAM inputs and registers that take an input port keep a wider hold
# margin than the rest. Sign-off's extraction read an SRAM data input 0.12 ns
# worse at fast than the flow's estimate, and a scan input 0.04 ns worse,
# where flop-to-flop paths such as the scan shift paths agree closely.
set wide_margin_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "direction == input && name =~ *CLK"]

proc port_registers { net depth } {
    set registers {}
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^sg13g2_s?df} $master] } {
            lappend registers $inst
        } elseif { $depth > 0 && [regexp {^sg13g2_(buf|dlygate)} $master] } {
            foreach out [$inst getITerms] {
                if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
                    lappend registers {*}[port_registers [$out getNet] [expr { $depth - 1 }]]
                }
            }
        }
    }
    return $registers
}

foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk s_axi_aclk tck} || [$bterm getNet] eq "NULL" } {
        continue
    }
    foreach inst [port_registers [$bterm getNet] 4] {
        lappend wide_margin_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    }
}
# A pin's uncertainty replaces the clock's 0.05 ns, so both are given.
set_clock_uncertainty -hold [expr { 0.05 + $::env(HOLD_EXTRA_MARGIN) }] $wide_margin_pins
puts "Wide hold margin: [llength $wide_margin_pins] clock pins"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
