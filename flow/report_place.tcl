# ============================================================================
# report_place.tcl : placed timing, congestion, picture and CI checks
# ============================================================================

set stage_input 7_placed.odb
source $::env(RIM_ROOT)/flow/setup.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
set failed  {}
file mkdir $reports

set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)
estimate_parasitics -placement

# ============================================================================
# Timing, ideal clocks
# ============================================================================

report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/place_hold.txt

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]

set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary [format "hold_wns_ns  %.3f" $hold_wns]

# ============================================================================
# Constraint coverage
# ============================================================================

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $reports/place_check_setup.txt
set check_text [read [set channel [open $reports/place_check_setup.txt]]][close $channel]
if {[string trim $check_text] ne ""} {
    lappend failed "check_setup reports problems ($reports/place_check_setup.txt)"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend failed "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failed "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        lappend failed "macro [$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failed "macros [$first getName] and [$second getName] overlap"
        }
    }
}
check_placement -verbose

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failed "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Congestion
# ============================================================================

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*\/\s*(\d+)\s*\/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
    lappend failed "no overflow total in the global route report"
    set overflow unknown
}
puts $summary "route_overflow $overflow"

# ============================================================================
# Picture
# ============================================================================

set pictured [open $reports/place_boxes.txt w]
proc box_line {kind box} {
    global dbu
    format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
puts $pictured [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
    puts $pictured [box_line blockage [$blockage getBBox]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master findMTerm SCD] ne "NULL"} {
        set kind flop
    } else {
        set kind cell
    }
    puts $pictured [box_line $kind [$inst getBBox]]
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
# Verdict
# ============================================================================

foreach problem $failed {
    puts "FAIL: $problem"
}
puts $summary "check_failures [llength $failed]"
close $summary
if {[llength $failed]} {
    error "placement checks failed: [llength $failed]"
}
