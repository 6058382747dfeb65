# ============================================================================
# clock_corridors.tcl  Layers above the signal range, for clock nets alone
# ============================================================================
# Trial code, not part of the flow (runs/r23_fold_guides.rst, section 5),
# sourced by corridor_route.tcl. The figures quoted below are that
# section's.

# Clock nets above the leaves may route up to M8 (settings/route.tcl), the
# signal nets to M7. The global router grids every net up to M8 and its
# layer assignment then put 296 signal nets on M8 as well (run r22), which
# the detailed router cannot take there, nor on M6 once folded down (run
# r23: 539 markers left, 233 of them M6 shorts over the SRAMs).
#
# The trial's global route therefore routes twice. The first route finds where the
# clock nets take M8; each such guide, widened by one gcell, is a corridor.
# Every layer above the signal range then loses its capacity outside the
# corridors (region adjustments of 1.0), and the second route is the
# stage's. A signal net can take M8 only inside a corridor.

# The corridors of the clock nets' guides above the signal range, in um,
# one {layer xlo ylo xhi yhi} a line. They are kept in the database as the
# block's property txdsp_clock_corridors, for the sessions that route the
# block again, and written to $path.
proc write_clock_corridors {path} {
    global signal_layers
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set top   [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "write_clock_corridors: no gcell grid; run global_route first"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    if {[llength $xs] < 2 || [llength $ys] < 2} {
        error "write_clock_corridors: the gcell grid has no pitch"
    }
    set gx [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set gy [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set die [$block getDieArea]

    set lines {}
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set hit 0
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] <= $top} continue
            set box [$guide getBox]
            set xlo [expr {max([$box xMin] - $gx, [$die xMin])}]
            set ylo [expr {max([$box yMin] - $gy, [$die yMin])}]
            set xhi [expr {min([$box xMax] + $gx, [$die xMax])}]
            set yhi [expr {min([$box yMax] + $gy, [$die yMax])}]
            lappend lines [format "%s %.3f %.3f %.3f %.3f" [$layer getName] \
                [expr {double($xlo) / $dbu}] [expr {double($ylo) / $dbu}] \
                [expr {double($xhi) / $dbu}] [expr {double($yhi) / $dbu}]]
            set hit 1
        }
        incr nets $hit
    }
    set text [join $lines \n]
    set property [odb::dbStringProperty_find $block txdsp_clock_corridors]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block txdsp_clock_corridors $text
    } else {
        $property setValue $text
    }
    set handle [open $path w]
    puts $handle "# Clock corridors above the signal range ($signal_layers), um, written by clock_corridors.tcl"
    puts $handle "# [llength $lines] guides of $nets clock nets, each widened by one gcell"
    foreach line $lines {
        puts $handle $line
    }
    close $handle
    puts "clock corridors: [llength $lines] guides of $nets clock nets above $signal_layers"
}

# Region adjustments of 1.0 on each layer above the signal range and up to
# the clock range's top, outside the corridors that the database keeps
# (with no corridor on a layer, over the whole layer). Each region is
# widened by one gcell, so that regions overlap at their seams: with the
# regions only meeting there, 10% of M8's capacity stayed open along the
# seams and 355 signal nets took it. The corridors were widened by one
# gcell when written, so the widened regions leave the clock nets' own
# guides open. Obstructions on M8 do not serve: the router ignores them
# above the signal range. Adjustments on layers that it does not grid broke
# its memory. A database without the corridors is an error: it has not
# been through the global-route stage.
proc close_above_clock_corridors {} {
    global signal_layers clock_route_layers
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set top   [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
    set max_level [[$tech findLayer [lindex [split $clock_route_layers -] end]] getRoutingLevel]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set grid  [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "close_above_clock_corridors: no gcell grid"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set gx [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set gy [expr {[lindex $ys 1] - [lindex $ys 0]}]

    set property [odb::dbStringProperty_find $block txdsp_clock_corridors]
    if {$property eq "NULL"} {
        error "close_above_clock_corridors: the database keeps no clock corridors"
    }
    set corridors [dict create]
    set count 0
    foreach line [split [$property getValue] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 5} {
            error "close_above_clock_corridors: unparsed corridor: $line"
        }
        lassign $line layer xlo ylo xhi yhi
        dict lappend corridors $layer [odb::newSetFromRect \
            [expr {round($xlo * $dbu)}] [expr {round($ylo * $dbu)}] \
            [expr {round($xhi * $dbu)}] [expr {round($yhi * $dbu)}]]
        incr count
    }

    set regions 0
    for {set level [expr {$top + 1}]} {$level <= $max_level} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set name [$layer getName]
        set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        if {[dict exists $corridors $name]} {
            set free [odb::subtractSet $free [odb::orSets [dict get $corridors $name]]]
        }
        foreach rect [odb::getRectangles $free] {
            set xlo [expr {max([$rect xMin] - $gx, [$die xMin])}]
            set ylo [expr {max([$rect yMin] - $gy, [$die yMin])}]
            set xhi [expr {min([$rect xMax] + $gx, [$die xMax])}]
            set yhi [expr {min([$rect yMax] + $gy, [$die yMax])}]
            set_global_routing_region_adjustment [list \
                [expr {double($xlo) / $dbu}] [expr {double($ylo) / $dbu}] \
                [expr {double($xhi) / $dbu}] [expr {double($yhi) / $dbu}]] \
                -layer $name -adjustment 1.0
            incr regions
        }
    }
    puts "clock corridors: $count read, $regions regions closed above $signal_layers"
}

# Nets other than clock nets with guides above the signal range
proc count_signal_nets_above {} {
    global signal_layers
    set tech [ord::get_db_tech]
    set top  [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] > $top} {
                incr nets
                break
            }
        }
    }
    return $nets
}
