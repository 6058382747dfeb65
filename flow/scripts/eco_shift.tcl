# ============================================================================
# eco_shift.tcl  Hold repair in shift mode on the routed database's extraction
# ============================================================================
#
# The ECO rounds repair func mode. Shift-mode hold was last repaired on the
# global route (flow/scripts/shift_hold.tcl), and in run r18 sign-off read
# +3.7 ps at FF from scan_in[6] to u_fifo_return.storage[155]/SI, short of
# the 6 ps that the block keeps for flat timing at the top (specification
# section 8.3). This session, after the last func round, reads that round's
# extraction with the shift constraints and repairs hold where it is short
# of the margin that the func rounds aim at (eco_hold_margin). It writes
# STAGE_OUT when nothing is short, and otherwise the database with the new
# buffers placed and their nets unrouted, for eco_route.tcl.
#
# Hold buffers go in ahead of the short endpoints' pins (scan inputs and SI
# pins), which func mode does not time: SE is held at 0 there. Setup repair
# is not run, and shift setup is protected by -setup_margin 0.
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/shift_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_edit.tcl
set ::clock_tree_built 1

shift_libraries [file join [file dirname $::env(STAGE_OUT)] shift_liberty]
eco_load_extracted shift $::env(ECO_SPEF)
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set_route_resources
puts "eco shift: extracted"
report_slacks

set stage [file rootname [file tail $::env(STAGE_OUT)]]
set unrouted [file rootname $::env(STAGE_OUT)]_shift_unrouted.odb
file delete -force $unrouted

set report [open [stage_report ${stage}_shift_hold.txt] w]
foreach corner {ss ff} {
    puts $report [format "extracted shift %s hold WNS %s ps" $corner [corner_slack min $corner]]
}
set hold [sta::worst_slack -min]
if {$hold >= $eco_hold_margin} {
    puts [format "eco shift: hold %.1f ps, nothing to repair" $hold]
    puts $report "repair none"
    close $report
    save_stage
} else {
    set before [eco_snapshot]
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
    puts "eco shift: after repair"
    report_slacks
    foreach corner {ss ff} {
        puts $report [format "repaired shift %s hold WNS %s ps" $corner [corner_slack min $corner]]
    }
    set changed [eco_legalize_and_unroute $before "eco shift"]
    puts $report "repair [llength $changed] cells new or resized"
    close $report
    global_route -end_incremental
    if {[llength $changed] > 0} {
        write_db $unrouted
        puts "eco shift: [file tail $unrouted] written for the detailed route"
    } else {
        filler_placement $filler_cells
        global_connect
        check_placement -verbose
        save_stage
    }
}
