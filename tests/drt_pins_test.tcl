# ============================================================================
# drt_pins_test.tcl  The ECO route's reading of DRT-1231 lines
# ============================================================================
# Reads the placed database, writes router lines for real pins, and expects
# drt_no_access_nets to return those pins' nets, and to fail on a line it
# cannot parse, on a pin that is not in the database and on text without a
# DRT-1231 line.

source $::env(FLOW_SCRIPTS)/drt_pins.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

set failures 0
proc expect {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Two scan flops' D pins, as the router prints them (database names).
set pins {}
set want {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend pins "[$inst getName]/D"
    lappend want [[$iterm getNet] getName]
    if {[llength $pins] == 2} break
}
expect "two scan flops found" [expr {[llength $pins] == 2}] "found [llength $pins]"

set text "    Completing 80% with 221 violations.\n"
foreach pin $pins {
    append text "\[ERROR DRT-1231\] Pin $pin does not have access point\n"
}
set got [drt_no_access_nets $block $text]
expect "nets of named pins" [expr {$got eq [lsort -unique $want]}] "got {$got}, want {[lsort -unique $want]}"

set cases [list \
    unparsed   "\[ERROR DRT-1231\] Pin without the usual wording\n" \
    "unknown instance" "\[ERROR DRT-1231\] Pin no_such_instance/D does not have access point\n" \
    "unknown pin" "\[ERROR DRT-1231\] Pin [file dirname [lindex $pins 0]]/NOPIN does not have access point\n" \
    "no DRT-1231 line" "    Completing 90% with 221 violations.\n"]
foreach {name bad} $cases {
    set failed [catch {drt_no_access_nets $block $bad} message]
    expect "rejects $name" $failed "returned {$message}"
}

if {$failures} {
    puts "drt_pins_test: $failures failed"
    exit 1
}
puts "drt_pins_test: all passed"
