# ============================================================================
# pb_clock_pin_bands.tcl  Trials pb and pb2 of the release record
# ============================================================================
# Trial code, not part of the flow. Both trials sourced these procedures
# from a scratch copy of flow/scripts/clock_balance.tcl and called them in a
# scratch copy of flow/scripts/cts.tcl, right after split_wide_leaves and
# its detailed_placement:
#
#     # trial pb
#     puts "pin bands: [clear_pin_bands 16] moved"
#     detailed_placement
#     puts "pin bands: left after legalization: [count_in_pin_bands 16]"
#     # trial pb2, in addition
#     puts "cross: [split_across_srams] copies"
#     detailed_placement
#
# The rest of the tree stage and the global-route stage were the flow's
# own (flow commit 85e67e2), on run r12's placement. Their figures are in
# runs/r13_release.rst, section 8.
#
# Trial pb's procedures (sram_pin_bands, in_band, clear_pin_bands and
# count_in_pin_bands) joined the flow at commit 11bbc77 and are now in
# flow/scripts/clock_balance.tcl, where clear_pin_bands also skips a
# candidate place that overlaps an SRAM. This file held its own copy of
# them, as the trials ran them, until that commit (see its history at
# commit 335bd3a); what stays here is trial pb2's own procedure.

# ------------------------------------------------------------------ nets across SRAMs
# A clock net above the leaves whose driver lies east (west) of an SRAM and
# some of whose loads lie west (east) of it, within its height, has to
# cross the SRAM on M5 to M7, where the pin nets of the SRAMs further west
# take the horizontal tracks: in trial pb the global route took such nets
# 80 ps late. Those loads get a copy of the driver at the same level, placed
# in the channel below the SRAM under their mean x, so that the copy's input
# net runs under the SRAM and its output net runs up the channel.
proc split_across_srams {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set margin [expr {round(1.0 * $units)}]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set queue {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
    }
    set copies 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        set loads {}
        set above 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} { set above 0; break }
            lappend loads $iterm
        }
        if {!$above || $driver eq "" || [llength $loads] < 1} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL"} continue
        lassign [$driver getAvgXY] ok dx dy
        foreach macro $macros {
            set box [$macro getBBox]
            set far {}
            foreach load $loads {
                lassign [$load getAvgXY] ok x y
                if {$y <= [$box yMin] || $y >= [$box yMax]} continue
                if {($dx >= [$box xMax] && $x <= [$box xMin]) || ($dx <= [$box xMin] && $x >= [$box xMax])} {
                    lappend far $load
                }
            }
            if {[llength $far] == 0} continue
            set h [[$buffer getMaster] getHeight]
            set cx [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex [$load getAvgXY] 1}]] / double([llength $far]))}]
            if {[$box yMin] - $margin - $h >= [$core yMin]} {
                set cy [expr {[$box yMin] - $margin - $h}]
            } else {
                set cy [expr {[$box yMax] + $margin}]
            }
            set index 0
            while {[$block findInst clkbuf_cross_$index] ne "NULL"} { incr index }
            set name clkbuf_cross_$index
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $copy_net
            foreach load $far {
                $load disconnect
                $load connect $copy_net
            }
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
            puts [format "cross: %s, %d loads across %s from %s, copy at (%.1f, %.1f)" [$net getName] [llength $far] \
                [$macro getName] [$buffer getName] [expr {$cx / double($units)}] [expr {$cy / double($units)}]]
            incr copies
            lappend queue $net $copy_net
            break
        }
    }
    return $copies
}
