# ============================================================================
# split_estimate.tcl  Trial pd: setup paths on placement estimates
# ============================================================================
# Trial code, not part of the flow. Loads STAGE_IN as the flow does (func
# mode, SS) and times it on placement estimates: with TREE=0 as placement
# times itself (ideal clocks, the clock gates modelled), with TREE=1 as the
# tree stage's first figure does (the built tree, its wires at the flow's
# clock wire values). For each tx_clk endpoint in EPS (the tree stage's list
# of its worst endpoints before repair, whose first 50 lines are tx_clk's)
# it writes the worst setup path's slack, launch clock latency, data
# arrival, capture clock latency and setup time, and its startpoint, to OUT.
# An endpoint without a readable path stops the script.

source $::env(FLOW_SCRIPTS)/common.tcl
source [file join [file dirname [info script]] .. path_report.tcl]
if {$::env(TREE)} {
    set ::clock_tree_built 1
}
load_stage
if {$::env(TREE)} {
    set_wire_rc -clock -layer $clock_wire_layer
} else {
    model_clock_gates
}
estimate_parasitics -placement
puts [format "split_estimate: worst setup slack %.1f ps" [sta::worst_slack -max]]

set out [open $::env(OUT) w]
set input [open $::env(EPS)]
set count 0
while {[gets $input line] >= 0 && $count < 50} {
    incr count
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "split_estimate: $name not found"
    }
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -digits 2
    set text [sta::redirect_string_end]
    lassign [split_path_report $name $text] slack launch arrival capture crpr setup start
    puts $out [join [list $name $slack $launch $arrival $capture $setup $start] \t]
}
close $input
close $out
if {$count < 50} {
    error "split_estimate: $count endpoints listed, 50 needed"
}
