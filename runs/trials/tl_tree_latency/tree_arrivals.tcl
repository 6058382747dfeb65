# ============================================================================
# tree_arrivals.tcl  Trial tl: register clock arrivals on the tree's first estimate
# ============================================================================
# Trial code, not part of the flow. Loads a tree-stage database as the tree
# stage's first figure times it (func mode at SS, the tree built, clock
# wires at the flow's M5 values, placement estimates) and writes to OUT
# each sequential clock pin of tx_clk and link_clk with its clock, its
# arrival in ps and its arrival less the mean of its clock's pins.

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "tree_arrivals: worst setup slack %.1f ps" [sta::worst_slack -max]]

set rows {}
foreach clock {tx_clk link_clk} {
    set sum 0.0
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "tree_arrivals: [get_full_name $pin] has no arrival"
        }
        lappend pins [list [get_full_name $pin] $arrival]
        set sum [expr {$sum + $arrival}]
    }
    if {[llength $pins] == 0} {
        error "tree_arrivals: no register of $clock"
    }
    set mean [expr {$sum / [llength $pins]}]
    puts [format "tree_arrivals: %s %d pins, mean %.1f ps" $clock [llength $pins] $mean]
    foreach entry $pins {
        lassign $entry name arrival
        lappend rows [format "%s %s %.1f %.1f" $name $clock $arrival [expr {$arrival - $mean}]]
    }
}
set out [open $::env(OUT) w]
puts $out [join $rows \n]
close $out
