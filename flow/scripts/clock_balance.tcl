# ============================================================================
# clock_balance.tcl  Clock gate placement and branch balancing
# ============================================================================

# Each clock gate is moved to the centroid of its registers before the tree
# is built, so that its branch starts in the middle of its sinks.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        puts [format "balance: %s to the centroid of %d sinks, %.1f um" [$inst getName] [llength $xs] \
            [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]]
        incr moved
    }
    return $moved
}

# Leaves wider than the cluster diameter are split: the sinks on the far
# side of the leaf's longer axis move to a copy of its buffer, driven from
# the same net and placed at their centroid. A leaf with sinks on both
# sides of an SRAM is split at the SRAM, and the smaller side moves.
proc leaf_span {driver sinks} {
    lassign [$driver getAvgXY] ok dx dy
    set span 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] ok x y
        set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
    }
    return $span
}

# A leaf whose sinks lie on both sides of an SRAM has to be routed round
# it, since the SRAM blocks M1 to M4: such a leaf is split at the SRAM.
# Returns the sinks west and east (or south and north) of the first SRAM
# that parts them, or nothing.
proc macro_sides {sinks macros} {
    foreach inst $macros {
        set box [$inst getBBox]
        foreach axis {0 1} {
            set low {}
            set high {}
            set across 1
            foreach sink $sinks {
                lassign [$sink getAvgXY] ok x y
                set along [expr {$axis ? $y : $x}]
                set side  [expr {$axis ? $x : $y}]
                set min   [expr {$axis ? [$box yMin] : [$box xMin]}]
                set max   [expr {$axis ? [$box yMax] : [$box xMax]}]
                set smin  [expr {$axis ? [$box xMin] : [$box yMin]}]
                set smax  [expr {$axis ? [$box xMax] : [$box yMax]}]
                if {$side < $smin || $side > $smax} { set across 0 }
                if {$along <= $min} {
                    lappend low $sink
                } elseif {$along >= $max} {
                    lappend high $sink
                } else {
                    set across 0
                }
            }
            if {$across && [llength $low] && [llength $high]} {
                return [list $low $high [$inst getName]]
            }
        }
    }
    return {}
}

proc split_wide_leaves {diameter} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set limit [expr {$diameter * $units}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set split 0
    set queue {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lappend queue $net
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 2 || [llength $sinks] != [llength [$net getITerms]] - 1} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        if {[[$buffer findITerm A] getNet] eq "NULL"} continue
        set span [leaf_span $driver $sinks]
        set sides [macro_sides $sinks $macros]
        if {$span <= $limit && $sides eq ""} continue

        set xs {}
        set ys {}
        foreach sink $sinks {
            lassign [$sink getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        if {$sides ne ""} {
            lassign $sides low high macro
            set entries {}
            foreach group [list $low $high] {
                set part {}
                foreach sink $group {
                    lassign [$sink getAvgXY] ok x y
                    lappend part [list $sink 0 $x $y]
                }
                lappend entries $part
            }
            lassign [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $entries] near far
            set reason "sinks on both sides of $macro"
        } else {
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$width >= $height ? 0 : 1}]
            set ordered [lsort -real -index 1 [lmap sink $sinks x $xs y $ys {list $sink [expr {$axis ? $y : $x}] $x $y}]]
            set half [expr {[llength $ordered] / 2}]
            set near [lrange $ordered 0 [expr {$half - 1}]]
            set far [lrange $ordered $half end]
            set reason [format "%d sinks over %.1f um" [llength $sinks] [expr {$span / double($units)}]]
        }

        while {[$block findInst clkbuf_split_$split] ne "NULL"} { incr split }
        set name clkbuf_split_$split
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach entry $far {
            [lindex $entry 0] connect $copy_net
        }
        foreach group [list $near $far] inst [list $buffer $copy] {
            set cx [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group])}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 3}]] / [llength $group])}]
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
        }
        puts "leaf split: [$net getName], $reason, into [llength $near] and [llength $far]"
        lappend queue $net $copy_net
        incr split
    }
    return $split
}

# Branch of a register: the clock gate above it, or the free register tree
# of the clock port that it reaches, as {port gate}
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list [$net getName] $gate] }
        set source [$driver getInst]
        if {$gate eq "" && [string match ICG* [[$source getMaster] getName]]} {
            set gate [$source getName]
            set net [[$source findITerm CLK] getNet]
            continue
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} { return [list "" $gate] }
        set net [$input getNet]
    }
    return [list "" $gate]
}

# Mean late arrival at SS of each branch's registers on one clock port. The
# free tree's key is the empty name.
proc branch_arrivals {port} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        lassign [clock_branch $inst] root gate
        if {$root ne $port} continue
        dict lappend arrivals $gate $arrival
    }
    set means [dict create]
    dict for {branch values} $arrivals {
        dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Branches whose registers are clocked early get delay buffers ahead of
# their clock gate, or ahead of the free tree's root on root_net, toward the
# latest branch's mean arrival on the built tree. The target stays fixed,
# and a buffer is added only where the branch lacks more than half of the
# delay that its last buffer gave, so the means end within half a buffer
# delay of the target. The tree builder balances the gates against the
# free tree by their own latency, not by the registers behind them.
# The arrivals are read on the parasitics of a global route of the whole
# design when the session has routed it (routed 1), else on placement
# estimates. After each round the new nets are routed incrementally.
proc estimate_clock_parasitics {routed} {
    if {$routed} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
}

proc balance_branches {port root_net buffer first_delay rounds {routed 0}} {
    set block [ord::get_db_block]
    if {$routed} {
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
    set means [branch_arrivals $port]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set step [dict create]
    dict for {branch mean} $means {
        dict set step $branch $first_delay
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set inserted 0
        dict for {branch mean} $means {
            if {$target - $mean <= [dict get $step $branch] / 2.0} continue
            if {$branch eq ""} {
                set load ""
                foreach iterm [[$block findNet $root_net] getITerms] {
                    if {[$iterm isInputSignal]} { set load $iterm }
                }
            } else {
                set load [[$block findInst $branch] findITerm CLK]
            }
            set load_pin ""
            foreach pin [get_pins -of_objects [get_nets [[$load getNet] getName]]] {
                if {[sta::sta_to_db_pin $pin] eq $load} { set load_pin $pin }
            }
            lassign [$load getAvgXY] ok x y
            set units [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $buffer -load_pins $load_pin \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name balance_${round}_ -net_name clknet_balance_${round}_
            puts [format "balance: round %d, %s %.1f ps early, one %s" $round \
                [expr {$branch eq "" ? "free tree" : $branch}] [expr {$target - $mean}] $buffer]
            incr inserted
        }
        if {$inserted == 0} break
        estimate_clock_parasitics $routed
        set previous $means
        set means [branch_arrivals $port]
        dict for {branch mean} $means {
            set gain [expr {$mean - [dict get $previous $branch]}]
            if {$gain > 1.0} {
                dict set step $branch $gain
            }
        }
    }
    if {$routed} {
        global_route -end_incremental
    }
    puts [format "balance: target %.1f ps" $target]
    dict for {branch mean} $means {
        puts [format "balance: %-40s mean %.1f ps" [expr {$branch eq "" ? "free tree" : $branch}] $mean]
    }
}

# ------------------------------------------------------------------ SRAM pin bands
# A clock net above the leaves: one whose loads are all clock buffers or
# clock gates.
proc above_leaves {net} {
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $load] && ![string match ICG* $load]} { return 0 }
    }
    return 1
}

# The clock output of a clock buffer or clock gate, or nothing for other cells
proc clock_cell_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm GCLK] }
    if {[string match BUF* $master]} { return [$inst findITerm Y] }
    return ""
}

# The band beside each SRAM's pin edge, band um wide and as tall as the
# SRAM, as {xlo ylo xhi yhi side macro} in database units. The pin edge is
# the side of the SRAM nearer the mean of its signal pins.
proc sram_pin_bands {band} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set width [expr {round($band * $units)}]
    set bands {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            set sum [expr {$sum + $x}]
            incr count
        }
        if {$count == 0} continue
        if {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0} {
            lappend bands [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax] right [$inst getName]]
        } else {
            lappend bands [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax] left [$inst getName]]
        }
    }
    return $bands
}

proc in_band {x y bands} {
    foreach band $bands {
        lassign $band xlo ylo xhi yhi
        if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} { return $band }
    }
    return ""
}

# Clock buffers above the leaves and clock gates are moved out of the SRAMs'
# pin bands, where the SRAM pins' nets take the horizontal tracks: in run
# r12 a capture-branch net driven from such a band took a global route of
# 316 um for 51 um of half-perimeter, and its registers were clocked about
# 50 ps after the rest. Each cell goes to the nearest place outside every
# band: past the band's far side, or below or above the SRAM.
proc clear_pin_bands {band} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set bands [sram_pin_bands $band]
    set core [$block getCoreArea]
    set margin [expr {round(1.0 * $units)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set output [clock_cell_output $inst]
        if {$output eq ""} continue
        if {![string match ICG* [[$inst getMaster] getName]] && ![above_leaves [$output getNet]]} continue
        if {[$output getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set band [in_band $x $y $bands]
        if {$band eq ""} continue
        lassign $band xlo ylo xhi yhi side macro
        set w [[$inst getMaster] getWidth]
        set h [[$inst getMaster] getHeight]
        set candidates {}
        if {$side eq "right"} {
            lappend candidates [list [expr {$xhi + $margin}] $y]
        } else {
            lappend candidates [list [expr {$xlo - $margin - $w}] $y]
        }
        lappend candidates [list $x [expr {$ylo - $margin - $h}]] [list $x [expr {$yhi + $margin}]]
        set best ""
        set best_distance 1e18
        foreach candidate $candidates {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cx + $w > [$core xMax] || $cy < [$core yMin] || $cy + $h > [$core yMax]} continue
            if {[in_band $cx $cy $bands] ne ""} continue
            set inside 0
            foreach box $macros {
                if {$cx + $w > [$box xMin] && $cx < [$box xMax] && $cy + $h > [$box yMin] && $cy < [$box yMax]} { set inside 1 }
            }
            if {$inside} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "pin bands: [$inst getName] in the band of $macro has no place outside it"
            continue
        }
        $inst setLocation {*}$best
        $inst setPlacementStatus PLACED
        puts [format "pin bands: %s out of the band of %s, %.1f um" [$inst getName] $macro [expr {$best_distance / double($units)}]]
        incr moved
    }
    return $moved
}

# Clock gates and clock buffers above the leaves that lie in a pin band
proc count_in_pin_bands {band} {
    set block [ord::get_db_block]
    set bands [sram_pin_bands $band]
    set left {}
    foreach inst [$block getInsts] {
        set output [clock_cell_output $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        if {![string match ICG* [[$inst getMaster] getName]] && ![above_leaves [$output getNet]]} continue
        lassign [$inst getLocation] x y
        if {[in_band $x $y $bands] ne ""} { lappend left [$inst getName] }
    }
    return $left
}

# ------------------------------------------------------------------ leaf balance
# Leaves of one clock port: nets from a clock buffer to register clock pins
# alone, as a dict of net name to {branch arrivals}: the clock gate above
# the leaf (empty for the free tree) and the late arrivals at SS of its
# registers.
proc leaf_arrivals {port} {
    set block [ord::get_db_block]
    set arrivals [dict create]
    set roots [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $roots $name]} {
            dict set roots $name [clock_branch $inst]
        }
        lassign [dict get $roots $name] root gate
        if {$root ne $port} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        dict lappend arrivals $name $arrival
    }
    set leaves [dict create]
    dict for {name values} $arrivals {
        set net [$block findNet $name]
        set driver ""
        set pure 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set pure 0 }
        }
        if {!$pure || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        dict set leaves $name [list [lindex [dict get $roots $name] 1] $values]
    }
    return $leaves
}

proc leaf_driver {name} {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tree builder balances each tree by its own wire estimate, and the
# leaves of one branch spread on a global route: on the global route of
# trial pb (run r13's record, section 8) tx_clk's leaves lay between 462
# and 553 ps, the early ones near the root. Each leaf whose mean arrival
# lies more than band ps before the mean of its branch (the registers under
# the same clock gate, or the free tree) gets a delay buffer ahead of it,
# added only while the leaf lacks more than half of the delay that its last
# buffer gave. Late leaves are left as they are: feeding them from one
# level higher (a first attempt, on the tree of run r14) loaded the nets
# above them and moved other leaves of the same nets later, so that after
# it the farthest leaf lay 78.3 ps from its branch's mean against 35.3 ps
# before. The arrivals are read on a global route of the whole design, and
# the changed nets are routed again after each round.
proc branch_targets {leaves} {
    set members [dict create]
    dict for {name entry} $leaves {
        lassign $entry branch values
        dict lappend members $branch {*}$values
    }
    set targets [dict create]
    dict for {branch values} $members {
        dict set targets $branch [mean $values]
    }
    return $targets
}

proc report_leaf_spread {port leaves targets label} {
    set low 1e9
    set high -1e9
    set worst 0.0
    dict for {name entry} $leaves {
        lassign $entry branch values
        set m [mean $values]
        set low [expr {min($low, $m)}]
        set high [expr {max($high, $m)}]
        set worst [expr {max($worst, abs($m - [dict get $targets $branch]))}]
    }
    puts [format "leaf balance: %s %s, %d leaves, leaf means %.1f to %.1f ps, farthest %.1f ps from its branch mean" \
        $port $label [dict size $leaves] $low $high $worst]
}

proc balance_leaves {port band buffer first_delay rounds} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    estimate_parasitics -global_routing
    global_route -start_incremental
    set leaves [leaf_arrivals $port]
    set targets [branch_targets $leaves]
    dict for {branch target} $targets {
        puts [format "leaf balance: %s branch %s, mean %.1f ps" $port [expr {$branch eq "" ? "free tree" : $branch}] $target]
    }
    report_leaf_spread $port $leaves $targets "before"
    set branch_of [dict create]
    set means [dict create]
    dict for {name entry} $leaves {
        lassign $entry branch values
        dict set branch_of $name $branch
        dict set means $name [mean $values]
    }
    set step [dict create]
    set delayed [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set inserted 0
        dict for {name m} $means {
            set target [dict get $targets [dict get $branch_of $name]]
            if {$target - $m <= $band} continue
            if {![dict exists $step $name]} { dict set step $name $first_delay }
            if {$target - $m <= [dict get $step $name] / 2.0} continue
            set input [[leaf_driver $name] findITerm A]
            set upper [$input getNet]
            set load_pin ""
            foreach pin [get_pins -of_objects [get_nets [$upper getName]]] {
                if {[sta::sta_to_db_pin $pin] eq $input} { set load_pin $pin }
            }
            lassign [$input getAvgXY] ok x y
            insert_buffer -buffer_cell $buffer -load_pins $load_pin \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name leaf_delay_${round}_ -net_name clknet_leaf_delay_${round}_
            dict set delayed $name 1
            puts [format "leaf balance: round %d, %s %.1f ps early, one %s" $round $name [expr {$target - $m}] $buffer]
            incr inserted
        }
        if {$inserted == 0} break
        estimate_clock_parasitics 1
        set previous $means
        set leaves [leaf_arrivals $port]
        set means [dict create]
        dict for {name entry} $leaves { dict set means $name [mean [lindex $entry 1]] }
        dict for {name m} $means {
            if {[dict exists $delayed $name] && [dict exists $previous $name]} {
                set gain [expr {$m - [dict get $previous $name]}]
                if {$gain > 1.0} { dict set step $name $gain }
            }
        }
        report_leaf_spread $port $leaves $targets "after round $round"
    }
    global_route -end_incremental
    set late 0
    set early 0
    dict for {name m} $means {
        set target [dict get $targets [dict get $branch_of $name]]
        if {$m > $target + $band} { incr late }
        if {$m < $target - $band} { incr early }
    }
    puts [format "leaf balance: %s, %d delay buffers, %d leaves still late and %d early" \
        $port [llength [get_cells -quiet leaf_delay_*]] $late $early]
}
