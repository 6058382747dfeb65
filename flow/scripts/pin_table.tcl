# ============================================================================
# pin_table.tcl  Signal pin locations of the loaded block
# ============================================================================

# Sourced after read_db. Writes one row a signal pin to $pin_table: name,
# direction, edge, layer and the centre of its shape in um.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} {
        error "pin_table: $name has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]

    # nearest die edge
    set gaps [list \
        W [expr {[$box xMin] - [$die xMin]}] \
        E [expr {[$die xMax] - [$box xMax]}] \
        S [expr {[$box yMin] - [$die yMin]}] \
        N [expr {[$die yMax] - [$box yMax]}]]
    set edge ""
    foreach {side gap} $gaps {
        if {$edge eq "" || $gap < $nearest} {
            set edge $side
            set nearest $gap
        }
    }
    if {$nearest != 0} {
        error "pin_table: $name lies [expr {double($nearest) / $dbu}] um inside the $edge edge"
    }

    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend rows [list $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [format %.3f $x] [format %.3f $y]]
}
if {![llength $rows]} {
    error "pin_table: the block has no signal pins"
}

set table [open $pin_table w]
puts $table "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $table [join $row ,]
}
close $table
puts "pin_table: [llength $rows] pins in [file tail $pin_table]"
