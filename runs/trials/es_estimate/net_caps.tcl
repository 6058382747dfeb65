# ============================================================================
# net_caps.tcl  Trial es: wire and pin capacitance of every net
# ============================================================================
# Trial code, not part of the flow. Loads STAGE_IN as the flow does (func
# mode, SS). With MODE=grt it estimates parasitics from the global route; with
# MODE=spef it reads SPEF. It writes one line a net to OUT: name, signal type,
# wire capacitance and pin capacitance in fF at SS.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
set ::clock_tree_built 1
load_stage func ss
if {$::env(MODE) eq "grt"} {
    set_route_resources
    estimate_parasitics -global_routing
} elseif {$::env(MODE) eq "spef"} {
    read_spef $::env(SPEF)
} else {
    error "net_caps: MODE must be grt or spef"
}
set scene [sta::cmd_scene]
set out [open $::env(OUT) w]
foreach net [get_nets *] {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
        error "net_caps: $name not in the database"
    }
    puts $out [format "%s %s %.3f %.3f" $name [$db_net getSigType] \
        [expr {[$net wire_capacitance $scene max] * 1e15}] \
        [expr {[$net pin_capacitance $scene max] * 1e15}]]
}
close $out
