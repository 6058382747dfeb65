# ============================================================================
# tree_offsets.tcl  Register clock offsets from a trial tree
# ============================================================================
# Loads the balanced trial tree that the placement offsets stage builds on
# a copy of the placement, and times it as the tree stage's first figure
# times it (cts_repair.tcl: func mode at SS, the tree built, clock wires at
# the flow's M5 values, placement estimates). Writes to OFFSETS each
# sequential clock pin of tx_clk and link_clk with its clock, its late
# arrival in ps and that arrival less the mean of its clock's pins.
# The copy's database is dropped after this step.

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "tree_offsets: trial tree, worst setup slack %.1f ps" [sta::worst_slack -max]]

set rows {}
foreach clock {tx_clk link_clk} {
    set sum 0.0
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "tree_offsets: [get_full_name $pin] has no arrival"
        }
        lappend pins [list [get_full_name $pin] $arrival]
        set sum [expr {$sum + $arrival}]
    }
    if {[llength $pins] == 0} {
        error "tree_offsets: no register of $clock"
    }
    set mean [expr {$sum / [llength $pins]}]
    set low  [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 1}]]
    set high [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
    puts [format "tree_offsets: %s %d pins, mean %.1f ps, from %.1f to %.1f ps" \
        $clock [llength $pins] $mean $low $high]
    foreach entry $pins {
        lassign $entry name arrival
        lappend rows [format "%s %s %.1f %.1f" $name $clock $arrival [expr {$arrival - $mean}]]
    }
}
set out [open $::env(OFFSETS) w]
puts $out [join $rows \n]
close $out
