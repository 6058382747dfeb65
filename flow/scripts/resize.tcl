# ============================================================================
# resize.tcl  Design-rule and setup repair on the global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
model_clock_gates
estimate_parasitics -placement

# ------------------------------------------------------------------ port buffers
# Every port that switches gets a buffer. buffer_ports skips inputs under
# case analysis, and repair skips a constant net, which would leave every SE
# pin on one unbuffered net, so the scan inputs are freed for both steps.
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs

# ------------------------------------------------------------------ design rules
repair_design
foreach port $test_inputs {
    set_case_analysis 0 $port
}
report_worst_slack -max

# ------------------------------------------------------------------ setup, LVT and RVT
repair_timing -setup -setup_margin $place_setup_margin
report_worst_slack -max
report_tns

# ------------------------------------------------------------------ setup, SLVT
# Paths still short after LVT and RVT repair may swap to SLVT, and the share
# of SLVT instances is held to the cap.
if {[sta::worst_slack -max] < $place_setup_margin} {
    unset_dont_use [get_lib_cells $slvt_pattern]
    repair_timing -setup -setup_margin $place_setup_margin
    set_dont_use [get_lib_cells $slvt_pattern]
    report_worst_slack -max
    report_tns
}

lassign [slvt_share] slvt total
set share [expr {double($slvt) / $total}]
puts [format "resize: %d of %d instances SLVT (%.1f%%, cap %.0f%%)" $slvt $total [expr {100 * $share}] [expr {100 * $slvt_cap}]]
if {$share > $slvt_cap} {
    error "resize: SLVT share over the cap"
}

global_connect
save_stage
