# ============================================================================
# pins.tcl    Signal pins by interface and edge
# ============================================================================

set block [ord::get_db_block]

set die    [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# The hub ends at the west bank column, found by its macros.
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
if { [info exists ::env(SRAM_BANK)] } {
    set bank_master $::env(SRAM_BANK)
}
set hub_x1 $die_x1
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $bank_master } {
        set hub_x1 [expr { min($hub_x1, [ord::dbu_to_microns [[$inst getBBox] xMin]]) }]
    }
}

# Port names of a bus, least significant bit first
proc bus { name } {
    set width 0
    while { [[ord::get_db_block] findBTerm "$name\[$width\]"] ne "NULL" } {
        incr width
    }
    if { $width == 0 } {
        utl::error FLW 911 "No port $name\[0\]."
    }
    set names {}
    for { set bit 0 } { $bit < $width } { incr bit } {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Pins in a row along one edge, from a start point, a fixed step apart
proc pin_row { names layer x y dx dy size } {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size $size -force_to_die_boundary
        set x [expr { $x + $dx }]
        set y [expr { $y + $dy }]
    }
}

set vertical_pin   {0.2 1.0}
set horizontal_pin {1.0 0.2}

# ----------------------------------------------------------------------------
# West: request port, core clock and reset
# ----------------------------------------------------------------------------

# The request port's pins span the hub's middle band with the core clock at
# mid-height, in line with the trunk channel. The clock keeps 10 um clear on
# each side for its wide trunk.
set west_step 2.52
set middle_y  [expr { round(($die_y0 + $die_y1) / 2.0 / 0.42) * 0.42 }]

set below [concat [bus rsp_rdata] rsp_valid req_ready rst_n]
set above [concat req_valid req_write [bus req_bank] [bus req_addr] [bus req_wdata]]

place_pin -pin_name clk -layer Metal3 -location [list $die_x0 $middle_y] \
    -pin_size $horizontal_pin -force_to_die_boundary
pin_row [lreverse $below] Metal3 $die_x0 [expr { $middle_y - 10.08 }] 0 -$west_step $horizontal_pin
pin_row $above Metal3 $die_x0 [expr { $middle_y + 10.08 }] 0 $west_step $horizontal_pin

# ----------------------------------------------------------------------------
# South: scan, TAP and AXI4-Lite, across the hub
# ----------------------------------------------------------------------------

set south [concat scan_en test_mode [bus scan_in] [bus scan_out] \
    tck trst_n tap_tms tap_tdi tap_tdo tap_tdo_en \
    s_axi_aclk s_axi_aresetn \
    s_axi_awvalid s_axi_awready [bus s_axi_awaddr] \
    s_axi_wvalid s_axi_wready [bus s_axi_wdata] [bus s_axi_wstrb] \
    s_axi_bvalid s_axi_bready [bus s_axi_bresp] \
    s_axi_arvalid s_axi_arready [bus s_axi_araddr] \
    s_axi_rvalid s_axi_rready [bus s_axi_rdata] [bus s_axi_rresp]]

set south_x0   [expr { $die_x0 + 39.84 }]
set south_x1   [expr { $hub_x1 - 40.0 }]
set south_step [expr { floor(($south_x1 - $south_x0) / [llength $south] / 0.48) * 0.48 }]
pin_row $south Metal2 $south_x0 $die_y0 $south_step 0 $vertical_pin

# ----------------------------------------------------------------------------
# North: die above, over the hub
# ----------------------------------------------------------------------------

set north {up_select up_capture_en up_shift_en up_update_en up_reset_n up_tdi up_tdo}
set north_step 9.6
set north_x0   [expr { round((($die_x0 + $hub_x1) / 2.0 - 3 * $north_step) / 0.48) * 0.48 }]
pin_row $north Metal2 $north_x0 $die_y1 $north_step 0 $vertical_pin

# ----------------------------------------------------------------------------
# Every signal port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
        continue
    }
    if { [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED} } {
        utl::error FLW 912 "Port [$bterm getName] has no fixed pin."
    }
}
