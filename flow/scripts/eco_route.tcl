# ============================================================================
# eco_route.tcl  Detailed route of an ECO round, in a session of its own
# ============================================================================
#
# Reads the database that eco.tcl leaves with the repaired cells placed, the
# changed nets' wires removed and the incremental global route's guides.
#
# In run r12 the ECO's detailed route stopped twice with DRT-1231 ("Pin ...
# does not have access point") on pins that the ECO had not touched: the
# pins' nets kept wires that reach the pin where the router no longer finds
# an access point. This session therefore catches DRT-1231, writes the nets
# of the pins that the router names to ECO_REROUTE (one net a line) and
# exits with status 3; flow/scripts/eco_stage.sh then starts a new session,
# which removes those nets' wires too and routes again. Any other error
# stops the stage.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/hold_classes.tcl
source $::env(FLOW_SCRIPTS)/drt_pins.tcl
set ::clock_tree_built 1
load_stage func {ss ff}

set block [ord::get_db_block]
set stage [file rootname [file tail $::env(STAGE_OUT)]]
set reroute $::env(ECO_REROUTE)

# ------------------------------------------------------------------ nets
set earlier {}
if {[file exists $reroute]} {
    set handle [open $reroute]
    set earlier [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
}
foreach name $earlier {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name of $reroute is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_route: [llength $earlier] nets of pins named in DRT-1231 routed again"

# ------------------------------------------------------------------ route
utl::teeStringBegin
set failed [catch {detailed_route -output_drc [stage_report ${stage}_drc.rpt] -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
    if {$message ne "DRT-1231"} {
        error "eco_route: detailed_route stopped: $message"
    }
    set nets [drt_no_access_nets $block $text]
    set added [lsort -unique [concat $earlier $nets]]
    if {[llength $added] == [llength $earlier]} {
        error "eco_route: DRT-1231 again on nets already routed again: $nets"
    }
    set handle [open $reroute w]
    puts $handle [join $added \n]
    close $handle
    puts "eco_route: DRT-1231 on [llength $nets] nets, written to [file tail $reroute]: $nets"
    exit 3
}

# ------------------------------------------------------------------ fill
filler_placement $filler_cells
global_connect
check_placement -verbose
write_hold_classes [stage_report ${stage}_hold_classes.txt]

save_stage
