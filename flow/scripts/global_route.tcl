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

# ------------------------------------------------------------------ routing
global_route \
    -congestion_iterations  50 \
    -congestion_report_file [stage_report 5_1_congestion.rpt] \
    -verbose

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
