# ============================================================================
# place_latency.tcl  Trial tl: placement repair with the tree's skew
# ============================================================================
# Trial code, not part of the flow. Loads a placement database as the
# placement stages do (func mode at SS, ideal clocks, clock gates modelled
# ahead of their registers), reports the worst setup slack, then gives each
# register clock pin listed in ARRIVALS (tree_arrivals.tcl) its arrival
# less its clock's mean as an ideal clock latency, reports again, repairs
# setup to the placement margin as resize.tcl does (LVT and RVT), legalizes,
# reports with and without the latencies, and writes the database to OUT.

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
model_clock_gates
estimate_parasitics -placement
puts [format "place_latency: ideal clocks, worst setup slack %.1f ps" [sta::worst_slack -max]]

proc apply_latencies {file} {
    set count 0
    set input [open $file]
    while {[gets $input line] >= 0} {
        lassign $line name clock arrival offset
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "place_latency: $name not found"
        }
        set_clock_latency $offset $pin
        incr count
    }
    close $input
    return $count
}
set count [apply_latencies $::env(ARRIVALS)]
puts "place_latency: $count register clock pins given the tree's offsets"
puts [format "place_latency: tree's skew, worst setup slack %.1f ps" [sta::worst_slack -max]]
report_checks -path_delay max -format end -group_path_count 5

repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
estimate_parasitics -placement
puts [format "place_latency: after repair, tree's skew, worst setup slack %.1f ps" [sta::worst_slack -max]]
lassign [slvt_share] slvt total
puts "place_latency: $slvt of $total instances SLVT"
write_db $::env(OUT)
