# ============================================================================
# cts.tcl  Clock trees, port delays from the tree, setup and hold repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
load_stage func {ss ff}

set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ------------------------------------------------------------------ SRAM clock pins off
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them far from their flops, so their clock pins wait outside it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# ------------------------------------------------------------------ trees
# The tree builder's balancing loads are CKINVDC cells, which have no master
# in the database (CTS-0118), so none are added.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
    -root_buf                     $cts_root \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets
detailed_placement

# ------------------------------------------------------------------ SRAM clock pins on
# Each SRAM joins the leaf net nearest its clock pin among the leaves that
# descend from its own clock net, so it is clocked with its registers.
proc descends_from {net root_name} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq $root_name} { return 1 }
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        if {![string match BUF* [[$source getMaster] getName]] && ![string match clkbuf* [$source getName]]} { return 0 }
        set input [$source findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}

foreach entry $sram_clocks {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 1e18
    foreach net $leaves {
        if {![descends_from $net $root_name]} continue
        lassign [[net_driver $net] getAvgXY] ok bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [$block findNet $root_name]
        puts "cts: no leaf under $root_name for [[$iterm getInst] getName], joined to the root"
    }
    $iterm connect $best
    puts [format "cts: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------ port delays from the tree
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FUNC)
estimate_parasitics -placement

puts "cts: before repair"
report_slacks
record_slack before
write_endpoints [stage_report 4_1_cts_endpoints_before.txt] 50

# ------------------------------------------------------------------ setup and hold
repair_timing -setup -setup_margin $cts_setup_margin
if {[sta::worst_slack -max] < $cts_setup_margin} {
    unset_dont_use [get_lib_cells $slvt_pattern]
    repair_timing -setup -setup_margin $cts_setup_margin
    set_dont_use [get_lib_cells $slvt_pattern]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

lassign [slvt_share] slvt total
puts [format "cts: %d of %d instances SLVT (%.1f%%, cap %.0f%%)" $slvt $total [expr {100.0 * $slvt / $total}] [expr {100 * $slvt_cap}]]
if {double($slvt) / $total > $slvt_cap} {
    error "cts: SLVT share over the cap"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: after repair"
report_slacks
record_slack after
write_clock_report
save_stage
