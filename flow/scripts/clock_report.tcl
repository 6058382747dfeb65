# ============================================================================
# clock_report.tcl  Insertion delay, skew, leaf spans and slack per corner
# ============================================================================

proc corner_slack {delay corner} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

proc report_slacks {} {
    foreach corner {ss ff} {
        puts [format "%s setup WNS %s ps, hold WNS %s ps" $corner [corner_slack max $corner] [corner_slack min $corner]]
    }
    puts [format "setup TNS %.1f ps, hold TNS %.1f ps" [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# The clock gate that a clock net hangs from, or "" for the free tree. The
# walk climbs through single-input cells and ends at the clock port.
proc gate_above {net cache_name} {
    upvar $cache_name cache
    set climbed {}
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set key [$net getName]
        if {[info exists cache($key)]} {
            set gate $cache($key)
            break
        }
        lappend climbed $key
        set driver [clock_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    foreach key $climbed {
        set cache($key) $gate
    }
    return $gate
}

# Count, min, mean, max and spread of a list of arrivals
proc arrival_spread {arrivals} {
    if {[llength $arrivals] == 0} {
        return [list 0 - - - -]
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Pin centre in um, or the cell's centre for a pin without shapes
proc pin_location {iterm units} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / $units}] [expr {$y / $units}]]
}

# Arrivals are the late ones, which come from SS, the slower loaded corner.
proc write_clock_report {} {
    global macro_masters cts_cluster_diameter
    set name [file rootname [file tail $::env(STAGE_OUT)]]
    set report [open [stage_report ${name}_clocks.txt] w]
    puts $report [format "%-9s %6s %8s %8s %8s %9s  %s" clock sinks min_ps mean_ps max_ps spread_ps "SRAM clock pins (ps)"]
    foreach clock {tx_clk link_clk} {
        set arrivals {}
        set macro_arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || [string match ICG* $master]} continue
            if {$master in $macro_masters} {
                lappend macro_arrivals [format %.0f $arrival]
            } else {
                lappend arrivals $arrival
            }
        }
        set sorted [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%-9s %6d %8.1f %8.1f %8.1f %9.1f  %s" $clock [llength $arrivals] \
            [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
            [expr {[llength $macro_arrivals] ? [join $macro_arrivals " "] : "-"}]]
    }
    puts $report ""
    foreach corner {ss ff} {
        puts $report [format "%-3s setup WNS %8s ps   hold WNS %8s ps" $corner \
            [corner_slack max $corner] [corner_slack min $corner]]
    }
    puts $report [format "setup TNS %.1f ps, hold TNS %.1f ps" \
        [sta::total_negative_slack -max] [sta::total_negative_slack -min]]

    # ------------------------------------------------------------------ clock pins
    # Each clock pin of a flop, SRAM or clock gate, keyed by its database pin
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set sinks [dict create]
    set flop_cells [dict create]
    foreach clock {tx_clk link_clk} {
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} {
                set kind gate
            } elseif {$master in $macro_masters} {
                set kind sram
            } else {
                set kind flop
                dict set flop_cells [get_full_name $cell] [list $clock $arrival]
            }
            dict set sinks [sta::sta_to_db_pin $pin] [list $clock $arrival $kind $pin]
        }
    }

    # ------------------------------------------------------------------ skew
    # A session with several modes times the clocks of its command mode,
    # which need not be the functional one, so the mode is written down.
    set states {}
    foreach clock {tx_clk link_clk} {
        set clock_object [get_clocks $clock]
        lappend states [format "%s %s %.1f ps" $clock \
            [expr {[get_property $clock_object is_propagated] ? "propagated" : "ideal"}] \
            [get_property $clock_object period]]
    }
    puts $report ""
    puts $report "Clocks of mode [sta::cmd_mode]: [join $states ", "]"

    # Flops only. The SRAMs are listed against their own flops further down.
    set branches [dict create]
    foreach iterm [dict keys $sinks] {
        lassign [dict get $sinks $iterm] clock arrival kind
        if {$kind ne "flop"} continue
        set gate [gate_above [$iterm getNet] gate_of]
        dict lappend branches [list $clock all] $arrival
        dict lappend branches [list $clock [expr {$gate eq "" ? "ungated" : [string map {\\ ""} $gate]}]] $arrival
    }
    puts $report ""
    puts $report "Skew per clock"
    puts $report [format "%-9s %-36s %6s %8s %8s %8s %9s" clock branch sinks min_ps mean_ps max_ps spread_ps]
    foreach clock {tx_clk link_clk} {
        if {![dict exists $branches [list $clock all]]} {
            puts $report [format "%-9s %-36s %6d %8s %8s %8s %9s" $clock all 0 - - - -]
            continue
        }
        set gates {}
        foreach key [dict keys $branches] {
            lassign $key branch_clock group
            if {$branch_clock eq $clock && $group ni {all ungated}} { lappend gates $group }
        }
        foreach group [concat all ungated [lsort -dictionary $gates]] {
            if {![dict exists $branches [list $clock $group]]} continue
            puts $report [format "%-9s %-36s %6d %8.1f %8.1f %8.1f %9.1f" $clock $group \
                {*}[arrival_spread [dict get $branches [list $clock $group]]]]
        }
    }

    # ------------------------------------------------------------------ leaves
    # A leaf is a net from a buffer to flop or SRAM clock pins. The distance
    # is the longest Manhattan run from the buffer's output to a sink pin.
    set leaves [dict create]
    set buffered [dict create]
    set off_leaves 0
    dict for {iterm entry} $sinks {
        if {[lindex $entry 2] eq "gate"} continue
        set net [$iterm getNet]
        set net_name [$net getName]
        if {![dict exists $buffered $net_name]} {
            set driver [clock_driver $net]
            dict set buffered $net_name [expr {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
        }
        if {[dict get $buffered $net_name]} {
            dict set leaves $net_name $net
        } else {
            incr off_leaves
        }
    }
    set rows {}
    dict for {net_name net} $leaves {
        set driver [clock_driver $net]
        lassign [pin_location $driver $units] dx dy
        set xs [list $dx]
        set ys [list $dy]
        set distance 0.0
        set count 0
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            incr count
            lassign [pin_location $iterm $units] x y
            lappend xs $x
            lappend ys $y
            set distance [expr {max($distance, abs($x - $dx) + abs($y - $dy))}]
            if {[dict exists $sinks $iterm]} {
                lappend arrivals [lindex [dict get $sinks $iterm] 1]
            }
        }
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set spread [arrival_spread $arrivals]
        set first [lindex $spread 1]
        set last [lindex $spread 3]
        lappend rows [list [string map {\\ ""} $net_name] [[[$driver getInst] getMaster] getName] $count \
            [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] \
            $distance $first $last]
    }
    set rows [lsort -real -decreasing -index 5 [lsort -dictionary -index 0 $rows]]
    puts $report ""
    puts $report "Leaf nets"
    puts $report [format "%-44s %-20s %5s %8s %9s %8s %8s %8s" net driver sinks width_um height_um dist_um min_ps max_ps]
    set over 0
    foreach row $rows {
        lassign $row net_name master count width height distance first last
        if {$distance > $cts_cluster_diameter} { incr over }
        puts $report [format "%-44s %-20s %5d %8.1f %9.1f %8.1f %8s %8s" $net_name $master $count \
            $width $height $distance \
            [expr {$first eq "-" ? "-" : [format %.1f $first]}] [expr {$last eq "-" ? "-" : [format %.1f $last]}]]
    }
    if {[llength $rows]} {
        set widest [lindex $rows 0]
        set largest [format "%.1f um on %s" [lindex $widest 5] [lindex $widest 0]]
    } else {
        set largest "-"
    }
    puts $report [format "leaves %d, largest span %s, %d over the %g um cluster diameter, %d clock pins off the leaves" \
        [llength $rows] $largest $over $cts_cluster_diameter $off_leaves]

    # ------------------------------------------------------------------ SRAMs against their flops
    # The flops that feed an SRAM's inputs or take its outputs, on its own
    # clock. Scan inputs are left out, since the chains do not carry SRAM data.
    puts $report ""
    puts $report "SRAMs against their flops"
    puts $report [format "%-28s %-9s %8s %6s %8s %8s %8s %10s" sram clock clock_ps flops min_ps mean_ps max_ps offset_ps]
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} { lappend srams [list [$inst getName] $inst] }
    }
    foreach pair [lsort -dictionary -index 0 $srams] {
        lassign $pair sram_name inst
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[dict exists $sinks $iterm]} { set clock_pin $iterm }
        }
        if {$clock_pin eq ""} {
            puts $report [format "%-28s %-9s %8s %6d %8s %8s %8s %10s" $sram_name - - 0 - - - -]
            continue
        }
        lassign [dict get $sinks $clock_pin] clock arrival kind sta_pin
        set cell [get_cells -of_objects $sta_pin]
        set neighbours [dict create]
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {![get_property $pin is_register_clock]} continue
            dict set neighbours [get_full_name [get_cells -of_objects $pin]] 1
        }
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {SI SE}} continue
            dict set neighbours [get_full_name [get_cells -of_objects $pin]] 1
        }
        set arrivals {}
        foreach flop [dict keys $neighbours] {
            if {![dict exists $flop_cells $flop]} continue
            lassign [dict get $flop_cells $flop] flop_clock flop_arrival
            if {$flop_clock eq $clock} { lappend arrivals $flop_arrival }
        }
        lassign [arrival_spread $arrivals] count first mean last
        if {$count == 0} {
            puts $report [format "%-28s %-9s %8.1f %6d %8s %8s %8s %10s" $sram_name $clock $arrival 0 - - - -]
            continue
        }
        puts $report [format "%-28s %-9s %8.1f %6d %8.1f %8.1f %8.1f %+10.1f" $sram_name $clock $arrival \
            $count $first $mean $last [expr {$arrival - $mean}]]
    }
    close $report

    foreach corner {ss ff} {
        report_clock_latency -clocks {tx_clk link_clk} -scenes $corner
    }
}
