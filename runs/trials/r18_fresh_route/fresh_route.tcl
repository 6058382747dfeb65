# ============================================================================
# fresh_route.tcl  Run r18's record: a stage database on a fresh global route
# ============================================================================
# Record code, not part of the flow. Loads STAGE_IN as the flow's stages do
# (func mode, SS, the tree built), reads the worst setup slack on the global
# route that the database holds (where it holds one), routes the whole
# design afresh with the flow's layer ranges and resources, and reads the
# worst setup slack, the pins over the slew limit and the worst tx_clk path
# on that route. With OUT set, the database with the fresh route's guides
# is written there.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func ss
set_route_resources
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "fresh_route: no saved route read ($message)"
} else {
    puts [format "fresh_route: saved route, worst setup slack %.1f ps" [sta::worst_slack -max]]
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
puts [format "fresh_route: fresh route, worst setup slack %.1f ps, %d pins over the slew limit" \
    [sta::worst_slack -max] [sta::max_slew_violation_count]]
report_checks -path_delay max -fields {fanout cap slew net} -digits 1 -path_group tx_clk
if {[info exists ::env(OUT)]} {
    write_db $::env(OUT)
}
