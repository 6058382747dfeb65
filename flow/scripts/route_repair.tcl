# ============================================================================
# route_repair.tcl  Further repair rounds on the global route
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/hold_classes.tcl
set ::clock_tree_built 1
load_stage func {ss ff}
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set_route_resources

estimate_parasitics -global_routing
puts "grt repair: start"
report_slacks
record_slack before

# ------------------------------------------------------------------ rounds
# Hold buffers and their legalization move cells, and the nets that they
# touch are routed again, which can leave slow edges on long nets that the
# first round's design repair no longer sees. Each round repairs design
# rules and setup first, then hold with no loss of setup.
for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
    if {[sta::worst_slack -max] >= $grt_setup_margin && [sta::worst_slack -min] >= 0} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin $grt_slew_margin
    repair_timing -setup -setup_margin $grt_setup_margin
    repair_timing -hold -hold_margin 0 -setup_margin $grt_setup_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file [stage_report 5_1_repair_congestion_$round.rpt]
    global_connect
    estimate_parasitics -global_routing
    puts "grt repair: after round $round"
    report_slacks
}
# The stage's "after" figure and its endpoints are timed on the saved
# database (route_endpoints.tcl).
record_slack session

write_hold_classes [stage_report 5_1_repair_hold_classes.txt]
save_stage
