# ============================================================================
# gc_clock_gate_copies.tcl  Trial gc of run r12's record: clock gate copies
# ============================================================================
# Trial code, not part of the flow. Trial gc sourced these procedures from
# a scratch copy of flow/scripts/clock_balance.tcl and called
#     copy_clock_gates $clock_gate_span $cts_cluster_size     (span 100 um)
# in cts.tcl just before place_clock_gates; the rest of the tree stage and
# the global-route stage were the flow's own. Its figures are in
# runs/r12_clock_routing.rst, section 8.

# ------------------------------------------------------------------ clock gate copies
# Sorted coordinates split in two where the sum of squared distances to the
# two sides' means is least (the optimal two-group split in one dimension).
proc best_split {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    set total 0.0
    set total2 0.0
    foreach v $sorted { set total [expr {$total + $v}]; set total2 [expr {$total2 + $v * $v}] }
    set left 0.0
    set left2 0.0
    set best_cost 1e30
    set best_cut ""
    for {set i 0} {$i < $n - 1} {incr i} {
        set v [lindex $sorted $i]
        set left [expr {$left + $v}]
        set left2 [expr {$left2 + $v * $v}]
        set nl [expr {$i + 1}]
        set nr [expr {$n - $nl}]
        set right [expr {$total - $left}]
        set right2 [expr {$total2 - $left2}]
        set cost [expr {($left2 - $left * $left / $nl) + ($right2 - $right * $right / $nr)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_cut [expr {($v + [lindex $sorted [expr {$i + 1}]]) / 2.0}]
        }
    }
    return $best_cut
}

# Groups of sink pins ({iterm x y} triples), split along the longer side of
# their box until each box's longer side is within span, or a split would
# leave fewer than min_sinks on a side.
proc split_sinks {sinks span min_sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks { lappend xs [lindex $sink 1]; lappend ys [lindex $sink 2] }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= $span || [llength $sinks] < 2 * $min_sinks} {
        return [list $sinks]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set cut [best_split [expr {$axis == 1 ? $xs : $ys}]]
    set low {}
    set high {}
    foreach sink $sinks {
        if {[lindex $sink $axis] <= $cut} { lappend low $sink } else { lappend high $sink }
    }
    if {[llength $low] < $min_sinks || [llength $high] < $min_sinks} {
        return [list $sinks]
    }
    return [concat [split_sinks $low $span $min_sinks] [split_sinks $high $span $min_sinks]]
}

# A clock gate whose registers spread wider than span is copied: each copy
# shares the gate's clock, enable and test-enable nets and drives one group
# of the registers. place_clock_gates then puts each at its group's
# centroid, and the tree builder and the branch balance treat each copy as
# a branch of its own.
proc copy_clock_gates {span min_sinks} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $iterm [expr {$x / $units}] [expr {$y / $units}]]
        }
        set groups [split_sinks $sinks $span $min_sinks]
        if {[llength $groups] < 2} continue
        set sizes {}
        foreach group $groups { lappend sizes [llength $group] }
        puts "balance: [$inst getName] copied for [llength $groups] groups of [join $sizes {, }] registers"
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set name "[$inst getName]_copy$index"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach term {CLK ENA SE} {
                [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation {*}[$inst getLocation]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    return $copies
}
