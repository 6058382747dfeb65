# ============================================================================
# first_figure.tcl  Trial tl: the tree stage's first figure
# ============================================================================
# Trial code, not part of the flow. Times a balanced tree as the tree
# stage's repair step times it before repairing (flow/scripts/cts_repair.tcl:
# func mode at SS and FF, the tree built, clock wires at the flow's M5
# values, placement estimates) and reports the slack and the worst paths.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
set ::clock_tree_built 1
load_stage func {ss ff}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts "first_figure: before repair"
report_slacks
report_checks -path_delay max -format end -group_path_count 8
