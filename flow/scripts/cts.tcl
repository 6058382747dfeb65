# ============================================================================
# cts.tcl  Clock gates, trees, SRAM clock buffers and scan order
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

load_stage func ss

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

# ------------------------------------------------------------------ clock gates
place_clock_gates
detailed_placement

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

# The tree builder does not hold its cluster diameter on every leaf. In
# this placement nine leaves spanned 40.3 to 87.7 um.
split_wide_leaves $cts_cluster_diameter
detailed_placement

# Clock gates and the buffers above the leaves leave the SRAMs' pin bands.
puts "pin bands: [clear_pin_bands $clock_pin_band] cells moved"
detailed_placement
set left [count_in_pin_bands $clock_pin_band]
if {[llength $left]} {
    puts "pin bands: left in a band after legalization: $left"
}

# ------------------------------------------------------------------ SRAM clock pins on
# Each SRAM gets a buffer of its own beside its clock pin, driven from a net
# some levels above the leaf nearest the pin among the leaves of its own
# clock. Joined to a leaf net directly, a pin 65 um away broke the clock
# slew limit in run r10.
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

set units [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach entry $sram_clocks {
    lassign $entry iterm root_name
    set macro [$iterm getInst]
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
        error "cts: no leaf under $root_name for [$macro getName]"
    }
    set parent $best
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set parent [[[[net_driver $parent] getInst] findITerm A] getNet]
    }

    set name sram_clkbuf_$index
    set buffer [odb::dbInst_create $block $sram_buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set box [$macro getBBox]
    set width [[$buffer getMaster] getWidth]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set bx [expr {[$box xMin] - $width - round(2.0 * $units)}]
    } else {
        set bx [expr {[$box xMax] + round(2.0 * $units)}]
    }
    $buffer setLocation $bx [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s through %s, leaf driver %.1f um from the pin" [$macro getName] \
        [$parent getName] $name [expr {$best_distance / double($units)}]]
    incr index
}
detailed_placement

# ------------------------------------------------------------------ scan order by leaf
# Each chain is ordered again by clock leaf, so that a hop seldom crosses
# between leaves. The stitched order took a hold buffer on about 2,200 hops
# when the tree of this placement was built. The new order goes beside the
# database, and the stitched lists stay as they were.
set chain_dir [file join [file dirname $::env(STAGE_OUT)] cts_chains]
file mkdir $chain_dir
foreach list {scan_chains.txt scan_parity.txt} {
    file copy -force [file join [file dirname $::env(STAGE_IN)] $list] $chain_dir
}
reorder_scan_chains [file join $chain_dir scan_chains.txt] [file join $chain_dir scan_parity.txt]
detailed_placement

# The branch balance and the repair follow in sessions of their own, which
# read the SDC with the tree in the database.
write_db $::env(STAGE_TREE)
