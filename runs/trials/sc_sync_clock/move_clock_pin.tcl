# ============================================================================
# move_clock_pin.tcl  Trial sc: one register clocked from a higher tree level
# ============================================================================
# Trial code, not part of the flow. Loads a tree-stage database as the tree
# stage's first figure times it (func mode, SS and FF, the built tree with
# clock wires at the flow's M5 values, placement estimates), reports the
# slack, moves the clock pin of the transmit reset synchronizer's last stage
# from its leaf net to the net named by TARGET, and reports again: the
# setup and hold paths from that register, the worst setup endpoints and
# the start points of every endpoint within 40 ps of setup slack. Run with
# the flow's environment (FLOW_PLATFORM_TCL, FLOW_SCRIPTS, FLOW_SETTINGS,
# FLOW_LAYER_RC, FLOW_SDC_FUNC) and STAGE_IN set to the database.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/route_resources.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
set ::clock_tree_built 1
load_stage func {ss ff}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]
puts "before the move"
report_slacks

set inst [$block findInst {u_tx_reset.u_sync.stage\[2\]$_DFF_P_}]
if {$inst eq "NULL"} {
    error "move_clock_pin: the synchronizer's last stage is not in the database"
}
set target [$block findNet $::env(TARGET)]
if {$target eq "NULL"} {
    error "move_clock_pin: no net $::env(TARGET)"
}
set clock_pin [$inst findITerm CLK]
puts "from [[$clock_pin getNet] getName], arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] ps"
$clock_pin disconnect
$clock_pin connect $target
estimate_parasitics -placement
puts "to [$target getName], arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] ps"
puts "after the move"
report_slacks
report_checks -from [get_pins [$inst getName]/CLK] -path_delay max -format end -group_path_count 3
report_checks -from [get_pins [$inst getName]/CLK] -path_delay min -format end -group_path_count 3 -scenes ff
report_checks -path_delay max -format end -group_path_count 8

set starts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] > 40} break
    dict incr starts [get_full_name [get_property $path startpoint]]
}
foreach {start count} $starts {
    set clock [regsub {/[^/]+$} $start /CLK]
    puts [format "start %-50s endpoints %4d clock arrival %.1f ps" $start $count \
        [get_property [get_pins $clock] arrival_max_rise]]
}
