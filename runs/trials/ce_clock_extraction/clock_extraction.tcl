# ============================================================================
# clock_extraction.tcl  Trial ce: global-route estimates with the clock
#                       route's extraction on the clock nets
# ============================================================================
# Trial code, not part of the flow. PART=estimate writes the global-route
# estimate of STAGE_IN as SPEF (ESTIMATE); PART=time reads a SPEF (SPEF),
# times func mode at SS and writes the 200 worst setup endpoints (OUT) as
# the flow writes them.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func ss
switch $::env(PART) {
    estimate {
        set_route_resources
        estimate_parasitics -global_routing -spef_file $::env(ESTIMATE)
        puts [format "clock_extraction: estimate, worst setup slack %.1f ps" [sta::worst_slack -max]]
    }
    time {
        read_spef $::env(SPEF)
        puts [format "clock_extraction: %s, worst setup slack %.1f ps" \
            [file tail $::env(SPEF)] [sta::worst_slack -max]]
        write_endpoints $::env(OUT) 200
    }
    default {
        error "clock_extraction: PART is '$::env(PART)'"
    }
}
