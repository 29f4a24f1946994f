# ============================================================================
# finish.tcl : fill cells, final database, DEF and netlist
# ============================================================================

set ::clock_tree_built 1
# Revision A finishes its antenna stage's layout, revision B its ECO's
set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "14_antenna.odb"}]
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/cts_measure.tcl
source $::env(RIM_ROOT)/flow/parasitics.tcl

set reports $build/reports
file mkdir $reports

# ============================================================================
# Fill
# ============================================================================

report_design_area

# Plain fill only: the decap cells break Metal1 spacing (M1.b) beside
# routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ============================================================================
# Views
# ============================================================================

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ============================================================================
# Picture
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_line {kind box} {
    global dbu
    format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

set pictured [open $reports/final_boxes.txt w]
puts $pictured [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $pictured [box_line macro [$inst getBBox]]
    } elseif {[$master findMTerm SCD] ne "NULL"} {
        puts $pictured [box_line flop [$inst getBBox]]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        puts $pictured [box_line cell [$inst getBBox]]
    }
}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
            puts $pictured [box_line strap $box]
        }
    }
}
close $pictured

# ============================================================================
# Report
# ============================================================================

# Extraction drops the router's patches from the session, so it comes after
# the views are written.
extract_corners $build/final.spef
read_corner_spefs $build/final.spef

report_clock_figures
report_clock_skew
report_clock_slew $reports/final_clock_slew.txt "Final"
report_checks -path_delay max -corner slow -group_path_count 10 > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/final_hold.txt
puts [format "Final: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
# sta::max_capacitance_violation_count read 0 on run 009's final layout while
# report_check_types listed fw0/u_ram/A_DOUT[22] at -0.00 pF, so the pins
# over their limits are counted from the report.
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical.txt
set electrical [open $reports/final_electrical.txt]
set over 0
foreach line [split [read $electrical] \n] {
    if {[string match {*(VIOLATED)} $line]} {
        incr over
    }
}
close $electrical
puts "Final: $over pins over their slew or capacitance limit (reports/final_electrical.txt)"
puts "Antenna violations: [check_antennas -report_file $reports/final_antennas.txt]"
