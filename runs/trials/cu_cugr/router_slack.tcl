# ============================================================================
# router_slack.tcl  Trial cu: endpoint slack on a fresh global route
# ============================================================================
# Trial code, not part of the flow. Loads STAGE_IN as the flow's stages do
# (func mode, SS, the tree built), writes the setup slack of each endpoint
# in EPS (the flow's list of the 200 worst endpoints after the global
# route's last repair) on the global route that the database holds to
# OUT.saved, routes the whole design afresh with the flow's layer ranges
# and resources, with FastRoute (ROUTER=fastroute) or CUGR (ROUTER=cugr),
# and writes the same endpoints' slack on that route to OUT.ROUTER, with
# the worst setup slack and the pins over the slew limit in the log. An
# endpoint that cannot be found or timed stops the script.

source $::env(FLOW_SCRIPTS)/common.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] endpoint_slacks.tcl]
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func ss
set_route_resources

estimate_parasitics -global_routing
puts [format "router_slack: saved route, worst setup slack %.1f ps" [sta::worst_slack -max]]
write_endpoint_slacks $::env(EPS) $::env(OUT).saved router_slack

switch $::env(ROUTER) {
    fastroute { global_route -congestion_iterations 50 }
    cugr      { global_route -use_cugr }
    default   { error "router_slack: ROUTER is fastroute or cugr" }
}
estimate_parasitics -global_routing
puts [format "router_slack: %s route, worst setup slack %.1f ps, %d pins over the slew limit" \
    $::env(ROUTER) [sta::worst_slack -max] [sta::max_slew_violation_count]]
write_endpoint_slacks $::env(EPS) $::env(OUT).$::env(ROUTER) router_slack
