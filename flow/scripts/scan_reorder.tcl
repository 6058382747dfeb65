# ============================================================================
# scan_reorder.tcl  Scan chains reordered by clock leaf
# ============================================================================

# Source of a scan input, traced back through buffers: a scan flop, or the
# scan_in port given as port:NAME. The buffers passed on the way are listed
# from the scan input outwards.
proc scan_source {iterm} {
    set net [$iterm getNet]
    set buffers {}
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port:[$bterm getName] $buffers $inversions]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [list $inst $buffers $inversions]
        }
        if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} break
        if {[string match INV* $master]} { incr inversions }
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    error "scan reorder: [[$iterm getInst] getName]/SI is driven by neither a scan flop nor a port"
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Net that feeds the buffer driving a leaf, so that two leaves of one branch
# can be told apart from two leaves of different branches
proc scan_leaf_parent {leaf} {
    global scan_leaf_parents
    if {[info exists scan_leaf_parents($leaf)]} { return $scan_leaf_parents($leaf) }
    set parent ""
    set net [[ord::get_db_block] findNet $leaf]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set parent [[$input getNet] getName] }
        }
    }
    set scan_leaf_parents($leaf) $parent
    return $parent
}

# Hop cost: Manhattan length, plus a crossing cost to leave a leaf, plus a
# branch cost when the next leaf hangs from another buffer
proc scan_hop_cost {xa ya leafa xb yb leafb crossing branch} {
    set cost [expr {abs($xa - $xb) + abs($ya - $yb)}]
    if {$leafa ne $leafb} {
        set parent [scan_leaf_parent $leafa]
        set cost [expr {$cost + $crossing + ($parent ne "" && $parent eq [scan_leaf_parent $leafb] ? 0 : $branch)}]
    }
    return $cost
}

# Leaf crossings, crossings between leaves of one branch and hop wire (dbu)
proc scan_order_figures {order} {
    set crossings 0
    set siblings 0
    set wire 0
    set previous ""
    foreach flop $order {
        lassign [scan_center $flop] x y
        if {$previous ne ""} {
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
            set leaf [scan_leaf $flop]
            set previous_leaf [scan_leaf $previous]
            if {$leaf ne $previous_leaf} {
                incr crossings
                set parent [scan_leaf_parent $leaf]
                if {$parent ne "" && $parent eq [scan_leaf_parent $previous_leaf]} { incr siblings }
            }
        }
        set previous $flop
        set px $x
        set py $y
    }
    return [list $crossings $siblings $wire]
}

# The ends stay where stitching put them, beside the scan pins. The flops
# between them are taken one leaf at a time, nearest first, and the next
# leaf is the one with the nearest flop, preferring a leaf of the same
# branch. The leaf of the last flop is kept for the end.
#
# Ranking the leaves by their mean place in the stitched serpentine was
# tried first and lengthened the scan wire by two thirds, because the leaves
# of one chain overlap across the serpentine's columns.
proc scan_leaf_order {order branch} {
    set first [lindex $order 0]
    set last  [lindex $order end]
    set groups [dict create]
    foreach flop [lrange $order 1 end-1] {
        dict lappend groups [scan_leaf $flop] [list $flop {*}[scan_center $flop]]
    }
    set final [scan_leaf $last]
    set leaf  [scan_leaf $first]
    lassign [scan_center $first] x y
    set result [list $first]

    while {[dict size $groups]} {
        if {![dict exists $groups $leaf]} {
            set best ""
            dict for {candidate members} $groups {
                if {$candidate eq $final && [dict size $groups] > 1} continue
                set penalty [scan_hop_cost 0 0 $leaf 0 0 $candidate 0 $branch]
                foreach entry $members {
                    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) + $penalty}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                }
            }
            set leaf $best
        }

        set left [dict get $groups $leaf]
        dict unset groups $leaf
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set index 0
            foreach entry $left {
                set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $left $best] flop x y
            lappend result $flop
            set left [lreplace $left $best $best]
        }
    }
    lappend result $last
    return $result
}

# Segment reversals (2-opt) within a window of hops, accepted when they
# shorten the chain without adding a leaf crossing
proc scan_untangle {order branch {window 40} {rounds 3}} {
    set crossing [expr {1 << 40}]
    set count [llength $order]
    for {set i 0} {$i < $count} {incr i} {
        set flop($i) [lindex $order $i]
        lassign [scan_center $flop($i)] x($i) y($i)
        set leaf($i) [scan_leaf $flop($i)]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set changed 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set a [expr {$i + 1}]
            set stop [expr {min($count - 2, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j <= $stop} {incr j} {
                set b [expr {$j + 1}]
                set delta [expr {[scan_hop_cost $x($i) $y($i) $leaf($i) $x($a) $y($a) $leaf($a) $crossing $branch] \
                               + [scan_hop_cost $x($j) $y($j) $leaf($j) $x($b) $y($b) $leaf($b) $crossing $branch] \
                               - [scan_hop_cost $x($i) $y($i) $leaf($i) $x($j) $y($j) $leaf($j) $crossing $branch] \
                               - [scan_hop_cost $x($a) $y($a) $leaf($a) $x($b) $y($b) $leaf($b) $crossing $branch]}]
                if {$delta <= 0} continue
                for {set low $a; set high $j} {$low < $high} {incr low; incr high -1} {
                    foreach field {flop x y leaf} {
                        set held [set ${field}($low)]
                        set ${field}($low) [set ${field}($high)]
                        set ${field}($high) $held
                    }
                }
                set changed 1
            }
        }
        if {!$changed} break
    }
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        lappend result $flop($i)
    }
    return $result
}

proc reorder_scan_chains {chain_file parity_file {wire_growth 0.15}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # A hop to a leaf of another branch counts as 30 um of extra wire.
    set branch [expr {30 * $dbu}]

    # ------------------------------------------------------------------ chain lists
    set members [dict create]
    set handle [open $chain_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\d+) (\d+) ([01]) (\S+)$} [string trim $line] -> chain position inversion name]} {
            error "scan reorder: $chain_file: bad line '$line'"
        }
        set flop [$block findInst $name]
        if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
            error "scan reorder: $chain_file lists $name, which is no scan flop"
        }
        dict lappend members $chain $flop
    }
    close $handle

    set parity [dict create]
    set handle [open $parity_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\d+) (\S+) (\d+) ([01]) (\S+) (\S+)$} [string trim $line] -> chain domain length inverted first last]} {
            error "scan reorder: $parity_file: bad line '$line'"
        }
        dict set parity $chain [list $domain $length $inverted $first $last]
    }
    close $handle
    if {[lsort -integer [dict keys $members]] ne [lsort -integer [dict keys $parity]]} {
        error "scan reorder: $chain_file and $parity_file list different chains"
    }

    # ------------------------------------------------------------------ chains as stitched
    # The order is traced in the database, not taken from the list, which a
    # previous run of this stage may have rewritten already.
    set sources [dict create]
    set next    [dict create]
    foreach flop [concat {*}[dict values $members]] {
        lassign [scan_source [$flop findITerm SI]] source buffers inversions
        if {$inversions % 2} {
            error "scan reorder: odd inversion count ahead of [$flop getName]/SI"
        }
        dict set sources $flop [list $source $buffers]
        if {[dict exists $next $source]} {
            error "scan reorder: $source drives two scan inputs"
        }
        dict set next $source $flop
    }

    set chains [dict create]
    foreach chain [lsort -integer [dict keys $members]] {
        lassign [dict get $parity $chain] domain length inverted first last
        set port "port:scan_in\[$chain\]"
        if {![dict exists $next $port]} {
            error "scan reorder: scan_in\[$chain\] reaches no listed flop"
        }
        set order {}
        set flop [dict get $next $port]
        while {[llength $order] <= $length} {
            lappend order $flop
            if {![dict exists $next $flop]} break
            set flop [dict get $next $flop]
        }
        set listed [lsort [lmap flop [dict get $members $chain] {$flop getName}]]
        if {[llength $order] != $length || [lsort [lmap flop $order {$flop getName}]] ne $listed} {
            error "scan reorder: chain $chain in the database differs from $chain_file"
        }
        if {[[lindex $order 0] getName] ne $first || [[lindex $order end] getName] ne $last} {
            error "scan reorder: chain $chain ends differ from $parity_file"
        }
        dict set chains $chain $order
    }

    # ------------------------------------------------------------------ new order
    set totals {0 0 0 0 0 0}
    set orders [dict create]
    foreach chain [dict keys $chains] {
        set before [dict get $chains $chain]
        set after  [scan_untangle [scan_leaf_order $before $branch] $branch]
        dict set orders $chain $after

        lassign [scan_order_figures $before] crossings_before siblings_before wire_before
        lassign [scan_order_figures $after]  crossings_after  siblings_after  wire_after
        set figures [list $crossings_before $siblings_before $wire_before $crossings_after $siblings_after $wire_after]
        set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
        puts [format "scan reorder: chain %d %5d flops, leaf crossings %4d -> %4d (%d -> %d in one branch), wire %7.1f -> %7.1f um (%+.1f%%)" \
            $chain [llength $after] $crossings_before $crossings_after $siblings_before $siblings_after \
            [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
            [expr {100.0 * ($wire_after - $wire_before) / $wire_before}]]
    }
    lassign $totals crossings_before siblings_before wire_before crossings_after siblings_after wire_after
    set growth [expr {double($wire_after - $wire_before) / $wire_before}]
    puts [format "scan reorder: all chains, leaf crossings %d -> %d (%d -> %d in one branch), wire %.1f -> %.1f um (%+.1f%%)" \
        $crossings_before $crossings_after $siblings_before $siblings_after \
        [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] [expr {100 * $growth}]]
    if {$growth > $wire_growth} {
        error [format "scan reorder: scan wire would grow %.1f%%, over the %.0f%% allowed" [expr {100 * $growth}] [expr {100 * $wire_growth}]]
    }

    # ------------------------------------------------------------------ stitching
    set orphans {}
    set restitched 0
    dict for {chain order} $orders {
        set previous [lindex $order 0]
        foreach flop [lrange $order 1 end] {
            lassign [dict get $sources $flop] source buffers
            if {$source ne $previous} {
                set input [$flop findITerm SI]
                $input disconnect
                $input connect [[$previous findITerm QN] getNet]
                lappend orphans {*}[lmap buffer $buffers {$buffer getName}]
                incr restitched
            }
            set previous $flop
        }
    }
    set chains $orders

    # ------------------------------------------------------------------ buffers left without loads
    # Placement repair may have buffered a scan hop. A buffer whose only load
    # was a moved scan input is removed, with its net.
    set removed 0
    set count -1
    while {$removed != $count} {
        set count $removed
        foreach name $orphans {
            set buffer [$block findInst $name]
            if {$buffer eq "NULL"} continue
            set net [[$buffer findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $buffer
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    puts "scan reorder: $restitched scan inputs moved, $removed buffers removed"

    # ------------------------------------------------------------------ check and lists
    foreach chain [dict keys $chains] {
        set previous "port:scan_in\[$chain\]"
        foreach flop [dict get $chains $chain] {
            lassign [scan_source [$flop findITerm SI]] source buffers inversions
            if {$source ne $previous || $inversions % 2} {
                error "scan reorder: [$flop getName]/SI is not driven by its predecessor after stitching"
            }
            set previous $flop
        }
    }

    set listing [open $chain_file w]
    puts $listing "# chain position inversion instance"
    foreach chain [dict keys $chains] {
        set position 0
        foreach flop [dict get $chains $chain] {
            puts $listing "$chain $position [expr {$position % 2}] [$flop getName]"
            incr position
        }
    }
    close $listing

    set handle [open $parity_file w]
    puts $handle "# chain domain length scan_out_inverted first last"
    foreach chain [dict keys $chains] {
        set order [dict get $chains $chain]
        lassign [dict get $parity $chain] domain
        puts $handle "$chain $domain [llength $order] [expr {([llength $order] - 1) % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
    close $handle
    return [list $crossings_before $crossings_after $wire_before $wire_after]
}
