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

# ------------------------------------------------------------------ SRAM pin bands
# The band beside each SRAM's pin edge, band um wide and as tall as the
# SRAM, as {xlo ylo xhi yhi} in database units.
proc sram_pin_bands {band} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set width [expr {round($band * $units)}]
    set bands {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            set sum [expr {$sum + $x}]
            incr count
        }
        if {$count == 0} continue
        if {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0} {
            lappend bands [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax] right [$inst getName]]
        } else {
            lappend bands [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax] left [$inst getName]]
        }
    }
    return $bands
}

proc in_band {x y bands} {
    foreach band $bands {
        lassign $band xlo ylo xhi yhi
        if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} { return $band }
    }
    return ""
}

# Clock buffers above the leaves and clock gates are moved out of the SRAMs'
# pin bands, where the SRAM pins' nets take the horizontal tracks: in run
# r12 a capture-branch net from such a buffer took a global route of 316 um
# for 51 um of half-perimeter.
proc clear_pin_bands {band} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set bands [sram_pin_bands $band]
    set core [$block getCoreArea]
    set margin [expr {round(1.0 * $units)}]
    set moved 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match BUF* $master]} {
            set output [$inst findITerm Y]
        } else {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set above 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [[$iterm getInst] getMaster]
            if {![string match BUF* [$load getName]] && ![string match ICG* [$load getName]]} { set above 0; break }
        }
        if {!$above} continue
        lassign [$inst getLocation] x y
        set band [in_band $x $y $bands]
        if {$band eq ""} continue
        lassign $band xlo ylo xhi yhi side macro
        set w [[$inst getMaster] getWidth]
        set h [[$inst getMaster] getHeight]
        set candidates {}
        if {$side eq "right"} {
            lappend candidates [list [expr {$xhi + $margin}] $y]
        } else {
            lappend candidates [list [expr {$xlo - $margin - $w}] $y]
        }
        lappend candidates [list $x [expr {$ylo - $margin - $h}]] [list $x [expr {$yhi + $margin}]]
        set best ""
        set best_distance 1e18
        foreach candidate $candidates {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cx + $w > [$core xMax] || $cy < [$core yMin] || $cy + $h > [$core yMax]} continue
            if {[in_band $cx $cy $bands] ne ""} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "pin bands: [$inst getName] in the band of $macro has no place outside it"
            continue
        }
        $inst setLocation {*}$best
        $inst setPlacementStatus PLACED
        puts [format "pin bands: %s out of the band of %s, %.1f um" [$inst getName] $macro [expr {$best_distance / double($units)}]]
        incr moved
    }
    return $moved
}

proc count_in_pin_bands {band} {
    set block [ord::get_db_block]
    set bands [sram_pin_bands $band]
    set left {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && ![string match BUF* $master]} continue
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set above 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [[$iterm getInst] getMaster]
            if {![string match BUF* [$load getName]] && ![string match ICG* [$load getName]]} { set above 0; break }
        }
        if {!$above} continue
        lassign [$inst getLocation] x y
        if {[in_band $x $y $bands] ne ""} { lappend left [$inst getName] }
    }
    return $left
}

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
