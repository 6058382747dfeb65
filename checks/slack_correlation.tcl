# ============================================================================
# slack_correlation.tcl  Global-route slack against extracted slack
# ============================================================================

# The endpoints are the 200 worst after the last repair on the global
# route, with their slack on global-route estimates. Each is timed again on the routed
# database with the sign-off extraction at SS, and every difference must
# stay within 27 ps. An endpoint that cannot be found or timed fails.

source $::env(FLOW_PLATFORM_TCL)
set ::clock_tree_built 1

set limit_ps  27.0
set count     200

foreach name {CORRELATION_ODB CORRELATION_SPEF CORRELATION_ENDPOINTS CORRELATION_OUT} {
    if {![info exists ::env($name)]} {
        puts "slack_correlation: FAIL, $name is not set"
        exit 1
    }
}
foreach name {CORRELATION_ODB CORRELATION_SPEF CORRELATION_ENDPOINTS} {
    if {![file exists $::env($name)]} {
        puts "slack_correlation: FAIL, $::env($name) does not exist"
        exit 1
    }
}

read_db $::env(CORRELATION_ODB)
source $platform_dir/liberty_suppressions.tcl
foreach lib $libs_ss {
    read_liberty $lib
}
read_sdc $::env(FLOW_SDC_FUNC)
read_spef $::env(CORRELATION_SPEF)

# ------------------------------------------------------------------ endpoints
set endpoints {}
set input [open $::env(CORRELATION_ENDPOINTS)]
while {[gets $input line] >= 0 && [llength $endpoints] < $count} {
    if {[llength $line] != 2} {
        puts "slack_correlation: FAIL, unreadable line '$line'"
        exit 1
    }
    lappend endpoints $line
}
close $input
if {[llength $endpoints] < $count} {
    puts "slack_correlation: FAIL, [llength $endpoints] endpoints listed, $count needed"
    exit 1
}

set output [open $::env(CORRELATION_OUT) w]
puts $output [format "%-80s %9s %9s %8s" endpoint grt_ps ext_ps diff_ps]
set failures 0
set worst 0.0
set sum 0.0
foreach entry $endpoints {
    lassign $entry name estimate
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    set slack ""
    if {[llength $pin] == 1} {
        set slack [get_property $pin slack_max]
    }
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
        puts $output [format "%-80s %9.1f %9s %8s" $name $estimate - missing]
        incr failures
        continue
    }
    set difference [expr {$slack - $estimate}]
    set sum [expr {$sum + $difference}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
    }
    if {abs($difference) > $limit_ps} {
        incr failures
    }
    puts $output [format "%-80s %9.1f %9.1f %+8.1f" $name $estimate $slack $difference]
}
close $output

puts [format "slack_correlation: %d endpoints, mean difference %+.1f ps, largest %+.1f ps, limit %.0f ps" \
    $count [expr {$sum / $count}] $worst $limit_ps]
puts [format "extracted setup WNS %.1f ps" [sta::worst_slack -max]]
if {$failures > 0} {
    puts "slack_correlation: FAIL, $failures endpoints out of limit or not timed"
    exit 1
}
puts "slack_correlation: PASS"
