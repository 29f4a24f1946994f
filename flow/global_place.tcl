# ============================================================================
# global_place.tcl : global placement of the scan netlist
# ============================================================================

set stage_input 4_pdn.odb
source $::env(RIM_ROOT)/flow/setup.tcl

set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)

# A mild uniform adjustment for the placer's congestion estimate. The
# router's own per-layer settings come with global routing.
set_global_routing_layer_adjustment $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER) 0.3

if {$::env(RIM_TIMING_DRIVEN)} {
    global_placement -density $::env(RIM_PLACE_DENSITY) -routability_driven -timing_driven
} else {
    global_placement -density $::env(RIM_PLACE_DENSITY) -routability_driven
}

write_db $build/5_global_place.odb
