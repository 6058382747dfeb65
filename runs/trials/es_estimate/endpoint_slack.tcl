# ============================================================================
# endpoint_slack.tcl  Trial es: setup slack of listed endpoints on a SPEF
# ============================================================================
# Trial code, not part of the flow. Loads STAGE_IN as the flow does (func
# mode, SS), reads SPEF (or, with ESTIMATE=placement or global_routing,
# estimates parasitics so instead), and writes the setup slack of each endpoint in EPS
# (the flow's list of the 200 worst endpoints after the global route's last
# repair) to OUT. An endpoint that cannot be found or timed stops the script.

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage func ss
if {[info exists ::env(ESTIMATE)]} {
    source $::env(FLOW_SCRIPTS)/route_resources.tcl
    set_route_resources
    estimate_parasitics -$::env(ESTIMATE)
} else {
    read_spef $::env(SPEF)
}
set out [open $::env(OUT) w]
set input [open $::env(EPS)]
while {[gets $input line] >= 0} {
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        error "endpoint_slack: $name not found"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "endpoint_slack: $name not timed"
    }
    puts $out [format "%s %.1f" $name $slack]
}
close $input
close $out
