# ============================================================================
# global_place.tcl : global placement of the scan netlist
# ============================================================================

set stage_input 4_pdn.odb
source $::env(RIM_ROOT)/flow/setup.tcl

set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)

# A mild uniform adjustment for the placer's congestion estimate. The
# router's own per-layer settings come with global routing.
set_global_routing_layer_adjustment $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER) 0.3

# ============================================================================
# Synchronizers
# ============================================================================

# A synchronizer's first stage must drive its second stage directly and
# close by, for the settling time. The placer's timing repair would buffer
# the net between them against the 1.0 ns slew limit where the two stages
# drift apart (u_bist/u_sync_start: 670 um), so the net is held untouched
# while the placer runs and the first stage then moves beside the second.
set block [ord::get_db_block]
set first_stages {}
foreach inst [$block getInsts] {
    if {[regexp $::env(RIM_SYNC_FIRST) [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lappend first_stages $inst
        set_dont_touch [get_nets [[[$inst findITerm Q] getNet] getName]]
    }
}
puts "Synchronizer first stages: [llength $first_stages]"

# ============================================================================
# Global placement
# ============================================================================

if {$::env(RIM_TIMING_DRIVEN)} {
    global_placement -density $::env(RIM_PLACE_DENSITY) -routability_driven -timing_driven
} else {
    global_placement -density $::env(RIM_PLACE_DENSITY) -routability_driven
}

foreach inst $first_stages {
    set net [[$inst findITerm Q] getNet]
    unset_dont_touch [get_nets [$net getName]]
    set second ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] ne "D" || $second ne ""} {
                error "[$inst getName] drives more than its second stage's D"
            }
            set second [$iterm getInst]
        }
    }
    lassign [$second getLocation] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    puts "Synchronizer [$inst getName] placed beside [$second getName]"
}

write_db $build/5_global_place.odb
