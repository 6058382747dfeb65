# rst_fan.tcl  Every timing endpoint that link_rst_n reaches in the functional mode, one
# line each (run r26, runs/r26_release.rst, section 2). Run as rst_port.tcl.
source $::env(FLOW_SCRIPTS)/common.tcl
load_stage func
set paths [find_timing_paths -from [get_ports link_rst_n] -group_path_count 100000 -endpoint_path_count 1]
puts "COUNT [llength $paths]"
foreach p $paths {
  puts "FAN [get_full_name [$p pin]]"
}
