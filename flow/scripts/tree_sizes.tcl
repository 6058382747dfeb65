# ============================================================================
# tree_sizes.tcl  Sizing repair of the placement on a second trial tree
# ============================================================================
# Loads the second trial tree, built and balanced on a copy of the placement
# that place_offsets.tcl repaired, and times it as the tree stage's first
# figure times it (cts_repair.tcl: func mode at SS, the tree built, clock
# wires at the flow's M5 values, placement estimates). Setup is repaired
# to the placement margin by sizing alone (no buffer, pin swap or gate
# copy), so that each change names a cell that the placement without the
# tree also holds. Writes to SIZES each resized instance with its old and
# new cell, and records in the placement stage's slack record the tree's
# slack before ("tree") and after ("after") the repair. The copy's
# database is dropped after this step.

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage func ss
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set record [file rootname [file tail $::env(PLACEMENT)]]
if {![file exists [stage_report ${record}_slack.txt]]} {
    error "tree_sizes: no slack record [stage_report ${record}_slack.txt]"
}
set ::slack_record_open 1
record_slack tree $record
puts [format "tree_sizes: second trial tree, worst setup slack %.1f ps" [sta::worst_slack -max]]
report_checks -path_delay max -format end -group_path_count 5

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal

set count 0
set output [open $::env(SIZES) w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "tree_sizes: the repair added instance $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
        puts $output "$name [dict get $before $name] $master"
        incr count
    }
}
close $output
if {[llength [get_cells *]] != [dict size $before]} {
    error "tree_sizes: the repair removed instances"
}
record_slack after $record
puts [format "tree_sizes: %d instances resized, worst setup slack %.1f ps" $count [sta::worst_slack -max]]
report_checks -path_delay max -format end -group_path_count 5
