# ============================================================================
# views.tcl : abstract, timing models and mode constraints
# ============================================================================

set_thread_count $::env(NUM_CORES)

set layout $::env(VIEWS_LAYOUT)
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK)
set job    $::env(VIEWS_JOB)

# A constraint that names nothing stops the session
proc read_sdc_strict {file} {
    rename ::sta::sta_warn ::sta::sta_warn_only
    proc ::sta::sta_warn {id message} {
        error "STA-$id $message (in [info script])"
    }
    read_sdc $file
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_only ::sta::sta_warn
}

# ============================================================================
# Mode constraints
# ============================================================================

# The port budgets count from a register near the mean clock arrival, which
# the constraints measure on the final extraction at both corners. write_sdc
# then gives every value as a number.
if {$job eq "constraints"} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $layout/final.odb
    read_spef -corner slow $layout/final_slow.spef
    read_spef -corner fast $layout/final_fast.spef

    set ::clock_tree_built 1
    read_sdc_strict $::env(RIM_ROOT)/constraints/rim.sdc
    write_sdc -no_timestamp -digits 4 $views/rim_$::env(RIM_MODE).sdc
}

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the block uses is blocked whole, so the chip can route
# over the block on TopMetal2 only.
if {$job eq "abstract"} {
    read_db $layout/final.odb
    write_abstract_lef -bloat_occupied_layers $views/rim.lef
}

# ============================================================================
# Timing model, one corner a session
# ============================================================================

# Only this corner's libraries and extraction are loaded. With several
# corners in one session, the fast model gets the slow corner's
# clock-to-output times.
if {$job eq "model"} {
    # The slow and typical models are made from the extraction with the fill
    # drawn as grounded wires, the most that the fill can add, and the fast model
    # from the extraction without fill, so that the chip's setup checks take the
    # late bound and its hold checks the early one.
    array set extraction [list \
        slow [list $::env(VIEWS_FILLED)/final_slow.spef "grounded fill (late bound)" \
                  "Its delays are the largest that the fill allows, so judge hold on the fast model."] \
        typ  [list $::env(VIEWS_FILLED)/final.spef "grounded fill (late bound)" \
                  "Floating fill adds less, so its delays are an upper estimate."] \
        fast [list $layout/final_fast.spef "no fill (early bound)" \
                  "It leaves out the fill's capacitance, so judge setup on the slow model."]]

    set corner $::env(VIEWS_CORNER)
    lassign $extraction($corner) spef bound caveat
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_db $layout/final.odb
    read_spef $spef

    # Input driving cells are dropped, because a timing model counts the
    # clock port's driving cell into every arc. The chip times its own
    # drivers.
    set source [open $views/rim_func.sdc]
    set kept {}
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
            lappend kept $line
        }
    }
    close $source
    set target [open $work/rim_func_model.sdc w]
    puts $target [join $kept \n]
    close $target

    read_sdc_strict $work/rim_func_model.sdc
    write_timing_model -library_name rim_$corner -cell_name rim $work/rim_$corner.lib

    # The model states the extraction that it was made from
    set source [open $work/rim_$corner.lib]
    set text [read $source]
    close $source
    set target [open $views/rim_$corner.lib w]
    puts $target "/* rim_$corner: written by flow/views.tcl with write_timing_model from the"
    puts $target "   $corner extraction with $bound. $caveat */"
    puts -nonewline $target $text
    close $target
}

# ============================================================================
# Read back
# ============================================================================

if {$job eq "check"} {
    set failures 0

    # Abstract
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_lef $views/rim.lef
    set master [[ord::get_db] findMaster rim]
    if {$master eq "NULL" || ![$master isBlock]} {
        error "views: rim.lef holds no block named rim"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
    puts [format "abstract  %.2f x %.2f um, %d signal pins, supplies %s" \
              [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
              [llength $lef_pins] [lsort $supplies]]
    if {[lsort $supplies] ne {VDD VSS}} {
        puts "FAIL  abstract supplies are [lsort $supplies], expected VDD VSS"
        incr failures
    }

    # Timing models
    set arc_counts {}
    foreach corner {slow typ fast} {
        read_liberty $views/rim_$corner.lib
        set cell [get_lib_cells -quiet rim_$corner/rim]
        if {$cell eq ""} {
            error "views: rim_$corner.lib holds no cell rim"
        }
        set arcs 0
        set arc_sets [$cell timing_arc_sets]
        foreach arc_set $arc_sets {
            incr arcs [llength [$arc_set timing_arcs]]
        }
        puts [format "model     rim_%-4s %4d arc sets, %5d arcs" $corner [llength $arc_sets] $arcs]
        lappend arc_counts $arcs
    }
    if {[lindex $arc_counts 0] == 0 || [llength [lsort -unique $arc_counts]] != 1} {
        puts "FAIL  arc counts $arc_counts: every corner must have the same nonzero count"
        incr failures
    }

    # Netlist against the abstract
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $views/rim.v
    link_design rim
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
    if {[lsort $ports] ne [lsort $lef_pins]} {
        puts "FAIL  netlist ports and abstract pins differ ([llength $ports] against [llength $lef_pins])"
        incr failures
    }

    # Extractions in both bounds, and the bound that each model states
    foreach corner {slow typ fast} {
        foreach spef [list rim_$corner.spef rim_${corner}_filled.spef] {
            read_spef $views/$spef
            puts "spef      $spef read"
        }
        set source [open $views/rim_$corner.lib]
        set header [read $source 400]
        close $source
        if {![regexp {extraction with ([a-z ]+) \((late|early) bound\)} $header -> fill bound]} {
            puts "FAIL  rim_$corner.lib states no extraction bound"
            incr failures
        } else {
            puts "bound     rim_$corner.lib made with $fill, $bound bound"
        }
    }

    # Mode constraints, read one after the other on the netlist
    foreach mode {func shift} {
        read_sdc_strict $views/rim_$mode.sdc
        set clocks {}
        foreach clock [all_clocks] {
            lappend clocks [sta::get_name $clock]
        }
        puts "sdc       rim_$mode.sdc: clocks [lsort $clocks]"
        if {[lsort $clocks] ne {clk_dsp hclk}} {
            puts "FAIL  rim_$mode.sdc defines clocks [lsort $clocks], expected clk_dsp hclk"
            incr failures
        }
    }

    if {$failures} {
        error "views: $failures read-back checks failed"
    }
    puts "views read back"
}
