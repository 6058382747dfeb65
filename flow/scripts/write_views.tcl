# ============================================================================
# write_views.tcl  Abstract, netlists, pins and SDC of the final layout
# ============================================================================

# Without VIEWS_MODE the session writes the physical views. With it, the
# session writes that mode's SDC and nothing else, since one session holds
# the constraints of one mode.

source $::env(FLOW_PLATFORM_TCL)
source $::env(VIEWS_LIBRARIES)

set out  $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------ SDC
# The SDC is read as the top reads it once the tree is built, so the port
# budgets take their reference pin and every clock is propagated. All three
# corners are loaded, because the reference pin is the register nearest the
# mean arrival at every corner.
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
    source $platform_dir/liberty_suppressions.tcl
    define_corners SS TT FF
    foreach corner {SS TT FF} {
        foreach lib $view_libraries($corner) {
            read_liberty -corner $corner $lib
        }
    }
    foreach corner {SS TT FF} {
        set spef [file join $::env(VIEWS_SPEF_DIR) $corner.spef]
        set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} [exec head -n 40 $spef]] 1]
        if {$divider eq ""} {
            error "write_views: $spef has no *DIVIDER"
        }
        sta::set_path_divider $divider
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC_[string toupper $mode])
    write_sdc -no_timestamp -digits 4 $out/txdsp_$mode.sdc
    puts "write_views: txdsp_$mode.sdc"
    exit 0
}

# ------------------------------------------------------------------ abstract
set supply_layers {}
set supply_ports  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    lappend supply_ports [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {![llength $supply_layers]} {
    error "write_views: the block has no supply pins"
}

# Every occupied layer is obstructed over the whole block, and then the
# obstruction on the supply pins' layer is taken out again, because the
# top's grid joins those pins on that layer.
write_abstract_lef -bloat_occupied_layers $out/txdsp.lef
set handle [open $out/txdsp.lef]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
    error "write_views: the abstract has no obstructions"
}
set pins        [string range $text 0 $start]
set obstruction [string range $text [expr {$start + 1}] end]
foreach layer $supply_layers {
    if {[regsub "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $obstruction "\n" obstruction] != 1} {
        error "write_views: no single obstruction on $layer in the abstract"
    }
}
set handle [open $out/txdsp.lef w]
puts -nonewline $handle $pins$obstruction
close $handle
puts "write_views: txdsp.lef, no obstruction on $supply_layers"

# ------------------------------------------------------------------ netlists
# Fillers, taps and end caps have no logic, so the logical netlist leaves them
# out. The physical netlist keeps them with their supply pins.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        dict set physical_only [$master getName] 1
    }
}
set physical_only [lsort [dict keys $physical_only]]
if {![llength $physical_only]} {
    error "write_views: the block holds no filler or tap cell"
}
write_verilog -remove_cells $physical_only $out/txdsp.v
write_verilog -include_pwr_gnd $out/txdsp_physical.v
puts "write_views: txdsp.v without [join $physical_only {, }]"
puts "write_views: txdsp_physical.v"

# ------------------------------------------------------------------ facts
# Counts that the read-back compares each view with
set all_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
    incr all_cells
    if {[[$inst getMaster] getName] ni $physical_only} {
        incr logic_cells
    }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set facts [open $work/facts.txt w]
set core [$block getCoreArea]
puts $facts "die_um        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]"
puts $facts "core_um       [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]"
puts $facts "supply_layers $supply_layers"
puts $facts "supply_ports  [lsort $supply_ports]"
puts $facts "cells_logic   $logic_cells"
puts $facts "cells_all     $all_cells"
puts $facts "physical_only $physical_only"
close $facts

# ------------------------------------------------------------------ pins
set pin_table $out/txdsp_pins.csv
source $::env(FLOW_SCRIPTS)/pin_table.tcl
