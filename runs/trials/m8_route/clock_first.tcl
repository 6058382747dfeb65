# ============================================================================
# clock_first.tcl  Probe: the clock nets routed before the signal nets
# ============================================================================
# Trial code, not part of the flow (runs/r23_fold_guides.rst, section 3).
# Loads STAGE_IN as the flow's clock report does (func, SS and FF, the tree
# built) with the flow's layer ranges and resources, and routes it afresh
# in one of three ways (VARIANT), then writes the flow's clock report on
# that route to STAGE_REPORTS:
#   all         every net at once, as the flow's fresh routes do
#   clockonly   the clock nets alone (set_nets_to_route), no signal net
#   clockfirst  the clock nets alone, then the signal nets incrementally

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func {ss ff}
set_route_resources

set block [ord::get_db_block]
set clocks {}
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} {
        lappend clocks $net
    } else {
        lappend others $net
    }
}
puts "clock_first: [llength $clocks] clock nets, [llength $others] others"

set start [clock seconds]
if {$::env(VARIANT) in {clockonly clockfirst}} {
    foreach net $clocks {
        grt::add_net_to_route $net
    }
    global_route -congestion_iterations 50 -verbose
    puts "clock_first: clock nets routed in [expr {[clock seconds] - $start}] s"
    if {$::env(VARIANT) eq "clockfirst"} {
        # Each signal net is marked for the incremental route by taking one
        # pin off it and putting it back.
        global_route -start_incremental
        foreach net $others {
            set iterms [$net getITerms]
            if {[llength $iterms] == 0} continue
            set iterm [lindex $iterms 0]
            $iterm disconnect
            $iterm connect $net
        }
        global_route -end_incremental
    }
} else {
    global_route -congestion_iterations 50 -verbose
}
puts "clock_first: routed in [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
write_clock_report
