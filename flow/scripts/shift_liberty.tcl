# ============================================================================
# shift_liberty.tcl  Liberty copies for timing in shift mode
# ============================================================================

# The clock gate's falling arc holds a condition on ENA and SE, so OpenSTA
# passes no edge through a gate whose SE is held at 1, and the gated
# registers would go untimed. Sign-off drops the condition, and a session
# in shift mode reads copies of the Liberty with it dropped.
proc gate_liberty {path folder} {
    if {[file extension $path] ne ".lib"} { return $path }
    set in [open $path]
    set text [read $in]
    close $in
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} { return $path }
    file mkdir $folder
    set copy [file join $folder [file tail $path]]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

# Points libs_ss and libs_ff at mended copies written under folder, and
# fails where no library holds the clock gate's arc.
proc shift_libraries {folder} {
    global libs_ss libs_ff
    set mended 0
    foreach corner {ss ff} {
        set copies {}
        foreach lib [set libs_$corner] {
            set copy [gate_liberty $lib $folder]
            if {$copy ne $lib} { incr mended }
            lappend copies $copy
        }
        set libs_$corner $copies
    }
    if {$mended == 0} {
        error "shift hold: no clock gate arc found to mend"
    }
}
