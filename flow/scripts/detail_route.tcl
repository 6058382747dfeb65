# ============================================================================
# detail_route.tcl  Detailed routing, antenna check and fill
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_stage

# ------------------------------------------------------------------ routing
detailed_route \
    -output_drc [stage_report 5_2_route_drc.rpt] \
    -verbose    1

# The routing alone takes most of an hour, so it is kept before the steps
# that follow.
write_db [file rootname $::env(STAGE_OUT)]_unfilled.odb

# ------------------------------------------------------------------ antennas
# The kit's technology LEF holds no antenna rules, so this check finds
# nothing to repair. It stays in the flow to show that.
check_antennas -report_file [stage_report 5_2_antennas.rpt]

# ------------------------------------------------------------------ fill
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage
