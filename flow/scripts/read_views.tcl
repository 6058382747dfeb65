# ============================================================================
# read_views.tcl  Reads one hand-off view back into its tool
# ============================================================================

# Runs in openroad for LEF and netlists and in sta for Liberty, SPEF and SDC.
# The view is read between the begin and end lines, where views_read_back.py
# allows no warning, and each check prints PASS or FAIL.

source $::env(FLOW_PLATFORM_TCL)

set check $::env(VIEWS_CHECK)
set view  $::env(VIEWS_FILE)

proc fail {message} {
    puts "read_views $::check: FAIL ($message)"
    exit 1
}

proc pass {message} {
    puts "read_views $::check: PASS ($message)"
}

proc begin_view {} {
    if {![file exists $::view]} {
        fail "$::view does not exist"
    }
    puts "read_views: $::check begin"
}

proc end_view {} {
    puts "read_views: $::check end"
}

# {name direction edge layer x y} for each signal pin of the pin table
proc pin_rows {} {
    set rows {}
    set handle [open $::env(VIEWS_PINS)]
    gets $handle header
    while {[gets $handle line] >= 0} {
        set row [split $line ,]
        if {[llength $row] != 6} {
            fail "unreadable pin table line '$line'"
        }
        lappend rows $row
    }
    close $handle
    if {![llength $rows]} {
        fail "the pin table is empty"
    }
    return $rows
}

proc fact {key} {
    set handle [open $::env(VIEWS_FACTS)]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $key} {
            return [lrange $line 1 end]
        }
    }
    fail "no $key in $::env(VIEWS_FACTS)"
}

proc loaded {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [sta::net_load_pins $net] {
        if {$other ne $pin} {
            return 1
        }
    }
    return 0
}

proc read_netlist {} {
    read_verilog $::env(VIEWS_NETLIST)
    link_design txdsp
}

proc read_corner {corner} {
    global view_libraries
    source $::env(VIEWS_LIBRARIES)
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } else {
        suppress_msg 1212
    }
    foreach lib $view_libraries($corner) {
        read_liberty $lib
    }
}

# ------------------------------------------------------------------ LEF
proc check_lef {view} {
    global tech_lef signal_top_layer
    read_lef -tech $tech_lef
    begin_view
    read_lef -library $view
    end_view

    set master [[ord::get_db] findMaster txdsp]
    if {$master eq "NULL"} {
        fail "no macro txdsp"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [fact die_um] width height
    if {abs([$master getWidth] / double($dbu) - $width) > 0.001
            || abs([$master getHeight] / double($dbu) - $height) > 0.001} {
        fail "size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}], die $width x $height"
    }

    # signal pins against the pin table
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal }
    }
    set rows [pin_rows]
    if {$signal != [llength $rows]} {
        fail "$signal signal pins, [llength $rows] in the pin table"
    }
    foreach row $rows {
        lassign $row name direction edge layer x y
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail "no pin $name"
        }
        set found 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[[$box getTechLayer] getName] eq $layer
                        && abs($center_x - $x) < 0.0015 && abs($center_y - $y) < 0.0015} {
                    set found 1
                }
            }
        }
        if {!$found} {
            fail "pin $name is not on $layer at ($x, $y)"
        }
    }

    # supply pins on the grid's pin layer
    set supply_layers [fact supply_layers]
    foreach type {POWER GROUND} {
        set layers {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne $type} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        if {![llength $layers] || [lsort -unique $layers] ne [lsort $supply_layers]} {
            fail "[string tolower $type] pin shapes on {[lsort -unique $layers]}, $supply_layers expected"
        }
    }

    # obstructions over the core on every signal layer, none on the supply pins' layer
    lassign [fact core_um] core_x0 core_y0 core_x1 core_y1
    set top_level [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]
    set covered {}
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        lappend obstructed [$layer getName]
        if {[$box xMin] / double($dbu) <= $core_x0 + 0.001 && [$box yMin] / double($dbu) <= $core_y0 + 0.001
                && [$box xMax] / double($dbu) >= $core_x1 - 0.001 && [$box yMax] / double($dbu) >= $core_y1 - 0.001} {
            lappend covered [$layer getName]
        }
    }
    for {set level 1} {$level <= $top_level} {incr level} {
        set layer_name [[[ord::get_db_tech] findRoutingLayer $level] getName]
        if {$layer_name ni $covered} {
            fail "no obstruction over the core on $layer_name"
        }
    }
    foreach layer $supply_layers {
        if {$layer in $obstructed} {
            fail "an obstruction on $layer, the supply pins' layer"
        }
    }
    pass "[llength $rows] signal pins as in the pin table, supply pins on $supply_layers, M1 to $signal_top_layer obstructed"
}

# ------------------------------------------------------------------ netlist
proc check_netlist {view} {
    global tech_lef cell_lefs macro_lefs
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }

    # The logical netlist is linked against the Liberty too, and each of its
    # cells must have a view there. The physical netlist is linked against
    # the LEF alone, since the SRAMs' Liberty has no supply pins. The
    # linker's warning on a master without Liberty is held back, because
    # fillers and taps never have one.
    set logic [expr {$::env(VIEWS_CELLS) eq "logic"}]
    if {$logic} {
        read_corner SS
    }
    suppress_message ORD 2011
    begin_view
    read_verilog $view
    link_design txdsp
    end_view

    set block [ord::get_db_block]
    set physical_only [fact physical_only]
    if {$logic} {
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[sta::find_liberty_cell $master] eq "NULL"} {
                fail "[$inst getName] is a $master, which has no Liberty"
            }
        }
    }
    set cells [llength [$block getInsts]]
    set expected [fact cells_$::env(VIEWS_CELLS)]
    if {$cells != $expected} {
        fail "$cells cells, the final database holds $expected"
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }
    set table {}
    foreach row [pin_rows] {
        lappend table [lindex $row 0]
    }
    if {!$logic} {
        lappend table {*}[fact supply_ports]
    }
    if {[lsort $ports] ne [lsort $table]} {
        fail "[llength $ports] ports, [llength $table] expected from the pin table"
    }
    set kept 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical_only} { incr kept }
    }
    if {$logic != ($kept == 0)} {
        fail "$kept physical-only cells in the $::env(VIEWS_CELLS) netlist"
    }
    pass "$cells cells ($kept physical-only), [llength $ports] ports, linked"
}

# ------------------------------------------------------------------ Liberty
proc check_liberty {view} {
    begin_view
    read_liberty $view
    end_view

    set cells [get_lib_cells -quiet */txdsp]
    if {[llength $cells] != 1} {
        fail "[llength $cells] cells named txdsp"
    }
    set cell [lindex $cells 0]
    foreach row [pin_rows] {
        lassign $row name direction
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL"} {
            fail "no pin $name"
        }
        if {[sta::liberty_port_direction $port] ne $direction} {
            fail "$name is [sta::liberty_port_direction $port], $direction in the layout"
        }
    }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} {
            fail "no $role arc"
        }
    }
    pass "[llength [pin_rows]] pins, arcs [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
}

# ------------------------------------------------------------------ SPEF
proc check_spef {view} {
    read_corner $::env(VIEWS_CORNER)
    read_netlist
    begin_view
    set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} [exec head -n 40 $view]] 1]
    if {$divider eq ""} {
        fail "no *DIVIDER in the header"
    }
    sta::set_path_divider $divider
    read_spef $view
    sta::set_path_divider /
    end_view

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> bare]
            || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fail "cannot read report_parasitic_annotation"
    }

    # A driver whose net reaches no load has no wire to extract.
    set unloaded 0
    set missing {}
    set listed 0
    foreach line [split $report \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set listed [expr {$partly eq "" ? "bare" : "partial"}]
            continue
        }
        set name [string map {\\ {}} [string trim $line]]
        if {$listed eq "0" || $name eq ""} continue
        set pin [sta::find_pin $name]
        if {$listed eq "bare" && $pin ne "NULL" && ![loaded $pin]} {
            incr unloaded
            continue
        }
        lappend missing $name
    }
    if {[llength $missing]} {
        foreach name [lrange $missing 0 9] { puts "read_views: unannotated $name" }
        fail "[llength $missing] loaded nets unannotated or partly annotated ($bare and $partial listed)"
    }
    pass "every loaded net annotated at $::env(VIEWS_CORNER), $unloaded drivers without a load"
}

# ------------------------------------------------------------------ SDC
proc check_sdc {view} {
    read_corner $::env(VIEWS_CORNER)
    read_netlist
    begin_view
    read_sdc $view
    end_view

    set names {}
    foreach clock [all_clocks] {
        lappend names [get_name $clock]
        if {![$clock is_propagated]} {
            fail "[get_name $clock] is not propagated"
        }
    }
    foreach name {tx_clk link_clk} {
        if {$name ni $names} {
            fail "no clock $name"
        }
    }
    pass "clocks [join [lsort $names] {, }] propagated"
}

if {[info commands check_$check] eq ""} {
    fail "unknown check $check"
}
check_$check $view
