# ============================================================================
# apply_sizes.tcl  Resizes from a list, then legalization
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage func ss

set count 0
set input [open $::env(SIZES)]
while {[gets $input line] >= 0} {
    lassign $line name old new
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "apply_sizes: $name is not a $old here"
    }
    replace_cell $name [lindex [get_lib_cells */$new] 0]
    incr count
}
close $input
puts "apply_sizes: $count instances resized"

detailed_placement
check_placement -verbose
save_stage
