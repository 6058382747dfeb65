# ============================================================================
# path_report.tcl  Trials rt and pd: one setup path report split into parts
# ============================================================================
# Trial code, not part of the flow. split_path_report reads the text of one
# `report_checks -path_delay max` and returns its slack, launch clock
# latency, data arrival, capture clock latency, reconvergence credit, setup
# time and startpoint. A report that lacks any of them (but the credit,
# which is zero when not printed) stops the caller with an error.

proc split_path_report {name text} {
    set latency {}
    foreach field {arrival setup slack start} {
        set $field ""
    }
    set crpr 0.0
    set data 1
    foreach report_line [split $text \n] {
        regexp {^Startpoint: (\S+)} $report_line -> start
        if {[string match "*data arrival time*" $report_line]} {
            set data 0
        }
        if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $report_line -> value]} {
            lappend latency $value
        }
        if {$data} {
            regexp {([-0-9.]+)\s+[\^v]\s+\S+\s+\(\S+\)\s*$} $report_line -> arrival
        }
        regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+library setup time} $report_line -> setup
        regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $report_line -> crpr
        regexp {^\s+([-0-9.]+)\s+slack} $report_line -> slack
    }
    if {[llength $latency] != 2 || $arrival eq "" || $setup eq "" || $slack eq "" || $start eq ""} {
        error "the path report of $name could not be read"
    }
    return [list $slack [lindex $latency 0] $arrival [lindex $latency 1] $crpr $setup $start]
}
