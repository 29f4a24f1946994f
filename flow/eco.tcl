# ============================================================================
# eco.tcl : timing and electrical repair on the routed layout
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
set round [file rootname $::env(ECO_OUTPUT)]
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/parasitics.tcl
source $::env(RIM_ROOT)/flow/eco_common.tcl
source $::env(RIM_ROOT)/flow/cts_measure.tcl
source $::env(RIM_ROOT)/flow/macro_diodes.tcl

set reports $build/reports
file mkdir $reports

# Repair sees the test controls free, so shift paths keep their hold fixes
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ============================================================================
# Parasitics
# ============================================================================

read_corner_spefs $build/$round.spef

proc report_stage {label} {
    puts [format "%s: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" $label \
              [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
              [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${round}_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/${round}_hold_before.txt
report_stage "Routed"
report_clock_slew $reports/${round}_clock_slew.txt "Routed $round"

# ============================================================================
# Snapshot
# ============================================================================

eco_snapshot

# ============================================================================
# Repair
# ============================================================================

# Nets that repair_design adds carry no wire in its estimate, so its
# weakest buffer came out driving a millimetre of routed wire at 2.4 ns of
# slew. The weakest buffer is kept out.
set_dont_use [get_lib_cells */sg13g2_buf_1]

eco_start_incremental

# A clock net over 0.23 ns on the extraction takes a larger buffer, which
# leaves the fill's share of the 0.25 ns limit. A buf_16 gets a second one
# halfway to its farthest load, routed with the round's other changes,
# since routing can lengthen a net that global routing read at 0.197 ns to
# 0.259 ns. The hold and setup repair below and the next round see the new
# clock arrival. The edges here come from extraction, so a buf_16 net is
# split from 200 um: a 274 um net left at 0.232 ns read 0.245 ns with fill.
mend_clock_slew 0.23 1 {} 1 200

repair_design -slew_margin 20 -cap_margin 15
eco_repair_setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
report_stage "Repaired"

eco_legalize
# A macro net that repair buffered gets a diode beside its new pins
macro_diodes "ECO"
eco_release_changed_nets $reports/${round}_congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

eco_detail_route $reports/$round

write_db $build/$::env(ECO_OUTPUT)
