# ============================================================================
# m8_guides.tcl  Trial m8: the nets that a global route put above M7
# ============================================================================
# Trial code, not part of the flow (runs/r23_fold_guides.rst, section 1).
# Reads STAGE_IN and prints, for every net with a guide on M8, its signal
# type and the master of its driver, counted.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
array set count {}
set nets 0
set guides 0
foreach net [$block getNets] {
    set hit 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "M8"} {
            incr guides
            set hit 1
        }
    }
    if {!$hit} continue
    incr nets
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    incr count([$net getSigType],$driver)
}
puts "m8_guides: $guides guides on M8, $nets nets"
foreach key [lsort [array names count]] {
    puts [format "m8_guides: %-40s %d" $key $count($key)]
}
