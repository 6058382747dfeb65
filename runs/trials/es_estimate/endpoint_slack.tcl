# ============================================================================
# endpoint_slack.tcl  Trial es: setup slack of listed endpoints on a SPEF
# ============================================================================
# Trial code, not part of the flow. Loads STAGE_IN as the flow does (func
# mode, SS), reads SPEF (or, with ESTIMATE=placement or global_routing,
# estimates parasitics so instead), and writes the setup slack of each endpoint in EPS
# (the flow's list of the 200 worst endpoints after the global route's last
# repair) to OUT. An endpoint that cannot be found or timed stops the script.

source $::env(FLOW_SCRIPTS)/common.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] endpoint_slacks.tcl]
set ::clock_tree_built 1
load_stage func ss
if {[info exists ::env(ESTIMATE)]} {
    source $::env(FLOW_SCRIPTS)/route_resources.tcl
    set_route_resources
    estimate_parasitics -$::env(ESTIMATE)
} else {
    read_spef $::env(SPEF)
}
write_endpoint_slacks $::env(EPS) $::env(OUT) endpoint_slack
