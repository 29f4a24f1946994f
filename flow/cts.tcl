# ============================================================================
# cts.tcl : clock trees, macro clock lead and timing repair
# ============================================================================

set stage_input 7_placed.odb
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/cts_measure.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would balance the SRAM clock pins with the registers and
# ignores pin latencies, so the pins leave clk_dsp here and get their own
# early tree once the register tree stands.
set clock_net [$block findNet clk_dsp]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "Macro clock pins taken off clk_dsp: [llength $macro_clock_pins]"

# ============================================================================
# Register trees
# ============================================================================

# Leaves take at most 7 sinks, one below Liberty's fanout limit of 8, so an
# ECO flop can join any leaf. Dummy loads would take that free slot.
clock_tree_synthesis \
    -root_buf                     sg13g2_buf_16 \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size         7 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     100 \
    -dont_use_dummy_load \
    -repair_clock_nets

set leaf [largest_leaf]
puts "Largest clock leaf: $leaf sinks"
if {$leaf > 7} {
    error "a clock leaf drives $leaf sinks, more than 7"
}

# The tree builder leaves a few sinks on branch nets, up to 800 um from the
# branch buffer and often across a macro, where the clock slew breaks its
# limit once routed. Each such sink gets a buffer beside it.
set far_sinks 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 200 * $dbu} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name clock_sink_buffer_$far_sinks -net_name clock_sink_net_$far_sinks
        incr far_sinks
    }
}
puts "Clock sinks over 200 um from their driver, buffered: $far_sinks"

# ============================================================================
# Macro tree
# ============================================================================

# The trunk from the clk_dsp pin ends where the register and clock-gate
# trees part; the macro tree starts there.
set tap_net $clock_net
while 1 {
    set loads {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        break
    }
    set tap_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
puts "Macro tree tapped from [$tap_net getName]"

proc add_clock_buffer {name master x y input_net} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

# One buffer beside each macro's clock pins, 12 um off the pin edge
set macro_sinks {}
foreach iterm $macro_clock_pins {
    dict lappend pins_of [$iterm getInst] $iterm
}
dict for {macro iterms} $pins_of {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $iterms]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $iterms]}]
    }
    set macro_box [$macro getBBox]
    set y [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2.0 / $dbu ? $y - 12 : $y + 12}]
    set name macro_clock_[lindex [split [$macro getName] /] 0]
    lappend macro_sinks [list $name $x $y $iterms]
}

# Tree by recursive bisection of the macro buffers, with a driver at each
# group's centre. A group splits into columns first and splits along y only
# once it is one column, so the drivers stay in the macro-free middle band
# and no branch crosses a macro. Split along the wider side, as run 009 did,
# the west group {cb0 cb1 fw0 fw1} split north-south, its drivers stood in
# line with the cb macros, and the routed nets detoured around them: 1,269 um
# for a 600 um estimate at macro_clock_root_0. The west macros then lost up
# to 0.3 ns of lead against the east ones after routing.
proc build_macro_tree {sinks name input_net} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[llength $sinks] == 1} {
        lassign [lindex $sinks 0] leaf_name leaf_x leaf_y iterms
        set net [add_clock_buffer $leaf_name sg13g2_buf_8 $leaf_x $leaf_y $input_net]
        foreach iterm $iterms {
            $iterm connect $net
        }
        return
    }
    set net [add_clock_buffer $name sg13g2_buf_16 $x $y $input_net]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set sorted [lsort -real -index [expr {$width > 50 ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    build_macro_tree [lrange $sorted 0 [expr {$half - 1}]] ${name}_0 $net
    build_macro_tree [lrange $sorted $half end] ${name}_1 $net
}

build_macro_tree $macro_sinks macro_clock_root $tap_net
set root [$block findInst macro_clock_root]
puts "Macro tree: [llength $macro_sinks] macros, root at [lmap value [$root getLocation] {expr {$value / $dbu}}] um"

# ============================================================================
# Clock slew
# ============================================================================

# The trees are built to 0.20 ns at slow on the placement estimate, under
# the SDC's 0.25 ns, because routing, fill and sign-off's 150 ps check at the
# typical corner all come on top of it.
file mkdir $build/reports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slew $build/reports/cts_clock_slew_built.txt "Clock tree as built"
mend_clock_slew 0.20 1 {}
estimate_parasitics -placement

# ============================================================================
# Macro clock lead
# ============================================================================

estimate_parasitics -placement

# Delay cells ahead of the macro tree root bring the mean lead of the SRAM
# clock pins on the register leaves below 1.0 ns at the slow corner on
# placement estimates, each cell taking off about 0.29 ns. In run 009 the
# macros whose branches did not detour came out of routing 0.11 to 0.13 ns
# further ahead than this estimate (1.153-1.177 ns here, 1.265-1.307 ns on
# the extracted layout), so a lead just under 1.0 ns here lands near the
# 1.0 ns that the design review asks for. On run 009's placement this gave
# leads of 0.956 to 1.028 ns on each macro's own registers, with the SRAM
# hold met by at least 0.389 ns at slow and 0.136 ns at fast. The SRAM read
# paths, which had over 1.0 ns of slack at 1.3 ns of lead, pay for the lead.
set lead_limit  1.0
set delay_cells 0
while 1 {
    lassign [macro_lead slow] mean leads
    set lead [expr {[tcl::mathop::+ {*}[dict values $leads]] / [dict size $leads]}]
    puts [format "Macro lead at slow with %d delay cells: %.3f ns" $delay_cells $lead]
    if {$lead < $lead_limit || $delay_cells == 8} {
        break
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins macro_clock_root/A] \
        -location [lmap value [$root getLocation] {expr {$value / $dbu}}] \
        -buffer_name macro_clock_delay_$delay_cells -net_name macro_clock_delay_${delay_cells}_net
    incr delay_cells
    estimate_parasitics -placement
}

detailed_placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only now; the test controls are then freed again so that hold
# repair sees the shift paths.
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    error "STA-$id $message (in [info script])"
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_only ::sta::sta_warn
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
report_clock_figures
report_clock_skew
puts [format "Before repair: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# ============================================================================
# Timing repair
# ============================================================================

# The slew margin keeps data edges near 0.8 ns on the estimate, so that
# routing and the fill's capacitance leave them under the SDC's 1.0 ns.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_figures
report_clock_skew
puts [format "After repair: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
puts "Largest clock leaf: [largest_leaf] sinks"

write_db $build/8_cts.odb
