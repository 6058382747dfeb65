# ============================================================================
# shift_hold.tcl  Hold repair in shift mode
# ============================================================================

# The func stages hold scan_in and scan_en by case analysis, so the scan
# inputs and the scan hops get their hold repair here, with the shift
# constraints. In run r10, with func alone, three scan_in paths ended 20.7
# ps short at sign-off.
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/shift_liberty.tcl

set ::clock_tree_built 1
shift_libraries [file join [file dirname $::env(STAGE_OUT)] shift_liberty]
load_stage shift {ss ff}
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set_route_resources

if {$::env(CLOCK_PARASITICS) eq "placement"} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
    global_route -start_incremental
}
puts "shift hold: before repair"
report_slacks

repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {$::env(CLOCK_PARASITICS) ne "placement"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
global_connect
puts "shift hold: after repair"
report_slacks

set report [open [stage_report [file rootname [file tail $::env(STAGE_OUT)]]_shift_hold.txt] w]
foreach corner {ss ff} {
    puts $report [format "shift %s hold WNS %s ps" $corner [corner_slack min $corner]]
}
close $report
save_stage
