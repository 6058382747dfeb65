# ============================================================================
# guide_length.tcl  Run r18's record: the guides that a database holds for nets
# ============================================================================
# Record code, not part of the flow. For the net driven by each instance in
# INSTS, prints its pin count, the half-perimeter of its pins and the sum
# of its guides' lengths (the longer side of each guide box) as the
# database holds them.

read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach name $::env(INSTS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "guide_length: $name not found"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
        set length 0.0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {$length + max([$box dx], [$box dy]) / double($units)}]
        }
        puts [format "guide_length: %s drives %s, %d pins, half-perimeter %.1f um, guides %.1f um" \
            $name [$net getName] [llength $xs] $hpwl $length]
    }
}
