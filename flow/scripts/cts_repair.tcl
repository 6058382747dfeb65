# ============================================================================
# cts_repair.tcl  Port delays from the tree, setup and hold repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/hold_classes.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl

# ------------------------------------------------------------------ port delays from the tree
# The SDC is read with the tree built, so that the port delays count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
load_stage func {ss ff}
set_wire_rc -clock -layer $clock_wire_layer

# The repair reads a global route of the whole design, with the layer
# ranges and resources of the global-route stage, or placement estimates.
# The first figure is read on placement estimates, as placement read its
# own, so that it measures what the tree did to the slack.
set routed [expr {$cts_repair_estimate eq "global_routing"}]
proc estimate_tree_parasitics {routed} {
    if {$routed} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
estimate_parasitics -placement
puts "cts: before repair"
report_slacks
record_slack before
write_endpoints [stage_report 4_1_cts_endpoints_before.txt] 50
if {$routed} {
    set_route_resources
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    puts "cts: before repair, on the global route"
    report_slacks
    record_slack routed
}

# ------------------------------------------------------------------ setup and hold
# One repair round: design repair, setup repair, hold repair and
# legalization, on the global route of the whole design, which the round
# routes again only where it changed the design.
proc repair_round {routed round} {
    global cts_setup_margin hold_margin slvt_pattern slvt_cap grt_slew_margin
    if {$routed} {
        global_route -start_incremental
    }
    if {$round > 1} {
        repair_design -slew_margin $grt_slew_margin
    }
    repair_timing -setup -setup_margin $cts_setup_margin
    if {[sta::worst_slack -max] < $cts_setup_margin} {
        unset_dont_use [get_lib_cells $slvt_pattern]
        repair_timing -setup -setup_margin $cts_setup_margin
        set_dont_use [get_lib_cells $slvt_pattern]
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0

    lassign [slvt_share] slvt total
    puts [format "cts: %d of %d instances SLVT (%.1f%%, cap %.0f%%)" $slvt $total [expr {100.0 * $slvt / $total}] [expr {100 * $slvt_cap}]]
    if {double($slvt) / $total > $slvt_cap} {
        error "cts: SLVT share over the cap"
    }

    detailed_placement
    optimize_mirroring
    check_placement -verbose
    if {$routed} {
        global_route -end_incremental
    }
    global_connect
}

# The nets that a round does not touch keep their routes through the
# incremental route, although the round's hold buffers have crowded the
# channels that they cross. So each round ends on a new global route of the
# whole design, the route that the next stage reads, and a further round
# follows while its slack is short of the margin or a slew limit is broken
# (see the rounds setting).
set round 1
while 1 {
    repair_round $routed $round
    if {$routed} {
        global_route -congestion_iterations 50
    }
    estimate_tree_parasitics $routed
    puts "cts: after repair round $round"
    report_slacks
    set slew_misses [sta::max_slew_violation_count]
    puts "cts: $slew_misses slew violations"
    if {$round >= $cts_repair_rounds || !$routed
        || ([sta::worst_slack -max] >= $cts_setup_margin && $slew_misses == 0)} {
        break
    }
    record_slack "round$round"
    incr round
}
write_hold_classes [stage_report 4_1_cts_hold_classes.txt]

puts "cts: after repair"
record_slack after
save_stage
