# ============================================================================
# cts_balance.tcl  Clock branch balance on the built tree
# ============================================================================

# The balance reads register arrivals with func at SS loaded alone. With
# the shift scenes beside it, the arrival property came from the shift
# scene at FF.
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer

# The branches are balanced on a global route of the whole design, with the
# layer ranges and resources of the global-route stage. Balanced on
# placement estimates in run r11, the branch means lay within 10 ps of each
# other on the tree's estimate but 30 ps apart on the sign-off extraction,
# and the offsets store's branch arrived up to 130 ps late on the global
# route, whose clock nets went round the capture SRAMs.
if {$balance_estimate eq "global_routing"} {
    # The buffers that the balance inserts are legalized by the detailed
    # placer once routes exist, which stopped with a floating-point
    # exception before the placer had read the rows in this session.
    detailed_placement
    set_route_resources
    global_route -congestion_iterations 50
    balance_branches tx_clk tx_clk_regs $balance_buffer $balance_first_delay $balance_rounds 1
} else {
    balance_branches tx_clk tx_clk_regs $balance_buffer $balance_first_delay $balance_rounds
}
detailed_placement
save_stage
