# ============================================================================
# place_offsets.tcl  Setup repair of the placement with the tree's offsets
# ============================================================================
# Loads the detailed placement as the placement stages time it (func mode
# at SS, ideal clocks, clock gates modelled ahead of their registers) and
# gives each register and clock gate clock pin listed in OFFSETS
# (tree_offsets.tcl) its arrival on the trial tree less its clock's mean as
# an ideal clock latency. Setup is then repaired to the placement margin as resize.tcl
# repairs it (LVT and RVT), the cells are legalized, and the slack with the
# offsets is recorded ("repaired"). The latencies are constraints of this
# session only; the database keeps none of them. The placement's last
# figure for the margin table is the second trial tree's (tree_sizes.tcl).

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
model_clock_gates
estimate_parasitics -placement
record_slack ideal
puts [format "place_offsets: ideal clocks, worst setup slack %.1f ps" [sta::worst_slack -max]]

set count 0
set input [open $::env(OFFSETS)]
while {[gets $input line] >= 0} {
    if {[llength $line] != 4} {
        error "place_offsets: unparsed line '$line'"
    }
    lassign $line name clock arrival offset
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "place_offsets: $name not found"
    }
    set_clock_latency $offset $pin
    incr count
}
close $input
if {$count == 0} {
    error "place_offsets: no offsets in $::env(OFFSETS)"
}
set registers [llength [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]]
set gates     [llength [get_cells *u_icg]]
if {$count != $registers + $gates} {
    error "place_offsets: $count offsets for $registers register and $gates clock gate clock pins"
}
puts "place_offsets: $count register and clock gate clock pins given the trial tree's offsets"
record_slack offsets
puts [format "place_offsets: trial tree's offsets, worst setup slack %.1f ps" [sta::worst_slack -max]]
report_checks -path_delay max -format end -group_path_count 5

set before [llength [get_cells *]]
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "place_offsets: %d instances added" [expr {[llength [get_cells *]] - $before}]]
report_worst_slack -max
report_tns
record_slack repaired

lassign [slvt_share] slvt total
puts [format "place_offsets: %d of %d instances SLVT (cap %.0f%%)" $slvt $total [expr {100 * $slvt_cap}]]
if {double($slvt) / $total > $slvt_cap} {
    error "place_offsets: SLVT share over the cap"
}

global_connect
save_stage
