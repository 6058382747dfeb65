# ============================================================================
# corridor_route.tcl  Trial: M8 for the clock nets alone, by corridors
# ============================================================================
# Trial code, not part of the flow (runs/r23_fold_guides.rst, section 5).
# Loads STAGE_IN (run r22's 4_1_cts.odb) as the flow's global-route stage
# does, with commit 42ee912's layer ranges (clock nets above the leaves on
# M5 to M8), routes it, writes the clock nets' M8 corridors
# (clock_corridors.tcl), closes M8 outside them and routes again, counting
# the signal nets with guides above M7 after each route, and writes the
# flow's clock report on the second route to STAGE_REPORTS.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
source [file join [file dirname [file normalize [info script]]] clock_corridors.tcl]
set ::clock_tree_built 1
load_stage func {ss ff}
set_route_resources
set start [clock seconds]
global_route -congestion_iterations 50
puts "corridor_route: first route in [expr {[clock seconds] - $start}] s, signal nets above M7: [count_signal_nets_above]"
write_clock_corridors [file join $::env(STAGE_REPORTS) corridors.txt]
close_above_clock_corridors
global_route -congestion_iterations 50 -verbose
puts "corridor_route: second route in [expr {[clock seconds] - $start}] s, signal nets above M7: [count_signal_nets_above]"
estimate_parasitics -global_routing
write_clock_report
