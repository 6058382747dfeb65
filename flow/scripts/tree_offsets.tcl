# ============================================================================
# tree_offsets.tcl  Register clock offsets from a trial tree
# ============================================================================
# Loads the balanced trial tree that the placement offsets stage builds on
# a copy of the placement, and times it as the tree stage's first figure
# times it (cts_repair.tcl: func mode at SS, the tree built, clock wires at
# the flow's M5 values, placement estimates). Writes to OFFSETS each
# sequential clock pin of tx_clk and link_clk with its clock, its late
# arrival in ps and that arrival less the mean of its clock's pins, and
# each clock gate's clock pin in the same way, since the tree clocks the
# gates ahead of their registers by more than the placement's fixed
# estimate. The copy's database is dropped after this step.

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "tree_offsets: trial tree, worst setup slack %.1f ps" [sta::worst_slack -max]]

set rows {}
set means {}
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
    dict set means $clock $mean
    foreach entry $pins {
        lassign $entry name arrival
        lappend rows [format "%s %s %.1f %.1f" $name $clock $arrival [expr {$arrival - $mean}]]
    }
}
# Clock gates
set gates [get_pins -of_objects [get_cells -quiet *u_icg] -filter "name==CLK"]
if {[llength $gates] == 0} {
    error "tree_offsets: no clock gate found"
}
foreach pin $gates {
    set name    [get_full_name $pin]
    set clock   [get_full_name [get_property $pin clocks]]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $means $clock]} {
        error "tree_offsets: clock gate $name has clock '$clock'"
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "tree_offsets: $name has no arrival"
    }
    set offset [expr {$arrival - [dict get $means $clock]}]
    puts [format "tree_offsets: clock gate %s %.1f ps from its clock's mean" $name $offset]
    lappend rows [format "%s %s %.1f %.1f" $name $clock $arrival $offset]
}

set out [open $::env(OFFSETS) w]
puts $out [join $rows \n]
close $out
