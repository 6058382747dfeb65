# ============================================================================
# estimate_spef.tcl  Trial es: the global-route estimate as SPEF, with stubs
# ============================================================================
# Trial code, not part of the flow. Loads a global-route stage database as the
# flow does (func mode, SS), estimates parasitics from the global route with
# the estimator's debug output on, and writes the estimate as SPEF. The debug
# lines name each pin stub: the wire that the estimator adds from each pin to
# the centre of its gcell, with its capacitance. Run with the flow's
# environment (FLOW_PLATFORM_TCL, FLOW_SCRIPTS, FLOW_SETTINGS, FLOW_LAYER_RC,
# FLOW_SDC_FUNC), STAGE_IN set to the database and OUT to the SPEF; the log
# is stdout.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func ss
set_route_resources
set_debug_level EST est_rc 1
estimate_parasitics -global_routing -spef_file $::env(OUT)
set_debug_level EST est_rc 0
puts "estimate_spef: wrote $::env(OUT)"
