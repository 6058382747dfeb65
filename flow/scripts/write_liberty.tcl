# ============================================================================
# write_liberty.tcl  Timing model of one mode at one corner
# ============================================================================

# One corner is loaded a session. With several, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the top.

source $::env(FLOW_PLATFORM_TCL)
source $::env(VIEWS_LIBRARIES)

set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set name   txdsp_${mode}_$corner

read_db $::env(VIEWS_ODB)
source $platform_dir/liberty_suppressions.tcl
foreach lib $view_libraries($corner) {
    read_liberty $lib
}

# ------------------------------------------------------------------ constraints
# The SDC is the run-time copy without driving cells on the clock ports,
# which the constraints as read must bear out.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set effective [file join $::env(VIEWS_WORK) ${name}_effective.sdc]
write_sdc -no_timestamp $effective
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $effective]
foreach line [split [read $handle] \n] {
    if {![string match set_driving_cell* $line]} continue
    foreach port $clock_ports {
        if {[string first "\{$port\}" $line] >= 0} {
            error "write_liberty: clock port $port still has a driving cell: $line"
        }
    }
}
close $handle

# ------------------------------------------------------------------ parasitics
# Read after the SDC, so that the port loads reach the reduced net models.
set spef $::env(VIEWS_SPEF)
set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} [exec head -n 40 $spef]] 1]
if {$divider eq ""} {
    error "write_liberty: $spef has no *DIVIDER"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------ latency
# Sign-off's port budgets count from the mean clock arrival at the registers.
# That mean, here without the clock port's driving cell, is kept beside the
# model, so that the budgets can be applied to the model's arcs.
set latency [open [file join $::env(VIEWS_WORK) ${name}_latency.txt] w]
foreach clock [all_clocks] {
    puts $latency [format "%-10s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $latency

# ------------------------------------------------------------------ model
write_timing_model -library_name $name -cell_name txdsp $::env(VIEWS_LIB)
puts "write_liberty: [file tail $::env(VIEWS_LIB)] ($mode, $corner)"
