# ============================================================================
# measure.tcl  Setup slack on a balanced tree, placement estimates
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "measure: worst setup slack %.1f ps" [sta::worst_slack -max]]
report_checks -path_delay max -format end -group_path_count 10
