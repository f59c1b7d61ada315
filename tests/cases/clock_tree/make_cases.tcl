# ============================================================================
# make_cases.tcl    Routes the small clock-tree cases
# ============================================================================

# Run here once for each CASE: balanced, spacing_rule, skew and off_rule.
# off_rule is made from balanced.def, so balanced comes first.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    RM_IHPSG13_1P_64x64_c2_bm_bist

proc route_case {name netlist width_factor spacing_factor} {
    global platform macro

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
    read_verilog $netlist
    link_design stack_test

    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    # ------------------------------------------------------------------------
    # Floorplan and placement
    # ------------------------------------------------------------------------

    initialize_floorplan -die_area {0 0 880 240} -core_area {10 10 870 230} -site CoreSite
    source $platform/make_tracks.tcl

    set ram [$block findInst u_ram]
    $ram setOrient R0
    $ram setLocation [expr {40 * 1000}] [expr {150 * 1000}]
    $ram setPlacementStatus FIRM

    set places {
        u_trunk_0      30 60   u_trunk_1     440 60
        u_branch_west 150 60   u_branch_east 700 60
        u_delay_0     720 90   u_delay_1     740 90
        u_delay_2     760 90   u_delay_3     780 90
        r_w0          100 40   r_w1          130 40
        r_w2          160 40   r_w3          190 40
        r_e0          650 40   r_e1          680 40
        r_e2          710 40   r_e3          800 40
        u_mix         600 40   u_axi_root    440 100
        r_a0          400 120  r_a1          480 120
        u_out         830 40
    }
    foreach {instance x y} $places {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            continue
        }
        $inst setLocation [expr {$x * 1000}] [expr {$y * 1000}]
        $inst setPlacementStatus PLACED
    }
    place_pins -hor_layers Metal3 -ver_layers Metal2
    detailed_placement

    # ------------------------------------------------------------------------
    # Trunk rule
    # ------------------------------------------------------------------------

    # The DEF reader wants an entry for every routing layer.
    set rule [odb::dbTechNonDefaultRule_create $block trunk_rule]
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] == 0} {
            continue
        }
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth   [expr {$width_factor * [$layer getWidth]}]
        $layer_rule setSpacing [expr {$spacing_factor * [$layer getSpacing]}]
    }
    foreach net_name {clk trunk_1 trunk_2} {
        [$block findNet $net_name] setNonDefaultRule $rule
    }

    # ------------------------------------------------------------------------
    # Routing and extraction
    # ------------------------------------------------------------------------

    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route
    detailed_route -verbose 0
    write_def $name.def

    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $name.spef
}

# The source case with the longest ruled Metal3 path of one trunk net written
# at default width (TAPER), and extracted again. That path ends on a plain
# corner and a via stack, away from every pin, so it is no pin taper.
proc off_rule_case {name source net_name} {
    global platform macro

    # ------------------------------------------------------------------------
    # Path at default width
    # ------------------------------------------------------------------------

    set stream [open $source]
    set lines [split [read -nonewline $stream] "\n"]
    close $stream

    set pattern {^(\s+)(\+ ROUTED|NEW) Metal3 \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)(.*)$}
    set inside 0
    set longest 0
    set chosen -1
    set index 0
    foreach line $lines {
        if {[string match "    - $net_name (*" $line]} {
            set inside 1
        } elseif {[string match "    - *" $line]} {
            set inside 0
        }
        if {$inside && [regexp $pattern $line -> indent keyword x0 y0 x1 y1 rest]} {
            set length [expr {abs(($x1 eq "*" ? $x0 : $x1) - $x0) + abs(($y1 eq "*" ? $y0 : $y1) - $y0)}]
            if {$length > $longest} {
                set longest $length
                set chosen $index
                set replacement "$indent$keyword Metal3 TAPER ( $x0 $y0 ) ( $x1 $y1 )$rest"
            }
        }
        incr index
    }
    if {$chosen < 0} {
        error "$net_name has no ruled Metal3 path in $source"
    }
    lset lines $chosen $replacement
    set stream [open $name.def w]
    puts $stream [join $lines "\n"]
    close $stream

    # ------------------------------------------------------------------------
    # Extraction
    # ------------------------------------------------------------------------

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$macro.lef
    read_def $name.def

    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $name.spef
}

set name $::env(CASE)
switch $name {
    balanced     { route_case balanced     tree.v      2 2 }
    spacing_rule { route_case spacing_rule tree.v      1 2 }
    skew         { route_case skew         tree_skew.v 2 2 }
    off_rule     { off_rule_case off_rule balanced.def trunk_1 }
    default      { error "unknown case $name" }
}
