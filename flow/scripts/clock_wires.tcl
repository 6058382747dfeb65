# ============================================================================
# clock_wires.tcl  Legalization that keeps the cells under clock wires
# ============================================================================
#
# Runs the stage script STAGE_SCRIPT with detailed_placement changed, for
# the sessions between the clock route (flow/scripts/clock_route.tcl),
# which leaves the clock nets routed in detail, and the detailed route:
# every placed cell on a net with wires is locked while the placer runs, so
# that legalization moves no cell that a clock wire reaches; a net with
# wires whose cells changed (a cell resized or added on it) loses its
# wires, and the global route and the detailed route route it again.

# Cells and their masters on each net with wires
proc clock_wires_cells {} {
    set cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members "[$inst getName] [[$inst getMaster] getName]"
        }
        dict set cells [$net getName] [lsort $members]
    }
    return $cells
}

rename ::detailed_placement ::clock_wires_detailed_placement
proc ::detailed_placement {args} {
    set block [ord::get_db_block]
    set before [clock_wires_cells]
    set locked {}
    dict for {name members} $before {
        foreach member $members {
            set inst [$block findInst [lindex $member 0]]
            if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    clock_wires_detailed_placement {*}$args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set after [clock_wires_cells]
    set unrouted {}
    dict for {name members} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $members} {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend unrouted $name
        }
    }
    puts "clock wires: [llength $locked] cells held in legalization, [llength $unrouted] nets with changed cells unrouted: $unrouted"
}

source $::env(STAGE_SCRIPT)
