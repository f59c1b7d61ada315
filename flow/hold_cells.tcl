# ============================================================================
# hold_cells.tcl    Hold cells by the pins they delay
# ============================================================================

# Hold repair names its cells hold*. Each chain is followed to the pins it
# ends on, and counted once for each kind of pin: a macro pin by its master
# and bus, else a register or gate.
read_db $::env(HOLD_CELLS_ODB)
set block [ord::get_db_block]

proc chain_ends { inst depth } {
    set ends {}
    foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if { [$load isOutputSignal] } {
                continue
            }
            set next [$load getInst]
            if { [string match hold* [$next getName]] && $depth < 40 } {
                lappend ends {*}[chain_ends $next [expr { $depth + 1 }]]
            } elseif { [[$next getMaster] isBlock] } {
                regsub {\[.*} [[$load getMTerm] getName] {} bus
                lappend ends "[[$next getMaster] getName]/$bus"
            } else {
                lappend ends "registers and gates"
            }
        }
    }
    return $ends
}

set total 0
set area  0.0
set kinds [dict create]
foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] } {
        continue
    }
    incr total
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    foreach kind [lsort -unique [chain_ends $inst 0]] {
        dict incr kinds $kind
    }
}
foreach kind [lsort [dict keys $kinds]] {
    puts [format "hold_cells  %-45s %5d" $kind [dict get $kinds $kind]]
}
puts [format "hold_cells  total %d cells, %.0f um2" $total $area]
