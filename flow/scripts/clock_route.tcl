# ============================================================================
# clock_route.tcl  Clock nets routed in detail before any signal net
# ============================================================================
#
# The tree stage balances the clock on a global route of the whole design,
# and every later route moved the clock nets again: in run r21 a net above
# five offsets-store leaves went round capture SRAM 2 from the branch
# balance's route on, and tx_clk spread 132.0 ps at sign-off against 129.3
# ps on the global route. This stage routes the clock nets alone, globally
# and then in detail, before any signal net has a route, so that they take
# their shortest paths, and the later stages route the signal nets round
# their wires (the global router leaves a net with wires as it is, and the
# detailed router routes only the nets without wires, as the ECO's route
# does).
#
# PART=route   routes the clock nets alone, globally and in detail, and
#              writes STAGE_OUT.
# PART=balance reads CLOCK_SPEF, an extraction of STAGE_IN's clock wires,
#              and balances the clock on it: each tx_clk leaf more than
#              $clock_route_band ps before the mean of its branch gets a
#              delay buffer ahead of its driver, each register outside the
#              leaves as many ahead of its clock pin as its lead rounds
#              to, and each branch whose
#              mean, counting those buffers at $clock_route_buffer_delay ps,
#              lies before the latest branch's by more than half that
#              delay gets as many buffers ahead of its clock gate (or the
#              free tree's root) as the delay rounds to. Only the new
#              buffers are legalized, and the nets that they touch are
#              routed again, globally and in detail, alone.
#
# The extraction sees no signal wire beside a clock wire, so its arrivals
# are earlier than the sign-off extraction's (run r21's balanced tree: mean
# 407.1 ps against 461.5 ps at sign-off); the balance evens buffer delay,
# which the signal wires do not change, against the clock wires' own
# delay.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1

set stage [file rootname [file tail $::env(STAGE_OUT)]]

# Registers of one clock port whose clock net also drives clock buffers,
# so that they are no leaf's: the tree builder hangs a register there now
# and then (u_capture.stage1_code[369] on a second-level net in run r27,
# 47 ps before its branch's mean). Each entry: clock pin, branch, arrival.
proc stray_registers {port leaves} {
    set strays {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        lassign [clock_branch $inst] root gate
        if {$root ne $port} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        lappend strays [list $iterm $gate $arrival]
    }
    return $strays
}

proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}

# Routes the given nets alone, globally and then in detail. The global
# router keeps every wire already in the database as a blockage; the guides
# of every other net without wires are cleared (the tree stage leaves those
# of its last global route), so that the detailed router routes only these.
# The clock nets routed earlier keep their guides, from which the global-
# route stage's estimate takes their routes.
proc route_alone {nets drc_report} {
    set block [ord::get_db_block]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        grt::add_net_to_route $net
    }
    global_route -congestion_iterations 50
    set chosen [dict create]
    foreach net $nets {
        dict set chosen [$net getName] 1
    }
    set cleared 0
    foreach net [$block getNets] {
        if {[dict exists $chosen [$net getName]] || [$net getWire] ne "NULL"} continue
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
            incr cleared
        }
    }
    puts "clock route: [llength $nets] nets routed globally, $cleared guides of other nets cleared"
    set start [clock seconds]
    detailed_route -output_drc $drc_report -verbose 1
    set missing {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            lappend missing [$net getName]
        }
    }
    if {[llength $missing]} {
        error "clock route: nets left without wires: $missing"
    }
    puts "clock route: detailed route of [llength $nets] nets in [expr {[clock seconds] - $start}] s"
}

switch $::env(PART) {
    route {
        load_stage func ss
        set block [ord::get_db_block]
        set_route_resources
        route_alone [clock_nets] [stage_report ${stage}_drc.rpt]
        save_stage
    }
    balance {
        # The extraction is read before the SDC, as the ECO reads it
        # (flow/scripts/eco_edit.tcl).
        rename ::read_sdc ::clock_route_read_sdc
        proc ::read_sdc {args} {
            read_spef $::env(CLOCK_SPEF)
            clock_route_read_sdc {*}$args
        }
        load_stage func ss
        rename ::read_sdc {}
        rename ::clock_route_read_sdc ::read_sdc
        set block [ord::get_db_block]
        set_route_resources
        set units [$block getDbUnitsPerMicron]
        set round $::env(ROUND)
        set delay $clock_route_buffer_delay

        # Leaves
        set leaves [leaf_arrivals tx_clk]
        set targets [branch_targets $leaves]
        report_leaf_spread tx_clk $leaves $targets "on the clock wires"
        set loads {}
        set arrivals [dict create]
        dict for {name entry} $leaves {
            lassign $entry branch values
            set m [mean $values]
            set added 0
            if {[dict get $targets $branch] - $m > $clock_route_band} {
                set input [[leaf_driver $name] findITerm A]
                lappend loads [list $input "leaf $name, [format %.1f [expr {[dict get $targets $branch] - $m}]] ps early"]
                set added $delay
            }
            dict lappend arrivals $branch {*}[lmap value $values {expr {$value + $added}}]
        }

        # Stray registers, each with as many buffers ahead of its clock pin
        # as its lead on its branch rounds to
        foreach entry [stray_registers tx_clk $leaves] {
            lassign $entry iterm branch arrival
            set name [[$iterm getInst] getName]
            if {![dict exists $targets $branch]} {
                error "clock route: register $name in branch '$branch', which has no leaf"
            }
            set lead [expr {[dict get $targets $branch] - $arrival}]
            puts [format "clock route: register %s off the leaves, %.1f ps early" $name $lead]
            set count [expr {$lead > $clock_route_band ? max(1, int(round($lead / $delay))) : 0}]
            for {set k 0} {$k < $count} {incr k} {
                lappend loads [list $iterm [format "register %s, %.1f ps early" $name $lead]]
            }
            dict lappend arrivals $branch [expr {$arrival + $count * $delay}]
        }

        # Branches, counting the leaves' buffers
        set means [dict create]
        dict for {branch values} $arrivals {
            dict set means $branch [mean $values]
        }
        set target [tcl::mathfunc::max {*}[dict values $means]]
        dict for {branch m} $means {
            puts [format "clock route: branch %-36s mean %.1f ps" [expr {$branch eq "" ? "free tree" : $branch}] $m]
            set count [expr {int(round(($target - $m) / $delay))}]
            if {$count < 1} continue
            if {$branch eq ""} {
                set load ""
                foreach iterm [[$block findNet tx_clk_regs] getITerms] {
                    if {[$iterm isInputSignal]} { set load $iterm }
                }
            } else {
                set load [[$block findInst $branch] findITerm CLK]
            }
            for {set k 0} {$k < $count} {incr k} {
                lappend loads [list $load [format "branch %s, %.1f ps early" \
                    [expr {$branch eq "" ? "free tree" : $branch}] [expr {$target - $m}]]]
            }
        }
        puts [format "clock route: round %d, target %.1f ps, %d delay buffers" $round $target [llength $loads]]

        # Insertion: a load named twice gets a chain. The cells already
        # placed stay where they are, and only the new buffers are legalized.
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        set index 0
        foreach entry $loads {
            lassign $entry load reason
            set net [$load getNet]
            set load_pin ""
            foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                if {[sta::sta_to_db_pin $pin] eq $load} { set load_pin $pin }
            }
            lassign [$load getAvgXY] ok x y
            insert_buffer -buffer_cell $balance_buffer -load_pins $load_pin \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name clock_route_${round}_${index}_ -net_name clknet_clock_route_${round}_${index}_
            puts "clock route: round $round, one $balance_buffer, $reason"
            incr index
        }
        # Only the cells locked here are released: in run r24 every locked
        # cell was, the tap cells among them (locked since the floorplan),
        # and the global-route stage's legalization then moved taps, which
        # left 13 cells more than 30 um from a tap at sign-off.
        set added {}
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            } else {
                lappend added $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set nets [dict create]
        foreach inst $added {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    $net setSigType CLOCK
                    dict set nets [$net getName] $net
                }
            }
        }
        if {[dict size $nets]} {
            route_alone [dict values $nets] [stage_report ${stage}_drc.rpt]
        }
        global_connect
        check_placement -verbose
        save_stage
    }
    default {
        error "clock_route: PART is route or balance"
    }
}
