# ============================================================================
# drt_pins.tcl  Nets of the pins that the detailed router finds no access to
# ============================================================================

# The router names each pin as INSTANCE/TERMINAL in a line
#   [ERROR DRT-1231] Pin NAME does not have access point
# The instance name is the database's, escapes included. The result is the
# list of those pins' net names. Text that holds a DRT-1231 line whose pin
# is not found, or none at all, is an error: the caller cannot route again
# what it cannot name.
proc drt_no_access_nets {block text} {
    set nets {}
    set lines 0
    foreach line [split $text \n] {
        if {[string first {DRT-1231} $line] < 0} continue
        incr lines
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            error "drt_pins: unparsed line: $line"
        }
        set cut [string last / $pin]
        set inst_name [string range $pin 0 [expr {$cut - 1}]]
        set term_name [string range $pin [expr {$cut + 1}] end]
        if {$inst_name eq "PIN"} {
            set bterm [$block findBTerm $term_name]
            if {$bterm eq "NULL"} {
                error "drt_pins: no port $term_name for $pin"
            }
            set net [$bterm getNet]
        } else {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "drt_pins: no instance $inst_name for $pin"
            }
            set iterm [$inst findITerm $term_name]
            if {$iterm eq "NULL"} {
                error "drt_pins: no pin $term_name on $inst_name"
            }
            set net [$iterm getNet]
        }
        if {$net eq "NULL"} {
            error "drt_pins: $pin has no net"
        }
        lappend nets [$net getName]
    }
    if {$lines == 0} {
        error "drt_pins: no DRT-1231 line in the router's output"
    }
    return [lsort -unique $nets]
}
