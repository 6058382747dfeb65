# ============================================================================
# detail_place.tcl  Legalization and detailed placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
model_clock_gates

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
record_slack after

save_stage
