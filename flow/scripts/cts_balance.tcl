# ============================================================================
# cts_balance.tcl  Clock branch balance on the built tree
# ============================================================================

# The balance reads register arrivals with func at SS loaded alone. With
# the shift scenes beside it, the arrival property came from the shift
# scene at FF.
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer

balance_branches tx_clk tx_clk_regs $balance_buffer $balance_first_delay $balance_rounds
detailed_placement
save_stage
