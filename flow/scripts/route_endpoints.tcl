# ============================================================================
# route_endpoints.tcl  The global route's figures, timed on the saved design
# ============================================================================
# Times the global route's saved database in a session of its own (func
# mode at SS and FF, global-route estimates) and records its worst setup
# slack at SS ("after") and its 200 worst setup endpoints, the figures that
# the margin table and the slack correlation read. The repair session's own
# figure stays in the record as "session": after its incremental global
# routes, the clock nets that the clock route left routed in detail were
# estimated with their pin loads alone (run r27: the leaf net of
# clkbuf_4_15_0_tx_clk_regs at 8.7 fF there, 38.0 fF timed again from the
# saved database, 27.0 fF on the sign-off extraction).

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func {ss ff}
set_route_resources
estimate_parasitics -global_routing

set record [stage_report [file rootname [file tail $::env(STAGE_OUT)]]_slack.txt]
if {![file exists $record]} {
    error "route_endpoints: no slack record $record"
}
set ::slack_record_open 1
record_slack after
write_endpoints [stage_report [file rootname [file tail $::env(STAGE_OUT)]]_endpoints.txt] 200
puts [format "route_endpoints: saved global route, worst setup slack %.1f ps" [sta::worst_slack -max]]
