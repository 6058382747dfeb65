# ============================================================================
# hold_classes.tcl  Hold buffers counted by the endpoints they serve
# ============================================================================

# repair_timing -hold names each buffer it inserts hold<N>.
proc is_hold_buffer {inst} {
    return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# Start of a run of hold buffers: a port, a scan flop's QN, or other logic,
# traced back through the buffers ahead of the run
proc hold_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return port:[$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} { return flop }
        if {![string match BUF* $master]} { return logic }
        set net [[$inst findITerm A] getNet]
    }
    return logic
}

proc write_hold_classes {file} {
    global macro_masters
    set block [ord::get_db_block]
    set classes {sram scan port functional other}

    # ------------------------------------------------------------------ buffers and their runs
    set buffers {}
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {![is_hold_buffer $inst]} continue
        lappend buffers $inst
        dict incr masters [[$inst getMaster] getName]
    }

    # Each run starts at a hold buffer not driven by another one.
    set heads {}
    foreach buffer $buffers {
        set net [[$buffer findITerm A] getNet]
        set head 1
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} { set head 0 }
            }
        }
        if {$head} { lappend heads $buffer }
    }

    # ------------------------------------------------------------------ endpoints
    # An endpoint behind a run of several buffers counts once, and every
    # buffer of the run counts toward the classes of the endpoints it serves.
    # Other buffers and inverters after a hold buffer are passed through to
    # the pin they feed.
    set endpoints [dict create]
    set served    [dict create]
    foreach head $heads {
        set source [hold_source [[$head findITerm A] getNet]]
        set stack [list [list $head 1 [list [$head getName]] 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] buffer depth run passed
            set stack [lrange $stack 0 end-1]
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} continue
            set loads {}
            foreach bterm [$net getBTerms] {
                lappend loads [list port:[$bterm getName] port]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_hold_buffer $inst]} {
                    lappend stack [list $inst [expr {$depth + 1}] [concat $run [list [$inst getName]]] $passed]
                    continue
                }
                if {[regexp {^(BUF|INV)} $master] && $passed < 8} {
                    lappend stack [list $inst $depth $run [expr {$passed + 1}]]
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$master in $macro_masters} {
                    set class sram
                } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                    set class [expr {$source eq "flop" || [string match port:scan_in* $source] ? "scan" : "other"}]
                } elseif {[string match port:* $source]} {
                    set class port
                } else {
                    set class functional
                }
                lappend loads [list "[$inst getName]/$pin" $class]
            }
            foreach load $loads {
                lassign $load endpoint class
                if {![dict exists $endpoints $endpoint] || [lindex [dict get $endpoints $endpoint] 1] < $depth} {
                    dict set endpoints $endpoint [list $class $depth]
                }
                foreach name $run {
                    dict set served $name $class 1
                }
            }
        }
    }

    # ------------------------------------------------------------------ table
    # A buffer serving endpoints of several classes is counted on a row of
    # its own, named by those classes.
    foreach class $classes {
        dict set counts $class [list 0 0 0]
    }
    dict for {endpoint entry} $endpoints {
        lassign $entry class depth
        lassign [dict get $counts $class] count buffer_count chained
        dict set counts $class [list [incr count] $buffer_count [expr {$chained + ($depth > 1)}]]
    }
    set shared [dict create]
    set unserved 0
    foreach buffer $buffers {
        set name [$buffer getName]
        if {![dict exists $served $name]} {
            incr unserved
            continue
        }
        set kinds {}
        foreach class $classes {
            if {[dict exists $served $name $class]} { lappend kinds $class }
        }
        if {[llength $kinds] == 1} {
            lassign [dict get $counts $kinds] count buffer_count chained
            dict set counts $kinds [list $count [incr buffer_count] $chained]
        } else {
            dict incr shared [join $kinds +]
        }
    }

    set lines [list [format "%-20s %9s %9s %9s" class endpoints buffers chained]]
    set totals {0 0 0}
    dict for {class entry} $counts {
        lassign $entry count buffer_count chained
        lappend lines [format "%-20s %9d %9d %9d" $class $count $buffer_count $chained]
        set totals [lmap total $totals value $entry {expr {$total + $value}}]
    }
    foreach kinds [lsort [dict keys $shared]] {
        lappend lines [format "%-20s %9s %9d %9s" $kinds - [dict get $shared $kinds] -]
        lset totals 1 [expr {[lindex $totals 1] + [dict get $shared $kinds]}]
    }
    lappend lines [format "%-20s %9d %9d %9d" total {*}$totals]
    set report [open $file w]
    puts $report [join $lines \n]
    close $report

    puts "hold classes: [llength $buffers] hold buffers in [llength $heads] runs, $unserved without a load"
    dict for {master count} $masters {
        puts [format "hold classes: %-22s %6d" $master $count]
    }
    foreach line $lines {
        puts "hold classes: $line"
    }
    if {$unserved} {
        error "hold classes: $unserved hold buffers drive no endpoint"
    }
}
