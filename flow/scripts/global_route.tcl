# ============================================================================
# global_route.tcl  Global routing, slack on routed estimates and repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func {ss ff}

# ------------------------------------------------------------------ resources
set_route_resources

# The clock nets come routed in detail (flow/scripts/clock_route.tcl). The
# global router leaves a net with wires as it is, and in the session that
# routes, the estimate gives such a net no parasitics (on run r21's balanced
# tree the mean tx_clk arrival read 310.9 ps against 495.3 ps). Read in a
# session of its own, the estimate takes every net's route from its guides,
# the clock nets' from the clock route's (run r21's balanced tree: mean
# 492.2 ps, spread 80.5 ps, as on the clock nets' own global route). So
# PART=route routes and saves, and PART=repair estimates and repairs.
if {$::env(PART) eq "route"} {
    global_route \
        -congestion_iterations  50 \
        -congestion_report_file [stage_report 5_1_congestion.rpt] \
        -verbose
    save_stage
    exit
}

estimate_parasitics -global_routing
puts "grt: before repair"
report_slacks
record_slack before

# ------------------------------------------------------------------ repair on routed estimates
# Repair re-routes only the nets it touches.
if {[sta::worst_slack -max] < $grt_setup_margin || [sta::worst_slack -min] < $hold_margin} {
    global_route -start_incremental
    repair_design -slew_margin $grt_slew_margin
    repair_timing -setup -setup_margin $grt_setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    detailed_placement
    global_route -end_incremental -congestion_report_file [stage_report 5_1_congestion_repair.rpt]
    global_connect
    estimate_parasitics -global_routing
    puts "grt: after repair"
    report_slacks
}
record_slack after
write_endpoints [stage_report 5_1_global_route_endpoints.txt] 200

save_stage
