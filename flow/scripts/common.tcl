# ============================================================================
# common.tcl  Database, library and constraint loading for each stage
# ============================================================================

source $::env(FLOW_PLATFORM_TCL)
foreach settings $::env(FLOW_SETTINGS) {
    source $settings
}

# Hold repair reads the FF corner beside SS, each library under its corner.
proc load_stage {{mode func} {corners ss}} {
    global libs_ss libs_ff dont_use slvt_pattern set_rc platform_dir
    read_db $::env(STAGE_IN)
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set libs_$corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $libs_ss {
            read_liberty $lib
        }
    }
    read_sdc $::env(FLOW_SDC_[string toupper $mode])
    source $set_rc
    source $::env(FLOW_LAYER_RC)
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_layers
    }
    foreach pattern $dont_use {
        set_dont_use [get_lib_cells $pattern]
    }
    set_dont_use [get_lib_cells $slvt_pattern]
}

# Before the tree, the clock gates' own clock pins are timed this much ahead
# of the registers, as the built tree clocks them. An ideal latency on a pin
# also reaches every pin behind it, so the gated registers are set back to
# zero.
proc model_clock_gates {} {
    global clock_gate_early
    set gates [get_cells -quiet *u_icg]
    if {[llength $gates] == 0} {
        error "model_clock_gates: no clock gate found"
    }
    set_clock_latency [expr {-$clock_gate_early}] [get_pins -of_objects $gates -filter "name==CLK"]
    set gated {}
    foreach net [get_nets -of_objects [get_pins -of_objects $gates -filter "name==GCLK"]] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            lappend gated $pin
        }
    }
    set_clock_latency 0 $gated
}

proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {} {
    write_db $::env(STAGE_OUT)
}

proc stage_report {name} {
    file mkdir $::env(STAGE_REPORTS)
    return [file join $::env(STAGE_REPORTS) $name]
}

# Worst setup slack at SS for the margin table, one line per step
# (the record of the stage named, by default the stage that this session writes).
proc record_slack {step {name ""}} {
    if {$name eq ""} {
        set name [file rootname [file tail $::env(STAGE_OUT)]]
    }
    set mode [expr {[info exists ::slack_record_open] ? "a" : "w"}]
    set ::slack_record_open 1
    set record [open [stage_report ${name}_slack.txt] $mode]
    puts $record [format "%-8s %.1f" $step [sta::worst_slack -max]]
    close $record
}

# Worst setup endpoints, for the record of each run and the slack correlation
proc write_endpoints {file count} {
    set report [open $file w]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        puts $report [format "%-80s %9.1f" [get_full_name $pin] [get_property $path slack]]
    }
    close $report
}

proc macros_by_query {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc slvt_share {} {
    global slvt_pattern
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr total
        if {[string match $slvt_pattern [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}
