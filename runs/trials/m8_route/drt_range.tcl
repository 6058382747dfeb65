# ============================================================================
# drt_range.tcl  Trial m8: detailed route of a global route that used M8
# ============================================================================
# Trial code, not part of the flow (runs/r23_fold_guides.rst, sections 1
# and 2). Reads STAGE_IN (run r22's 5_1_repair.odb) and routes it in
# detail with THREADS threads for at most ITERS optimization passes,
# markers to OUT/drc.rpt, in one of three forms (VARIANT):
#   base  the router's range widened to M2-M8 (as commit dc7bace did)
#   obs   the same, with M8 obstructed everywhere outside the M8 guides
#   fold  the M8 guides folded to M6 (guides_fold.tcl), range M2-M7

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set variant $::env(VARIANT)
set m8 [$tech findLayer M8]

set boxes {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "M8"} {
            lappend boxes [$guide getBox]
        }
    }
}
puts "drt_range: [llength $boxes] M8 guides"

switch $variant {
    base {
        set_routing_layers -signal M2-M8 -clock M5-M8
    }
    obs {
        set die [$block getDieArea]
        set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        set keep {}
        foreach box $boxes {
            lappend keep [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set free [odb::subtractSet $free [odb::orSets $keep]]
        set made 0
        foreach rect [odb::getRectangles $free] {
            odb::dbObstruction_create $block $m8 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            incr made
        }
        puts "drt_range: $made M8 obstructions"
        set_routing_layers -signal M2-M8 -clock M5-M8
    }
    fold {
        set signal_layers M2-M7
        source [file join [file dirname [file normalize [info script]]] guides_fold.tcl]
        fold_guides
        set_routing_layers -signal M2-M7 -clock M5-M7
    }
    default {
        error "drt_range: VARIANT is base, obs or fold"
    }
}
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter $::env(ITERS) -verbose 1
puts "drt_range: $variant done"
