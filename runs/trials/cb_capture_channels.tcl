# ============================================================================
# cb_capture_channels.tcl  Trials cb and cb2 of the run r16 record
# ============================================================================
# Trial code, not part of the flow, as it ran in a scratch copy of the flow
# at commit 21d6bb7 (figures in runs/r16_port_hold.rst, section 6).
#
# Trial cb: the first part was inserted in flow/scripts/guides.tcl just
# before its save_stage, after the taps, so that no row is cut at the
# blockages. It uses the globals of the floorplan settings (capture_pattern,
# macro_halo) and the guides script's $block.
#
# Trial cb2: trial cb, and the second part inserted in flow/scripts/cts.tcl
# after clear_pin_bands and its detailed_placement, before
# count_in_pin_bands. It uses cts.tcl's net_driver.
#

# ---------------------------------------------------------------- trial cb
# Trial: after the taps, so that no row is cut at the blockages.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set capture {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $capture_pattern [$inst getName]]} { lappend capture $inst }
}
# Trial: each capture column's pin channel keeps a strip beside the SRAM's
# pins for the capture logic; the rest of the gap to the next column is
# blocked, so that FFE cells, whose nets go east, do not fill it.
set pin_strip 5.0
set columns [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $capture]
for {set i 0} {$i < [llength $columns] - 1} {incr i} {
    set west [[lindex $columns $i] getBBox]
    set east [[lindex $columns [expr {$i + 1}]] getBBox]
    set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
    set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
    set x0 [expr {[$west xMax] + $halo_x + round($pin_strip * $dbu)}]
    # The end caps at the row ends beside the next SRAM stay outside.
    set x1 [expr {[$east xMin] - $halo_x - round(1.0 * $dbu)}]
    set y0 [expr {max([$west yMin], [$east yMin]) - $halo_y}]
    if {$x1 > $x0} {
        odb::dbBlockage_create $block $x0 $y0 $x1 [$core yMax]
        puts [format "floorplan: channel blockage %.2f %.2f %.2f %.2f" [expr {$x0/double($dbu)}] [expr {$y0/double($dbu)}] [expr {$x1/double($dbu)}] [expr {[$core yMax]/double($dbu)}]]
    }
}


# ---------------------------------------------------------------- trial cb2
# Trial cb2: the leaf buffers inside a capture channel (between two capture
# columns, north of their south ends) are fed, branch by branch, from one
# buffer at the channel's south mouth, so that the net above them comes up
# the channel instead of across an SRAM.
proc feed_capture_channels {pattern} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend columns $inst }
    }
    set columns [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $columns]
    set made 0
    for {set i 0} {$i < [llength $columns] - 1} {incr i} {
        set west [[lindex $columns $i] getBBox]
        set east [[lindex $columns [expr {$i + 1}]] getBBox]
        set x0 [$west xMax]
        set x1 [$east xMin]
        set y0 [expr {max([$west yMin], [$east yMin])}]
        set parents [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver ""
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[[$iterm getMTerm] getName] eq "CLK"} { incr registers }
            }
            if {$driver eq "" || $registers == 0} continue
            set buffer [$driver getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} continue
            lassign [$driver getAvgXY] ok x y
            if {$x <= $x0 || $x >= $x1 || $y <= $y0} continue
            set parent [[$buffer findITerm A] getNet]
            if {$parent eq "NULL"} continue
            dict lappend parents [$parent getName] $buffer
        }
        dict for {parent_name buffers} $parents {
            set parent [$block findNet $parent_name]
            set source [[net_driver $parent] getInst]
            while {[$block findInst clkbuf_mouth_$made] ne "NULL"} { incr made }
            set name clkbuf_mouth_$made
            set mouth [odb::dbInst_create $block [$source getMaster] $name]
            set mouth_net [odb::dbNet_create $block ${name}_net]
            $mouth_net setSigType CLOCK
            [$mouth findITerm A] connect $parent
            [$mouth findITerm Y] connect $mouth_net
            foreach buffer $buffers {
                set input [$buffer findITerm A]
                $input disconnect
                $input connect $mouth_net
            }
            $mouth setLocation [expr {($x0 + $x1) / 2}] [expr {$y0 - round(2.0 * $units)}]
            $mouth setPlacementStatus PLACED
            puts "channel feed: $name at the mouth of channel $i feeds [llength $buffers] leaf buffers of $parent_name"
            incr made
        }
    }
    return $made
}
puts "channel feed: [feed_capture_channels $capture_pattern] buffers"
detailed_placement
