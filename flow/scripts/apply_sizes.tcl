# ============================================================================
# apply_sizes.tcl  The second trial tree's sizes on the placement
# ============================================================================
# Gives each instance listed in SIZES (tree_sizes.tcl) its new cell, after
# checking that it still has the old one, then legalizes the placement and
# checks it. An empty list is valid: the tree then needed no repair.

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage func ss

set count 0
set input [open $::env(SIZES)]
while {[gets $input line] >= 0} {
    if {[llength $line] != 3} {
        error "apply_sizes: unparsed line '$line'"
    }
    lassign $line name old new
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "apply_sizes: $name is not a $old here"
    }
    set cell [get_lib_cells -quiet */$new]
    if {[llength $cell] == 0} {
        error "apply_sizes: no cell $new"
    }
    replace_cell $name [lindex $cell 0]
    incr count
}
close $input
puts "apply_sizes: $count instances resized"

detailed_placement
check_placement -verbose
lassign [slvt_share] slvt total
if {double($slvt) / $total > $slvt_cap} {
    error "apply_sizes: SLVT share over the cap"
}
global_connect
save_stage
