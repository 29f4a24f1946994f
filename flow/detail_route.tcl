# ============================================================================
# detail_route.tcl : detailed routing and antenna clean-up
# ============================================================================

set ::clock_tree_built 1
set stage_input 9_groute.odb
source $::env(RIM_ROOT)/flow/setup.tcl

set reports $build/reports
file mkdir $reports

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER) \
    -clock $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)

# The router stops after 30 iterations, not its default of 64, and the
# stage reports whatever violations are left.
set route_options [list \
    -output_drc            $reports/droute_drc.rpt \
    -droute_end_iter       30 \
    -drc_report_iter_step  10 \
    -verbose               1]

detailed_route {*}$route_options

# ============================================================================
# Antennas
# ============================================================================

# Each round of diodes needs another incremental route, which can leave
# new violations on rerouted nets; three rounds at most.
set rounds 0
while {[check_antennas -report_file $reports/droute_antennas.txt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options
    incr rounds
}

write_db $build/10_droute.odb
