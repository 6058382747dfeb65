# ============================================================================
# clock_vt.tcl  Late clock branches moved to faster clock buffers
# ============================================================================

# Buffers of a clock gate's branch by depth below the gate, as lists of
# instances
proc branch_levels {gate} {
    set levels {}
    set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set level {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend level $inst
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        if {[llength $level] > 0} { lappend levels $level }
        set nets $next
    }
    return $levels
}

proc register_spread {port} {
    set values {}
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[lindex [clock_branch $inst] 0] ne $port} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} { lappend values $arrival }
    }
    set total [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]]
}

# A gated branch whose registers' mean arrival lies more than band ps after
# the mean of every register on the port gets its buffers swapped to the
# SLVT twin, one level at a time from the gate down, until its mean is
# within the band. The twins share the cells' footprint and pins, so no
# wire changes.
proc speed_late_branches {port band} {
    lassign [register_spread $port] early late mean
    puts [format "clock vt: %s registers %.1f to %.1f ps, mean %.1f, spread %.1f" $port $early $late $mean [expr {$late - $early}]]
    set swapped 0
    dict for {gate branch_mean} [branch_arrivals $port] {
        if {$gate eq "" || $branch_mean <= $mean + $band} continue
        set start $branch_mean
        foreach level [branch_levels $gate] {
            foreach inst $level {
                set master [[$inst getMaster] getName]
                if {![string match *_ASAP7_75t_L $master]} continue
                set twin [regsub {_L$} $master _SL]
                replace_cell [$inst getName] [lindex [get_lib_cells */$twin] 0]
                incr swapped
            }
            set branch_mean [dict get [branch_arrivals $port] $gate]
            if {$branch_mean <= $mean + $band} break
        }
        puts [format "clock vt: branch %s mean %.1f to %.1f ps" $gate $start $branch_mean]
    }
    lassign [register_spread $port] early late mean
    puts [format "clock vt: %s registers %.1f to %.1f ps, mean %.1f, spread %.1f, %d buffers swapped" $port $early $late $mean [expr {$late - $early}] $swapped]
    return $swapped
}

# A leaf whose latest register arrives more than limit ps after the mean of
# every register on the port gets the SLVT twin of its driver.
proc speed_late_leaves {port limit} {
    lassign [register_spread $port] early late mean
    set latest [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[lindex [clock_branch $inst] 0] ne $port} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set name [$driver getName]
        if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
            dict set latest $name $arrival
        }
    }
    set swapped 0
    dict for {name arrival} $latest {
        if {$arrival <= $mean + $limit} continue
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {![string match BUF*_ASAP7_75t_L $master]} continue
        replace_cell $name [lindex [get_lib_cells */[regsub {_L$} $master _SL]] 0]
        puts [format "clock vt: leaf %s latest %.1f ps" $name $arrival]
        incr swapped
    }
    lassign [register_spread $port] early late mean
    puts [format "clock vt: %s registers %.1f to %.1f ps, mean %.1f, spread %.1f, %d leaf drivers swapped" $port $early $late $mean [expr {$late - $early}] $swapped]
    return $swapped
}
