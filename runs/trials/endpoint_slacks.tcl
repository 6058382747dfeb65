# ============================================================================
# endpoint_slacks.tcl  Trial code: setup slack of listed endpoints
# ============================================================================
# Trial code, not part of the flow, sourced by trial scripts. Writes to
# file the setup slack of each endpoint (pin or port) named first on each
# line of the list eps; an endpoint that cannot be found or timed stops the
# script with an error that begins with who.

proc write_endpoint_slacks {eps file who} {
    set out [open $file w]
    set input [open $eps]
    while {[gets $input line] >= 0} {
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            error "$who: $name not found"
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "$who: $name not timed"
        }
        puts $out [format "%s %.1f" $name $slack]
    }
    close $input
    close $out
}
