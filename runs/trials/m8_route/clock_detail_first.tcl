# ============================================================================
# clock_detail_first.tcl  Probe: clock nets routed in detail, then the rest
# ============================================================================
# Trial code, not part of the flow (runs/r23_fold_guides.rst, section 7).
# Loads STAGE_IN as the flow's clock report does (func, SS and FF, the tree
# built) with the flow's layer ranges and resources. PART=clocks routes the
# clock nets alone globally, clears every other net's guides (the tree
# stage's database keeps those of its last route), routes the clock nets
# in detail (at most 8 passes) and writes STAGE_OUT. PART=global reads such
# a database, routes the whole design globally, counts the clock nets whose
# guides the route left as they were, and writes the flow's clock report on
# that route to STAGE_REPORTS.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func {ss ff}
set_route_resources
set block [ord::get_db_block]

proc guide_boxes {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort $boxes]
}

switch $::env(PART) {
    clocks {
        set clocks {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
                lappend clocks $net
            }
        }
        foreach net $clocks {
            grt::add_net_to_route $net
        }
        global_route -congestion_iterations 50
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} continue
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
                incr cleared
            }
        }
        puts "clock_detail_first: $cleared guides of other nets cleared"
        set guided 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]] > 0} {
                incr guided
            }
        }
        puts "clock_detail_first: nets with guides after the clock route: $guided"
        set start [clock seconds]
        detailed_route -droute_end_iter 8 -verbose 1
        set wired 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                incr wired
            }
        }
        puts "clock_detail_first: detailed route in [expr {[clock seconds] - $start}] s, nets with wires: $wired"
        write_db $::env(STAGE_OUT)
    }
    global {
        set before [dict create]
        set wired 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                incr wired
            }
            if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
            dict set before [$net getName] [guide_boxes $net]
        }
        puts "clock_detail_first: nets with wires before the route: $wired"
        global_route -congestion_iterations 50 -verbose
        set same 0
        set changed 0
        dict for {name boxes} $before {
            if {[guide_boxes [$block findNet $name]] eq $boxes} {
                incr same
            } else {
                incr changed
            }
        }
        puts "clock_detail_first: clock nets with the same guides $same, changed $changed"
        estimate_parasitics -global_routing
        write_clock_report
    }
    default {
        error "clock_detail_first: PART is clocks or global"
    }
}
