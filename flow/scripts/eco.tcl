# ============================================================================
# eco.tcl  Timing repair on the routed database with extracted parasitics
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/hold_classes.tcl
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
source $::env(FLOW_SCRIPTS)/eco_edit.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/clock_vt.tcl
set ::clock_tree_built 1

eco_load_extracted func $::env(ECO_SPEF)
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set_route_resources
puts "eco: extracted"
report_slacks
record_slack extracted
set stage [file rootname [file tail $::env(STAGE_OUT)]]

# A database left for the detailed route by an earlier run of this stage is
# removed, so that the stage runner routes only what this run wrote.
set unrouted [file rootname $::env(STAGE_OUT)]_unrouted.odb
file delete -force $unrouted [file rootname $::env(STAGE_OUT)]_reroute.txt

# ------------------------------------------------------------------ second round
# The first round designs and routes its own new nets on estimates, and in
# run r11 one of them, routed over 101 um, broke the slew limit at
# sign-off. The second round reads the extraction of the first round's
# routing and repairs again only where a limit is broken (the clock-pin
# slew limit too), setup is short of zero, or hold is short of what the
# block keeps for the top.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set repair 1

# ------------------------------------------------------------------ late clock branches
# Signal wires routed beside a branch's clock nets slow it after the clock
# route balanced it. The first round speeds such a branch, and then the
# latest leaves, by Vt before its repair, which then times the new arrivals.
if {$round == 1} {
    speed_late_branches tx_clk $eco_clock_vt_band
    speed_late_leaves tx_clk $eco_clock_vt_leaf
    puts "eco: after the clock buffers' Vt"
    report_slacks
}
if {$round > 1} {
    # The fanout count is left out: OpenSTA's fanout check stopped this
    # session with a segmentation fault.
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [slow_clock_pins $eco_clock_slew]}]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: round %d reads %d limit violations, setup %.1f ps, hold %.1f ps" $round $limits $setup $hold]
    if {$limits == 0 && $setup >= $eco_setup_margin && $hold >= $eco_hold_keep} {
        puts "eco: round $round has nothing to repair"
        set repair 0
    }
}

if {$repair} {
    # ------------------------------------------------------------------ repair
    # Design repair comes first and keeps a slew margin, because long nets
    # routed again after the global-route repair broke the slew limit at
    # sign-off in run r10. Setup repair removes no buffer, since a removed
    # buffer's nets would keep their old wires. Legalization and the nets
    # routed again: flow/scripts/eco_edit.tcl.
    set before [eco_snapshot]

    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    size_slow_leaves $eco_clock_slew $eco_clock_sizes
    split_slow_clock_nets $eco_clock_slew $eco_clock_net_buffer registers
    split_slow_clock_nets $eco_clock_net_slew $eco_clock_net_buffer
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
    puts "eco: after repair"
    report_slacks
    record_slack after

    set changed [eco_legalize_and_unroute $before eco]

    # The guides of the incremental global route are kept in the database,
    # which the detailed route reads in a session of its own. A repair that
    # changed no cell needs no route: in run r12 the second round found two
    # clock-net pins over the slew limit, which its repair then left alone,
    # and routed the whole design again for nothing.
    global_route -end_incremental
    if {[llength $changed] > 0} {
        write_db $unrouted
        puts "eco: [file tail $unrouted] written for the detailed route"
    } else {
        filler_placement $filler_cells
        global_connect
        check_placement -verbose
        write_hold_classes [stage_report ${stage}_hold_classes.txt]
        save_stage
    }
} else {
    record_slack after
    write_hold_classes [stage_report ${stage}_hold_classes.txt]
    save_stage
}
