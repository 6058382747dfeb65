# ============================================================================
# dcalc_net.tcl  Trial rt: a driver's delay calculation on a SPEF
# ============================================================================
# Trial code, not part of the flow. Loads STAGE_IN as the flow does (func
# mode, SS), reads SPEF, and reports the delay calculation of the arc
# FROM to TO (the driver's pi model and effective load) and the net NET.

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage func ss
read_spef $::env(SPEF)
report_dcalc -from $::env(FROM) -to $::env(TO) -digits 3
report_net -digits 3 $::env(NET)
