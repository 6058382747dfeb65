# ============================================================================
# size_on_tree.tcl  Sizing-only setup repair on a balanced tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "size_on_tree: before %.1f ps" [sta::worst_slack -max]]

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Sizing alone, so that the changes carry over to the placement without the tree
set start [clock seconds]
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
puts [format "size_on_tree: after %.1f ps, %d s" [sta::worst_slack -max] [expr {[clock seconds] - $start}]]

set count 0
set output [open $::env(SIZES) w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "size_on_tree: new instance $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
        puts $output "$name [dict get $before $name] $master"
        incr count
    }
}
close $output
puts "size_on_tree: $count instances resized"
