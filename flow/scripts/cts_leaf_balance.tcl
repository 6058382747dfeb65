# ============================================================================
# cts_leaf_balance.tcl  Leaf balance inside each clock branch
# ============================================================================

# The early leaves of each branch get delay buffers on a global route of
# the whole design, with the layer ranges and resources of the global-route
# stage, before the branch balance evens the branches. The session reads
# func at SS alone, as the branch balance does.
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer

# The detailed placer reads its rows before any route exists (see the
# branch balance).
detailed_placement
set_route_resources
global_route -congestion_iterations 50
foreach port $leaf_balance_clocks {
    balance_leaves $port $leaf_balance_band $balance_buffer $balance_first_delay $balance_rounds
}
detailed_placement
save_stage
