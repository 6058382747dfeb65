# ============================================================================
# full_after_clock.tcl  Probe: the whole design routed round clock wires
# ============================================================================
# Trial code, not part of the flow (runs/r24_clock_route.rst, section 2).
# The steps below ran as they stand on the database that
# runs/trials/m8_route/clock_detail_first.tcl (PART=clocks) wrote from run
# r21's tree stage (run r21's balanced tree with its 597 clock nets routed
# in detail and nothing else): a global route of the whole design, then a
# detailed route of the whole design, written to routed.odb in the working
# folder. Two parts of it proved faulty and their output is not used:
# - signature compares [$wire getLength], which the Tcl binding returns as
#   a pointer name, so every net read as changed; the clock routes were
#   compared instead on DEFs (defcmp.py);
# - the clock report after read_spef CLOCK_SPEF: read_spef gives the scene
#   the SPEF's parasitics alone, so the signal nets lost the global
#   route's estimates (setup and hold matched the clock-only extraction's
#   to 0.1 ps).
# The routed database was then extracted by flow/platform/extract_routed.tcl
# and reported by flow/scripts/clock_report_stage.tcl with CLOCK_PARASITICS
# set to that SPEF.
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func {ss ff}
set_route_resources
set block [ord::get_db_block]
proc signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    return "[$wire getLength] [$wire length] [$wire count]"
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set before [$net getName] [signature $net] }
}
puts "probe: [dict size $before] wired nets before"
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
foreach corner {ss ff} { read_spef -corner $corner $::env(CLOCK_SPEF) }
report_slacks
set ::env(STAGE_REPORTS) [pwd]/mix
write_clock_report
write_db [pwd]/gr.odb
set start [clock seconds]
detailed_route -output_drc [pwd]/drc.rpt -verbose 1
puts "probe: detailed route [expr {[clock seconds]-$start}] s"
set same 0; set changed {}
dict for {name sig} $before {
    if {[signature [$block findNet $name]] eq $sig} { incr same } else { lappend changed $name }
}
puts "probe: clock wires same $same changed [llength $changed]: [lrange $changed 0 30]"
write_db [pwd]/routed.odb
