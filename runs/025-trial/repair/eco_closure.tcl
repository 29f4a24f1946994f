# ============================================================================
# eco_closure.tcl : trial closure repair to the data slew limit
# ============================================================================

# Trial copy of flow/eco_closure.tcl for run 025, read with the trial's
# rim.sdc through SDC_FILE. The measures, violations, drivers, loads and
# clock network sections are new, and the weak-driver step also skips clock
# pins and the drivers mended above. Fanout, path repair and routing are the
# flow's.

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
set round [file rootname $::env(ECO_OUTPUT)]
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/parasitics.tcl
source $::env(RIM_ROOT)/flow/eco_common.tcl

set reports $build/reports
file mkdir $reports

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set data_limit  1.0
set clock_limit 0.25

# ============================================================================
# Measures
# ============================================================================

# Standard cells without fill, decap or macros, as the floorplan check counts
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]
            || [string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [expr {100.0 * ([cell_area] + $macro_area) / $core_area}]
}

# OpenSTA's slew check ignores set_max_transition -clock_path, so the clock
# pins are read one by one: every pin of every clock net.
proc clock_pins_over {limit path} {
    set report [open $path w]
    set over 0
    set worst 0.0
    foreach net [get_nets -hierarchical *] {
        if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                puts $report [format "%-60s %.3f" [get_full_name $pin] $slew]
                incr over
            }
        }
    }
    close $report
    return [list $over $worst]
}

# ============================================================================
# Violations
# ============================================================================

# The list is taken on the grounded-fill extraction with 10% more
# capacitance, as the flow's closure takes it.
set filled $::env(ECO_FILLED)
read_corner_spefs_with_margin $filled/final.spef 0.10
report_check_types -max_slew -max_capacitance -violators > $reports/${round}_before.txt
set report [open $reports/${round}_before.txt]
set listed [dict create]
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        dict set listed $name 1
    }
}
close $report

# Ports stop the round, since nothing here can mend them. Clock pins are
# left to the tree and only counted below.
set violators {}
set skipped_clock 0
foreach name [dict keys $listed] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco_closure.tcl: $name is not one instance pin"
    }
    if {[llength [get_property $pin clocks]]} {
        incr skipped_clock
        continue
    }
    lappend violators $name
}
puts "Data pins over their slew or capacitance limit with 10% more capacitance: [llength $violators]"
puts "Clock pins in that list, left alone: $skipped_clock"

# Bounded analysis
foreach corner {slow fast} {
    read_spef -corner $corner -max $filled/final_$corner.spef
    read_spef -corner $corner -min $build/${round}_$corner.spef
}

lassign [clock_pins_over $clock_limit $reports/${round}_clock_before.txt] clock_over clock_worst
puts [format "Clock pins over %.2f ns before repair: %d, slowest %.3f ns" $clock_limit $clock_over $clock_worst]

# ============================================================================
# Snapshot
# ============================================================================

eco_snapshot
set area_before [cell_area]
set utilization_before [utilization]

# ============================================================================
# Drivers
# ============================================================================

eco_start_incremental

proc stronger_cells {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> base strength]} {
        return {}
    }
    set cells {}
    foreach candidate {2 4 8 16} {
        if {$candidate > $strength && [llength [get_lib_cells -quiet */$base$candidate]] > 0} {
            lappend cells $base$candidate
        }
    }
    return $cells
}

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A cell with a pin on a clock network (a register, latch or clock gate) is
# never resized, because its clock pin load moves the leaf's arrival.
proc on_clock_network {inst} {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# The drivers are sized on the bounded analysis to 0.9 ns, which stands for
# the 10% of capacitance that the list was taken with. The smallest stronger
# variant that reaches it is kept. A net that no variant brings there gets a
# buffer among its slow loads when the wire is what slows them, else beside
# its driver for all loads. A net listed for capacitance alone, or listed
# only with the margin, takes the driver's buffer too.
set slew_target [expr {0.9 * $data_limit}]

set nets {}
set macro_loads {}
foreach name $violators {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[get_property $pin direction] eq "input" && [[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        lappend macro_loads $name
        continue
    }
    if {$net ni $nets} {
        lappend nets $net
    }
}

set mend_log [open $reports/${round}_mended.txt w]
set resized 0
set buffered 0
set changed_insts {}
foreach net_name $nets {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "eco_closure.tcl: net $net_name has [llength $driver] instance drivers"
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set before [net_slew $net]
    set sized ""
    if {![on_clock_network $inst] && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        foreach cell [stronger_cells $master] {
            replace_cell $inst $cell
            if {[net_slew $net] < $slew_target} {
                set sized $cell
                break
            }
        }
        if {$sized eq "" && [llength [stronger_cells $master]]} {
            replace_cell $inst $master
        }
    }
    if {$sized ne ""} {
        incr resized
        lappend changed_insts [get_full_name $inst]
        puts $mend_log [format "resize  %-50s %-18s %-18s %.3f -> %.3f ns" $net_name $master $sized $before [net_slew $net]]
        continue
    }

    incr buffered
    lappend changed_insts [get_full_name $inst]
    set driver_slew [get_property $driver slew_max]
    set far {}
    set x_sum 0.0
    set y_sum 0.0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        if {[get_property $load slew_max] >= $slew_target} {
            lassign [pin_location $load] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            lappend far $load
        }
    }
    if {$driver_slew >= $slew_target || ![llength $far] || [[sta::sta_to_db_inst $inst] isBlock]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [pin_location $driver] \
            -buffer_name eco_pin_buffer_$buffered -net_name eco_pin_net_$buffered
        puts $mend_log [format "driver  %-50s %-18s %-18s %.3f ns at the driver" $net_name $master buf_8 $driver_slew]
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
        -location [list [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]] \
        -buffer_name eco_pin_buffer_$buffered -net_name eco_pin_net_$buffered
    puts $mend_log [format "loads   %-50s %-18s %-18s %.3f ns at the driver, %d loads" $net_name $master buf_8 \
                        $driver_slew [llength $far]]
}

# ============================================================================
# Loads
# ============================================================================

# A macro input has a tighter limit of its own, so it gets a buffer beside it
set macro_buffered 0
foreach name $macro_loads {
    set pin [get_pins $name]
    incr buffered
    incr macro_buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [pin_location $pin] \
        -buffer_name eco_pin_buffer_$buffered -net_name eco_pin_net_$buffered
    puts $mend_log [format "macro   %-50s buf_4" $name]
}
close $mend_log
puts "ECO pins: [llength $nets] nets, $resized drivers resized, [expr {$buffered - $macro_buffered}] net buffers and $macro_buffered macro input buffers inserted"

# ============================================================================
# Fanout
# ============================================================================

# A driver over Liberty's fanout limit hands its farther half of loads to a
# buffer placed among them.
report_check_types -max_fanout -violators > $reports/${round}_fanout_before.txt
set report [open $reports/${round}_fanout_before.txt]
set crowded {}
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9]+\s+[0-9]+\s+\(VIOLATED\)} $line -> name]} {
        lappend crowded $name
    }
}
close $report
puts "Drivers over the fanout limit: [llength $crowded]"

foreach name $crowded {
    set driver [get_pins $name]
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        lassign [pin_location $load] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
    }
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set x_sum 0.0
    set y_sum 0.0
    set pins {}
    foreach entry $far {
        lassign $entry distance x y load
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        lappend pins $load
    }
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]] \
        -buffer_name eco_pin_buffer_$buffered -net_name eco_pin_net_$buffered
}

# ============================================================================
# Timing
# ============================================================================

# Near-critical gates with a slow edge take the next drive strength before
# the path repair, as in the flow. Clock pins and the drivers mended above
# are left out. A driver that was given a buffer keeps the slew of its old
# load in this session, because the extracted parasitics stay on its pin, so
# it would be buffered a second time.
set weak_drivers 0
set weak_buffered 0
set weak_outputs {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match *sdfrb* $master] || [string match *fill* $master] || [string match *antenna* $master]
        || [get_full_name $inst] in $changed_insts} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack > 0.5 || [get_property $pin slew_max] < 0.6} {
            continue
        }
        lappend weak_outputs [list $inst $master $pin]
    }
}
foreach entry $weak_outputs {
    lassign $entry inst master pin
    set cell [lindex [stronger_cells $master] 0]
    if {$cell ne ""} {
        replace_cell $inst $cell
        incr weak_drivers
    } else {
        incr weak_buffered
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location [pin_location $pin] \
            -buffer_name eco_weak_buffer_$weak_buffered -net_name eco_weak_net_$weak_buffered
        puts "Weak driver buffered: [get_full_name $pin] ($master)"
    }
}
puts "Weak drivers on near-critical paths resized: $weak_drivers, buffered: $weak_buffered"

set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering
repair_timing -setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
puts [format "Repaired: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# ============================================================================
# Clock networks
# ============================================================================

# No cell that was added or changed may drive a clock net
set block [ord::get_db_block]
set on_clock 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            puts "Changed cell on a clock net: $name drives [$net getName]"
            incr on_clock
        }
    }
}
if {$on_clock} {
    error "eco_closure.tcl: $on_clock added or resized cells drive clock nets"
}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
puts [format "Closure cells: %d added, %d resized in all" \
          [expr {[llength [$block getInsts]] - [dict size $::eco_masters]}] $changed]
puts [format "Standard-cell area %.0f um2 before, %.0f um2 after (%+.0f um2); utilization %.2f%% before, %.2f%% after" \
          $area_before [cell_area] [expr {[cell_area] - $area_before}] $utilization_before [utilization]]

# ============================================================================
# Legalization and routing
# ============================================================================

eco_legalize
eco_release_changed_nets $reports/${round}_congestion.rpt
eco_detail_route $reports/$round

write_db $build/$::env(ECO_OUTPUT)
