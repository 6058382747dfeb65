# ============================================================================
# report_place.tcl  Timing, area and pictures of the placed design
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
model_clock_gates
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > [stage_report place_paths.txt]

set depth [open [stage_report place_depth.txt] w]
puts $depth [format "%-9s %-9s %-6s %-60s %s" slack clock depth startpoint endpoint]
foreach end [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
    set pins [[$end path] pins]
    set clock [get_property $end endpoint_clock]
    puts $depth [format "%-9.1f %-9s %-6d %-60s %s" [get_property $end slack] \
        [expr {$clock eq "" ? "-" : [sta::get_name $clock]}] [expr {([llength $pins] - 2) / 2}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $depth

# ------------------------------------------------------------------ summary
set core [$block getCoreArea]
set die  [$block getDieArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} { incr flops }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
lassign [slvt_share] slvt total

# Half-perimeter wire length of the signal nets, ports included
set hpwl 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set hpwl [expr {$hpwl + [$box dx] + [$box dy]}]
}

set summary [open [stage_report place_timing.txt] w]
puts $summary [format "die            %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core           %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells          %d (%d sequential), %.0f um2" $cells $flops $cell_area]
puts $summary [format "utilization    %.1f%% with macros and taps" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT           %d of %d instances (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
puts $summary [format "HPWL           %.0f um" [expr {$hpwl / double($dbu)}]]
puts $summary [format "setup WNS      %.1f ps" [sta::worst_slack -max]]
puts $summary [format "setup TNS      %.1f ps" [sta::total_negative_slack -max]]
foreach clock {tx_clk link_clk} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
        set end_clock [get_property $end endpoint_clock]
        if {$end_clock ne "" && [sta::get_name $end_clock] eq $clock} {
            set worst [get_property $end slack]
            break
        }
    }
    if {$worst ne ""} {
        puts $summary [format "%-14s %.1f ps worst setup slack (SS, 5%% OCV, uncertainty)" $clock $worst]
    }
}
close $summary

# ------------------------------------------------------------------ pictures
set shapes [open [stage_report placed_shapes.txt] w]
proc box_um {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $shapes "die [box_um $die]"
puts $shapes "core [box_um $core]"
foreach blockage [$block getBlockages] {
    puts $shapes "blockage [box_um [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match ICG* $name]} {
        set kind gate
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $shapes "$kind [box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { puts $shapes "pin [box_um $box]" }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2 || [llength $xs] > 200} continue
    puts $shapes [format "net %.3f %.3f %.3f %.3f" \
        [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}
close $shapes

puts [exec python3 $::env(FLOW_SCRIPTS)/placement_pictures.py [stage_report placed_shapes.txt] $::env(STAGE_REPORTS)]
