# ============================================================================
# extract_routed.tcl  DEF and extracted SPEF of a routed database
# ============================================================================

# Input for fit_layer_rc.py. The DEF is written before extraction, which
# drops the router's patches.
source $::env(FLOW_PLATFORM_TCL)
read_db $::env(EXTRACT_ODB)
write_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
