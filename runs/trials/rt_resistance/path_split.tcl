# ============================================================================
# path_split.tcl  Trial rt: each endpoint's setup path split into parts
# ============================================================================
# Trial code, not part of the flow. Loads STAGE_IN as the flow does (func
# mode, SS), reads SPEF, and for each of the first 200 endpoints in EPS (the
# flow's list after the global route's last repair) writes to OUT the worst
# setup path's slack, launch clock latency, data arrival, capture clock
# latency, reconvergence credit and setup time, one line each, and to
# OUT.paths the full path report with each stage's net, fanout, load and
# slew. An endpoint without a path, or a report line that cannot be read,
# stops the script.

source $::env(FLOW_SCRIPTS)/common.tcl
source [file join [file dirname [info script]] .. path_report.tcl]
set ::clock_tree_built 1
load_stage func ss
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
set paths [open $::env(OUT).paths w]
set input [open $::env(EPS)]
set count 0
while {[gets $input line] >= 0 && $count < 200} {
    incr count
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        error "path_split: $name not found"
    }
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -digits 2 -fields {fanout cap slew net input_pins}
    set text [sta::redirect_string_end]
    puts $paths "ENDPOINT $name"
    puts $paths $text
    puts $out [join [list $name {*}[split_path_report $name $text]] \t]
}
close $input
close $paths
close $out
if {$count < 200} {
    error "path_split: $count endpoints listed, 200 needed"
}
