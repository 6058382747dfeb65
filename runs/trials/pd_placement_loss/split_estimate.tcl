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
    set latency {}
    foreach field {arrival setup slack start} {
        set $field ""
    }
    set data 1
    foreach report_line [split $text \n] {
        regexp {^Startpoint: (\S+)} $report_line -> start
        if {[string match "*data arrival time*" $report_line]} {
            set data 0
        }
        if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $report_line -> value]} {
            lappend latency $value
        }
        if {$data} {
            regexp {([-0-9.]+)\s+[\^v]\s+\S+\s+\(\S+\)\s*$} $report_line -> arrival
        }
        regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+library setup time} $report_line -> setup
        regexp {^\s+([-0-9.]+)\s+slack} $report_line -> slack
    }
    if {[llength $latency] != 2 || $arrival eq "" || $setup eq "" || $slack eq "" || $start eq ""} {
        error "split_estimate: the path report of $name could not be read"
    }
    puts $out [join [list $name $slack [lindex $latency 0] $arrival [lindex $latency 1] $setup $start] \t]
}
close $input
close $out
if {$count < 50} {
    error "split_estimate: $count endpoints listed, 50 needed"
}
