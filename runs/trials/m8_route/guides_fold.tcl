# ============================================================================
# guides_fold.tcl  Route guides above the detailed router's range
# ============================================================================
# Trial code, not part of the flow: the flow's detailed route and ECO route
# called fold_guides at commit 21c49c8 (run r23, runs/r23_fold_guides.rst),
# which was reverted after the detailed route stalled with 539 markers.

# The global route lets clock nets above the leaves cross the SRAMs on M8
# (settings/route.tcl), but the detailed router cannot take M8: with its
# range at the signal layers it stops on the first M8 guide (DRT-0155), and
# with M8 in its range it stopped in its first optimization pass with
# DRT-0255 (run r22). The global router also gives signal nets M8 once the
# clock range reaches it, since it grids every net up to that layer.
#
# fold_guides moves each guide on a layer above the signal range to the
# highest layer of the range that runs in the same direction (M8 to M6, the
# only horizontal layer over the SRAMs), and ends each via guide that
# reaches such a layer on that layer instead. The detailed router then
# routes those segments on the lower layer, within its range.
proc fold_guides {} {
    global signal_layers
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    lassign [split $signal_layers -] bottom top
    set top_number [[$tech findLayer $top] getRoutingLevel]
    set bottom_number [[$tech findLayer $bottom] getRoutingLevel]

    # Each routing layer above the range, and the layer it folds to
    set target [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_number} continue
        set folded ""
        for {set level $top_number} {$level >= $bottom_number} {incr level -1} {
            set candidate [$tech findRoutingLayer $level]
            if {[$candidate getDirection] eq [$layer getDirection]} {
                set folded $candidate
                break
            }
        }
        if {$folded eq ""} {
            error "fold_guides: no layer of $signal_layers runs as [$layer getName] does"
        }
        dict set target [$layer getName] $folded
    }

    set guides 0
    set nets 0
    foreach net [$block getNets] {
        set touched 0
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set via [[$guide getViaLayer] getName]
            if {![dict exists $target $layer] && ![dict exists $target $via]} continue
            set new_layer [expr {[dict exists $target $layer] ? [dict get $target $layer] : [$guide getLayer]}]
            set new_via [expr {[dict exists $target $via] ? [dict get $target $via] : [$guide getViaLayer]}]
            odb::dbGuide_create $net $new_layer $new_via [$guide getBox] [$guide isCongested]
            odb::dbGuide_destroy $guide
            incr guides
            set touched 1
        }
        incr nets $touched
    }
    set names {}
    dict for {layer folded} $target {
        lappend names "$layer to [$folded getName]"
    }
    puts "fold_guides: $guides guides of $nets nets folded ([join $names {, }])"
    return $guides
}
