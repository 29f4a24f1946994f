# ============================================================================
# parasitics.tcl : extraction scaled per corner as sign-off reads it
# ============================================================================

# Sign-off scales one extraction by 1.12 at the slow corner and by 0.88 at
# the fast corner, through the SPEF's capacitance unit.
proc extract_corners {nominal} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $nominal

    set source [open $nominal]
    set text [read $source]
    close $source
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $text
        if {[regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled] != 1} {
            error "parasitics.tcl: no capacitance unit of 1 PF in $nominal"
        }
        set target [open [file rootname $nominal]_$corner.spef w]
        puts -nonewline $target $scaled
        close $target
    }
}

proc read_corner_spefs {nominal} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $nominal]_$corner.spef
    }
}

# The scaled extraction with every capacitance raised by a further margin,
# read at both corners. The closure stage searches it for pins near their
# limits: in run 009 a pin that this extraction put just under its limit read
# 64.01 fF against 64 fF at sign-off, once neighbouring nets had been rerouted.
proc read_corner_spefs_with_margin {nominal margin} {
    foreach corner {slow fast} {
        set source [open [file rootname $nominal]_$corner.spef]
        set text [read $source]
        close $source
        if {![regexp {\n\*C_UNIT ([0-9.]+) PF\n} $text -> unit]} {
            error "parasitics.tcl: no capacitance unit in [file rootname $nominal]_$corner.spef"
        }
        regsub {\n\*C_UNIT [0-9.]+ PF\n} $text [format "\n*C_UNIT %.4f PF\n" [expr {$unit * (1.0 + $margin)}]] text
        set target [open [file rootname $nominal]_${corner}_margin.spef w]
        puts -nonewline $target $text
        close $target
        read_spef -corner $corner [file rootname $nominal]_${corner}_margin.spef
    }
}
