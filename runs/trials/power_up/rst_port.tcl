# rst_port.tcl  Paths from link_rst_n to link_in_ready and link_out_valid, and the worst
# endpoints that the pin reaches, in the functional mode (run r26, runs/r26_release.rst,
# section 2). Run with env.sh sourced: STAGE_IN=<a stage database> openroad -no_init -exit rst_port.tcl
source $::env(FLOW_SCRIPTS)/common.tcl
load_stage func
report_checks -from [get_ports link_rst_n] -to [get_ports {link_out_valid link_in_ready}] -format full -digits 1
report_checks -from [get_ports link_rst_n] -format end -group_path_count 5 -digits 1
