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
