# ============================================================================
# global_place.tcl  Timing- and routability-driven global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
model_clock_gates

# The 384-bit DAC bus and the capture write path converge on the south edge
# and the capture columns, so placement spreads for routing as well as for
# timing.
set_placement_padding -global -left $place_pad -right $place_pad

global_placement \
    -timing_driven \
    -routability_driven \
    -density $place_density

# The placer's own timing repair adds buffers, which need their supplies.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
