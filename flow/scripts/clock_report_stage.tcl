# ============================================================================
# clock_report_stage.tcl  Clock report of a stage, func alone
# ============================================================================

# The report reads register arrivals, which OpenSTA gives for one scene only
# when func is loaded alone. With the shift scenes beside it, the arrival
# property came from the shift scene at FF.
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
set ::clock_tree_built 1
load_stage func {ss ff}

switch $::env(CLOCK_PARASITICS) {
    placement {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        foreach corner {ss ff} {
            read_spef -corner $corner $::env(CLOCK_PARASITICS)
        }
    }
}
write_clock_report
