# ============================================================================
# clock_slew.tcl  Leaf buffers sized up where register clock pins are slow
# ============================================================================

# The ECO's design repair leaves clock nets alone, so a leaf whose register
# clock pins exceed the clock-pin slew limit keeps its slew to sign-off.
# Each such leaf's buffer is replaced by the next size in the list, and
# again while its pins stay over the limit and a larger size is listed. The
# slews are read in the session's corners (SS is the slowest loaded), and
# the limit is given at SS. Returns the names of the buffers sized up.
proc size_slow_leaves {limit sizes} {
    set sized {}
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        set more [size_slow_leaves_once $limit $sizes]
        if {[llength $more] == 0} break
        set sized [lsort -unique [concat $sized $more]]
    }
    return $sized
}

proc size_slow_leaves_once {limit sizes} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set sized {}
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            puts "eco: clock pins behind $name ($master) exceed $limit ps, and no larger size is listed"
            continue
        }
        set larger [lindex $sizes [expr {$index + 1}]]
        replace_cell $name $larger
        puts "eco: $name from $master to $larger for its clock-pin slew"
        lappend sized $name
    }
    return $sized
}

# Register clock pins over the limit, for the ECO's decision to repair
proc slow_clock_pins {limit} {
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} { incr count }
    }
    return $count
}

# Design repair leaves clock nets alone too. In run r12 one net above the
# capture branch's leaves (clknet_2_3_0_u_capture.pipeline_clk, 235 um
# across) brought two leaf-buffer inputs to 326 ps at SS on the routed
# extraction, over the Liberty limit of 320 ps. Each clock net whose input
# pins exceed the limit gets a buffer at the centroid of those pins, which
# then drives them. Returns the names of the buffers inserted.
#
# With pins set to registers, only register clock pins count, against the
# clock-pin slew limit. In run r14 two registers of the offsets store
# (offsets[191] and [260]) sat on a leaf west of capture SRAM 2 whose
# other 23 registers and buffer lay east of it; sizing the leaf's buffer
# up to the largest listed size left them at 88.5 ps at TT against 60 ps.
proc split_slow_clock_nets {limit buffer {pins all}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set inserted {}
    set registers [dict create]
    if {$pins eq "registers"} {
        foreach pin [all_registers -clock_pins] {
            dict set registers [get_full_name $pin] 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set slow {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || $pin eq ""} {
                error "eco: clock pin [$iterm getName] is not in the timing graph"
            }
            if {$pins eq "registers" && ![dict exists $registers [get_full_name $pin]]} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $limit} continue
            lappend slow $pin
            lassign [$iterm getAvgXY] ok x y
            lappend xs [expr {$x / $units}]
            lappend ys [expr {$y / $units}]
        }
        if {[llength $slow] == 0} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        # insert_buffer appends a number to the names that it is given.
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -load_pins $slow \
            -location [list $x $y] -buffer_name eco_clkbuf -net_name eco_clknet]]
        if {$inst eq "NULL" || $inst eq ""} {
            error "eco: no buffer inserted on [$net getName]"
        }
        [[$inst findITerm Y] getNet] setSigType CLOCK
        puts [format "eco: %s at (%.1f, %.1f) drives %d pins of %s over %s ps" [$inst getName] $x $y \
            [llength $slow] [$net getName] $limit]
        lappend inserted [$inst getName]
    }
    return $inserted
}
