# ============================================================================
# eco_edit.tcl  Steps that every ECO repair session shares
# ============================================================================

# The extraction is read before the SDC, as sign-off reads it: the SDC's
# port delays count from the register whose clock arrival lies nearest the
# mean (at_mean_arrival), and that register is chosen when the SDC is read.
# Read after the SDC, up to run r14, the choice came from arrivals without
# parasitics: on r14's routed database with sign-off's FF extraction, FF hold
# at pcs_sym[47] read 6.7 ps against sign-off's 2.0 ps, and 2.1 ps with the
# extraction read first. load_stage reads the SDC, so read_sdc reads the
# extraction first for that call. The kit has one extraction rule set, so
# both corners read the same SPEF.
proc eco_load_extracted {mode spef} {
    rename ::read_sdc ::eco_read_sdc
    proc ::read_sdc {args} [format {
        foreach corner {ss ff} {
            read_spef -corner $corner %s
        }
        eco_read_sdc {*}$args
    } [list $spef]]
    set failed [catch {load_stage $mode {ss ff}} message options]
    rename ::read_sdc {}
    rename ::eco_read_sdc ::read_sdc
    if {$failed} {
        return -options $options $message
    }
}

# Each instance's master, taken before a repair
proc eco_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    return $before
}

# After a repair: cells that stay are locked, so that legalization moves
# only new and resized ones, and only the nets of those are routed again.
# In run r12 the router stopped twice with DRT-1231 (a pin without an
# access point) on pins that the ECO had not touched, and routing again the
# nets of every cell within 3 um of a changed one did not prevent it; the
# detailed route therefore runs in sessions of its own
# (flow/scripts/eco_route.tcl), which route those pins' nets again.
# Returns the new and resized cells.
proc eco_legalize_and_unroute {before label} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$label: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
    return $changed
}
