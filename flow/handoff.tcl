# ============================================================================
# handoff.tcl    Abstract, pin list and timing views for integration
# ============================================================================

# HANDOFF_VIEW is layout (abstract and pin list), constraints (the SDC of
# the mode HANDOFF_MODE) or timing (the Liberty view of the one corner whose
# libraries are given). HANDOFF_NAME names the views, the LEF macro and the
# Liberty cell, and must be the DEF's design.

set view   $::env(HANDOFF_VIEW)
set out    $::env(HANDOFF_DIR)
set design stack_test
if { [info exists ::env(HANDOFF_NAME)] && $::env(HANDOFF_NAME) ne "" } {
    set design $::env(HANDOFF_NAME)
}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

set block [ord::get_db_block]
if { [$block getName] ne $design } {
    utl::error FLW 925 "The DEF's design is [$block getName], not $design."
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded, because with several in one
# session the fast view can take the slow clock-to-output and hide hold
# misses at the top. The SDC has no driving cells, which the model would
# otherwise add to every arc.
if { $view eq "timing" } {
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
    write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) \
        $out/${design}_$::env(HANDOFF_CORNER).lib
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The constraints are read as before the clock tree, so the request and AXI
# budgets stand against their clocks rather than a register inside the block.
# The driving cells lose their library's name, so the file reads at every
# corner. Each mode is written in a session of its own.
if { $view eq "constraints" } {
    set mode $::env(HANDOFF_MODE)
    foreach sdc $::env(HANDOFF_MODE_SDC) {
        source $sdc
    }
    write_sdc -no_timestamp $out/${design}_$mode.sdc.raw

    set raw  [open $out/${design}_$mode.sdc.raw]
    set text [read $raw]
    close $raw
    regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
    set sdc [open $out/${design}_$mode.sdc w]
    puts $sdc "# $design, mode $mode: $::env(HANDOFF_MODE_TITLE)"
    puts -nonewline $sdc $text
    close $sdc
    file delete $out/${design}_$mode.sdc.raw
    exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline, so the
# top routes over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

proc interface_group { name } {
    switch -glob -- $name {
        clk - rst_n      { return core }
        req_* - rsp_*    { return request }
        s_axi_*          { return axi }
        tck - trst_n -
        tap_*            { return tap }
        up_*             { return die_above }
        scan_* -
        test_mode        { return test }
        VDD - VSS        { return supply }
    }
    utl::error FLW 921 "Port $name belongs to no interface group."
}

set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set edges {west south east north}
set rows  {}
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set group [interface_group $name]
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
            set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
            set gaps [list [expr { $x - [$die xMin] }] [expr { $y - [$die yMin] }] \
                           [expr { [$die xMax] - $x }] [expr { [$die yMax] - $y }]]
            set side  [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
            set along [expr { $side % 2 ? $x : $y }]
            lappend rows [list $side $along $name $direction $group \
                              [lindex $edges $side] [[$box getTechLayer] getName] \
                              [expr { $x / $units }] [expr { $y / $units }]]
        }
    }
}

set pins [open $out/$design.pins w]
puts $pins [format "%-22s %-9s %-10s %-6s %-10s %10s %10s" \
    "# pin" direction group edge layer x_um y_um]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row side along name direction group edge layer x y
    puts $pins [format "%-22s %-9s %-10s %-6s %-10s %10.3f %10.3f" \
        $name $direction $group $edge $layer $x $y]
}
close $pins
