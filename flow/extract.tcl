# ============================================================================
# extract.tcl    Routed parasitics extracted and scaled as sign-off does
# ============================================================================

# Layouts built without FLOW_EXTRACTION=signoff keep the platform's own
# extraction, so their results stay as they were.
if { ![info exists ::env(FLOW_EXTRACTION)] || $::env(FLOW_EXTRACTION) ne "signoff" } {
    return
}

# ----------------------------------------------------------------------------
# Rules and corners
# ----------------------------------------------------------------------------

set extract_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The rules are nominal. The slow corner takes their capacitance times 1.12
# and the fast corner times 0.88, resistance unscaled.
set extract_scales {slow 1.12 typ 1.0 fast 0.88}

if { [info exists ::env(EXTRACT_CORNERS)] } {
    set extract_corners $::env(EXTRACT_CORNERS)
} elseif { [info exists ::env(CORNERS)] } {
    set extract_corners $::env(CORNERS)
} else {
    error "extract.tcl: name the session's corners in EXTRACT_CORNERS or CORNERS"
}

if { [info exists ::env(EXTRACT_DIR)] } {
    set extract_dir $::env(EXTRACT_DIR)
} elseif { [info exists ::env(RESULTS_DIR)] } {
    set extract_dir $::env(RESULTS_DIR)
} else {
    set extract_dir [pwd]
}
set extract_stem [file join $extract_dir [[ord::get_db_block] getName]_extracted]

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------

# The platform's setRC.tcl gives every via a tenth of the kit's resistance,
# and the router keeps these values in the database. The kit's values
# (ohms per cut, as in sg13g2_tech.lef) stand for the extraction, and the
# database's own are put back after it for the estimates.
set extract_tech [ord::get_db_tech]
set extract_kept {}
foreach { extract_layer extract_ohms } {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set extract_cut [$extract_tech findLayer $extract_layer]
    lappend extract_kept $extract_cut [$extract_cut getResistance]
    $extract_cut setResistance $extract_ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extract_rules
write_spef $extract_stem.spef

foreach { extract_cut extract_ohms } $extract_kept {
    $extract_cut setResistance $extract_ohms
}

# ----------------------------------------------------------------------------
# Corner copies
# ----------------------------------------------------------------------------

set extract_stream [open $extract_stem.spef]
set extract_text [read $extract_stream]
close $extract_stream
if { ![regexp -indices {\*C_UNIT\s+(\S+)\s+\S+} $extract_text -> extract_at] } {
    error "extract.tcl: $extract_stem.spef has no C_UNIT"
}
set extract_unit [string range $extract_text {*}$extract_at]
set extract_files {}

foreach extract_corner $extract_corners {
    set extract_scale ""
    foreach { extract_prefix extract_factor } $extract_scales {
        if { [string match $extract_prefix* $extract_corner] } {
            set extract_scale $extract_factor
        }
    }
    if { $extract_scale eq "" } {
        error "extract.tcl: corner $extract_corner is none of slow, typ or fast"
    }
    set extract_file $extract_stem.$extract_corner.spef
    dict set extract_files $extract_corner $extract_file
    set extract_stream [open $extract_file w]
    puts -nonewline $extract_stream [string replace $extract_text {*}$extract_at [expr { $extract_unit * $extract_scale }]]
    close $extract_stream

    if { [llength $extract_corners] > 1 } {
        read_spef -corner $extract_corner $extract_file
    } else {
        read_spef $extract_file
    }
    puts "extract.tcl: $extract_corner capacitance times $extract_scale, $extract_file"
}
unset extract_text

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

# Only once constraints are read, so not in a session that reads them after
if { [llength [all_clocks]] } {
    foreach extract_corner $extract_corners {
        set extract_scene [expr { [llength $extract_corners] > 1 ? [list -scenes $extract_corner] : {} }]
        foreach { extract_side extract_check } {max setup min hold} {
            puts "extract.tcl: $extract_corner worst $extract_check slack by path group"
            report_checks -path_delay $extract_side -format slack_only -digits 3 {*}$extract_scene
        }
    }
}
