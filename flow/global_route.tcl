# ============================================================================
# global_route.tcl : global routing, antenna repair and timing repair
# ============================================================================

set ::clock_tree_built 1
set stage_input 8_cts.odb
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/cts_measure.tcl
source $::env(RIM_ROOT)/flow/macro_diodes.tcl

set reports $build/reports
file mkdir $reports

# Repair sees the test controls free, so shift paths keep their hold fixes
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ============================================================================
# Repair chains
# ============================================================================

# Setup repair on the global-route estimate strings its own buffers
# (rebuffer*) in series, each driving only the next, and then cannot mend
# the path they lengthen. In run 031 it left runs of up to 31 on projection
# paths: the worst path after global routing was -1.21 ns through 40 of
# them, and the path that missed timing with fill in the end ran through the
# same cells. A fanout-1 buffer is a data buffer whose output drives one
# input pin and no port; a run is a series of them, listed from the
# driver's side.
proc fanout1_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net getSigType] eq "CLOCK"} {
        return 0
    }
    if {[llength [$out_net getBTerms]] != 0} {
        return 0
    }
    set loads 0
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1}]
}

proc buffer_runs {} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    set links {}
    foreach inst [$block getInsts] {
        if {[fanout1_buffer $inst]} {
            lappend links $inst
        }
    }
    set is_link [dict create]
    foreach inst $links {
        dict set is_link [$inst getName] 1
    }
    foreach inst $links {
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                if {[dict exists $is_link [$load getName]]} {
                    dict set next [$inst getName] [$load getName]
                    dict set has_previous [$load getName] 1
                }
            }
        }
    }
    set runs {}
    foreach inst $links {
        set name [$inst getName]
        if {[dict exists $has_previous $name]} {
            continue
        }
        set run [list $name]
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            lappend run $name
        }
        lappend runs $run
    }
    return $runs
}

# Repair's own buffers (rebuffer*) in runs of at least min_length fanout-1
# buffers are removed. remove_buffers with an empty or unmatched list strips
# every buffer, the clock tree too, so an empty list removes nothing and a
# name that matches no cell stops the stage.
proc remove_rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set names {}
    set longest 0
    set chains 0
    foreach run [buffer_runs] {
        set longest [expr {max($longest, [llength $run])}]
        if {[llength $run] < $min_length} {
            continue
        }
        set found 0
        foreach name $run {
            if {[string match rebuffer* [lindex [split $name /] end]]} {
                lappend names $name
                set found 1
            }
        }
        incr chains $found
    }
    puts "Runs of fanout-1 buffers: longest [set longest], $chains of $min_length or more with [llength $names] repair buffers"
    if {[llength $names] == 0} {
        return 0
    }
    set instances [get_cells $names]
    if {[llength $instances] != [llength $names]} {
        error "remove_rebuffer_chains: [llength $names] names matched [llength $instances] cells"
    }
    remove_buffers {*}$instances
    return [llength $names]
}

# ============================================================================
# Layers
# ============================================================================

set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER) \
    -clock $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)

# Metal2 carries the pin access of every row, so global routing leaves most
# of it free, since a crowded Metal2 slows detailed routing.
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/groute_setup_unrepaired.txt
puts [format "Global route: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# ============================================================================
# Repair
# ============================================================================

# Routed clock wires differ from the placement estimate, and repair leaves
# clock nets alone, so a clock net over 0.22 ns is mended in the tree here.
# The margin under 0.25 ns is for detailed routing and fill.
report_clock_slew $reports/groute_clock_slew_before.txt "Global route, clock as built"
global_route -start_incremental
detailed_placement
mend_clock_slew 0.22 1 {}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_clock.rpt
estimate_parasitics -global_routing

# Long routed nets break slew and capacitance limits that the placement
# estimate missed, so the design is repaired before the timing. The margins
# cover sign-off's extraction at 1.12 times the nominal capacitance, the
# fill's capacitance against the SDC's 1.0 ns, and the SRAM inputs' slew
# limit of 0.595 ns at the slow corner.
repair_design -slew_margin 20 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance
# and the fast corner at 0.88 times, which these estimates do not, so both
# margins are wider than at the clock tree stage.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.20 -repair_tns 20

# The chains are removed and the paths repaired again by sizing and pin
# swaps alone, which string no buffers. On run 031's clock tree this took the
# worst setup after global routing from -1.21 ns to -0.18 ns and the total
# from -1.91 ns to -0.63 ns, with the same hold.
remove_rebuffer_chains 3
puts [format "After chain removal: setup WNS %.3f TNS %.3f ns at slow" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
repair_timing -setup -setup_margin 0.20 -repair_tns 20 -skip_buffering
remove_rebuffer_chains 3
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

# Each macro input and each gate that a macro drives gets a diode beside
# it (macro_diodes.tcl), after the repairs that restring those nets
global_route -start_incremental
macro_diodes "Global route"
global_route -end_incremental -congestion_report_file $reports/groute_congestion_diodes.rpt

# The margin leaves room for the wires that detailed routing lengthens.
# Diodes only: a jumper to a higher layer parts a pin from the diode
# beside it on the layers below the jumper, so on an SRAM input the
# macro's own wiring and the wire up to the jumper count unprotected.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.txt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/groute_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/groute_hold.txt
report_clock_figures
puts [format "After repair: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

write_db $build/9_groute.odb
