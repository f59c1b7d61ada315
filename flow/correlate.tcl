# ============================================================================
# correlate.tcl    Worst endpoint slacks of a routed layout
# ============================================================================

set corner     $::env(CORRELATE_CORNER)
set mode       $::env(CORRELATE_MODE)
set parasitics $::env(CORRELATE_PARASITICS)
set count      [expr { [info exists ::env(CORRELATE_COUNT)] ? $::env(CORRELATE_COUNT) : 200 }]
set side       [expr { [string match slow* $corner] ? "max" : "min" }]

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# The flow loads both corners in one session, and CORRELATE_OTHER_CORNER
# does the same here. The slacks are those of the first corner.
set corners [list $corner]
if { [info exists ::env(CORRELATE_OTHER_CORNER)] && $::env(CORRELATE_OTHER_CORNER) ne "" } {
    lappend corners $::env(CORRELATE_OTHER_CORNER)
    define_corners {*}$corners
}
foreach name $corners {
    foreach lib $::env(CORRELATE_LIBS_$name) {
        if { [llength $corners] > 1 } {
            read_liberty -corner $name $lib
        } else {
            read_liberty $lib
        }
    }
}

# Database or DEF
set layout $::env(CORRELATE_LAYOUT)
if { [file extension $layout] eq ".odb" } {
    read_db $layout
} else {
    foreach lef $::env(CORRELATE_LEFS) {
        read_lef $lef
    }
    read_def $layout
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# SPEF files by corner, or an estimate
set spef_reads {}
switch -- [lindex $parasitics 0] {
    spef {
        set files [lrange $parasitics 1 end]
        if { [llength $files] == 1 } {
            set spef_reads [list {} [lindex $files 0]]
        } else {
            foreach { name file } $files {
                if { $name in $corners } {
                    lappend spef_reads $name $file
                }
            }
        }
    }
    flow_extraction {
        # As the flow's final report: the platform's wire values, one
        # extraction for every corner
        source $::env(PLATFORM_DIR)/setRC.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(CORRELATE_SPEF)
        set spef_reads [list {} $::env(CORRELATE_SPEF)]
    }
    global_route {
        # As the ECO: the platform's wire values on the global routes
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
    extract {
        set ::env(FLOW_EXTRACTION) signoff
        set ::env(EXTRACT_CORNERS) $corners
        set ::env(EXTRACT_DIR)     [file rootname [file normalize $::env(CORRELATE_OUT)]]
        file mkdir $::env(EXTRACT_DIR)
        source [file join [file dirname [info script]] extract.tcl]
        set spef_reads [expr { [llength $corners] > 1 ? $extract_files : [list {} [dict get $extract_files $corner]] }]
    }
    default {
        error "unknown parasitics source [lindex $parasitics 0]"
    }
}

proc load_parasitics {} {
    global parasitics spef_reads
    if { [lindex $parasitics 0] eq "global_route" } {
        if { [info exists ::env(CORRELATE_SPEF)] && $::env(CORRELATE_SPEF) ne "" } {
            estimate_parasitics -global_routing -spef_file $::env(CORRELATE_SPEF)
        } else {
            estimate_parasitics -global_routing
        }
        return
    }
    foreach { name file } $spef_reads {
        if { $name eq "" } {
            read_spef $file
        } else {
            read_spef -corner $name $file
        }
    }
}

load_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets of the SDC count from the mean clock arrival, so the
# parasitics are in place before it is read, and read again after it,
# since set_load does not reach nets that have been timed already.
set ::clock_tree_built 1

# Session variables as sign-off sets them
set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE   [expr { $side eq "max" ? "slow" : "fast" }]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::env($name) [set ::$name]
}

# Mode SDC from the repository root
set here [pwd]
cd $::env(CORRELATE_ROOT)
foreach sdc $::env(CORRELATE_SDC) {
    source $sdc
}
cd $here

# Clocks and checks
foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

load_parasitics
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

# Every endpoint is ranked, so that a list can also give the slack of each
# endpoint that another run found among its worst.
set scene [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
set slacks [dict create]
foreach path [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$scene] {
    set key [list [$path check_role] [get_full_name [$path pin]]]
    set slack [expr { [$path slack] * 1e9 }]
    if { ![dict exists $slacks $key] || $slack < [dict get $slacks $key] } {
        dict set slacks $key $slack
    }
}
set ranked [lsort -real -index 1 [lmap { key slack } $slacks { list $key $slack }]]
set listed [lrange $ranked 0 [expr { $count - 1 }]]
set extra  {}

# Reference endpoints
if { [info exists ::env(CORRELATE_REFERENCE)] && $::env(CORRELATE_REFERENCE) ne "" } {
    set stream [open $::env(CORRELATE_REFERENCE)]
    set wanted [dict create]
    foreach line [split [read $stream] "\n"] {
        set fields [split $line "\t"]
        if { [lindex $fields 0] eq "slack" } {
            dict set wanted [lrange $fields 1 2] 1
        }
    }
    close $stream
    foreach entry $listed {
        dict unset wanted [lindex $entry 0]
    }
    foreach key [dict keys $wanted] {
        if { [dict exists $slacks $key] } {
            lappend extra [list $key [dict get $slacks $key]]
        }
    }
}

# Slack list
set worst [lindex $ranked 0 1]
set stream [open $::env(CORRELATE_OUT) w]
puts $stream "# mode $mode corner $corner side $side parasitics [lindex $parasitics 0]"
puts $stream "worst\t$side\t[format %.6f $worst]"
foreach { tag entries } [list slack $listed also $extra] {
    foreach entry $entries {
        lassign $entry key slack
        lassign $key role pin
        puts $stream "$tag\t$role\t$pin\t[format %.6f $slack]"
    }
}
close $stream
puts "worst $side slack [format %.6f $worst] ns, $mode $corner"

# ----------------------------------------------------------------------------
# Paths in full
# ----------------------------------------------------------------------------

if { [info exists ::env(CORRELATE_REPORT_TO)] && $::env(CORRELATE_REPORT_TO) ne "" } {
    set report [file rootname $::env(CORRELATE_OUT)].rpt
    file delete $report
    foreach pin $::env(CORRELATE_REPORT_TO) {
        set target [expr { [llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin] }]
        report_checks -path_delay $side -to $target -format full_clock_expanded -fields {cap slew fanout} \
            -digits 3 {*}[string map {-corner -scenes} $scene] >> $report
    }
}
