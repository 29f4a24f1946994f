# ============================================================================
# setup.tcl : threads, corners, parasitics and constraints for each stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# ============================================================================
# Design
# ============================================================================

set build $::env(RIM_BUILD)

if {[info exists stage_input]} {
    read_db $build/$stage_input
} else {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $build/synth.v
    link_design $::env(DESIGN_NAME)
}

source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Constraints
# ============================================================================

# A constraint that names nothing stops the stage: every STA warning raised
# while the SDC is read becomes an error.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    error "STA-$id $message (in [info script])"
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_only ::sta::sta_warn
