# ============================================================================
# route_endpoints.tcl  The global route's figures, timed on the saved design
# ============================================================================
# Times the global route's saved database in sessions of their own (func
# mode at SS). PART=estimate writes the global-route estimate of every net
# as SPEF (ESTIMATE_SPEF) and records its worst setup slack ("estimate").
# merge_clock_spef.py then gives the clock nets, routed in detail since
# the clock route, the clock route's extraction of their wires. PART=time
# reads that SPEF (SPEF) and records the worst setup slack at SS ("after")
# and the 200 worst setup endpoints, the figures that the margin table and
# the slack correlation read. The repair session's own figure stays in the
# record as "session": after its incremental global routes it estimated
# the clock nets routed in detail with their pin loads alone (run r27: the
# leaf net of clkbuf_4_15_0_tx_clk_regs at 8.7 fF there, 38.0 fF on the
# saved database's estimate, 27.0 fF on the sign-off extraction).

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func ss

set record [stage_report [file rootname [file tail $::env(STAGE_OUT)]]_slack.txt]
if {![file exists $record]} {
    error "route_endpoints: no slack record $record"
}
set ::slack_record_open 1
switch $::env(PART) {
    estimate {
        set_route_resources
        estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
        record_slack estimate
        puts [format "route_endpoints: saved global route, estimate, worst setup slack %.1f ps" \
            [sta::worst_slack -max]]
    }
    time {
        read_spef $::env(SPEF)
        record_slack after
        write_endpoints [stage_report [file rootname [file tail $::env(STAGE_OUT)]]_endpoints.txt] 200
        puts [format "route_endpoints: saved global route, clock nets extracted, worst setup slack %.1f ps" \
            [sta::worst_slack -max]]
    }
    default {
        error "route_endpoints: PART is '$::env(PART)'"
    }
}
