# ============================================================================
# eco_closure.tcl : last repair of pins and paths on the routed layout
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
set round [file rootname $::env(ECO_OUTPUT)]
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/parasitics.tcl

set reports $build/reports
file mkdir $reports

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ============================================================================
# Violations
# ============================================================================

# repair_design judges a routed net by its Steiner estimate, which misses the
# detours around the macros, so the misses of the extracted layout are
# listed here and mended one pin at a time. The list is taken on the
# extraction with 3% more capacitance, so that a pin within about 3% of its
# limit is mended too: this stage's own rerouting moves the coupling of the
# nets beside the ones it changes.
read_corner_spefs_with_margin $build/$round.spef 0.03
report_check_types -max_slew -max_capacitance -violators > $reports/${round}_before.txt
set report [open $reports/${round}_before.txt]
set violators {}
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]
        && $name ni $violators} {
        lappend violators $name
    }
}
close $report
puts "Pins over their slew or capacitance limit with 3% more capacitance: [llength $violators]"
read_corner_spefs $build/$round.spef

# ============================================================================
# Snapshot
# ============================================================================

set block [ord::get_db_block]

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Drivers
# ============================================================================

set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER) \
    -clock $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental


# A driver over its limit takes the next drive strength of its cell, or else
# a buffer beside it for all its loads.
proc stronger_cell {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> base strength]} {
        return ""
    }
    foreach candidate {2 4 8 16} {
        if {$candidate > $strength && [llength [get_lib_cells -quiet */$base$candidate]] > 0} {
            return $base$candidate
        }
    }
    return ""
}

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set mended_nets {}
set resized 0
set buffered 0
foreach name $violators {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco_closure.tcl: $name is not one instance pin"
    }
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    set net [get_nets -of_objects $pin]
    set cell [stronger_cell [get_property $inst ref_name]]
    if {$cell ne ""} {
        replace_cell $inst $cell
        incr resized
    } else {
        incr buffered
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [pin_location $pin] \
            -buffer_name eco_pin_buffer_$buffered -net_name eco_pin_net_$buffered
    }
    lappend mended_nets [get_full_name $net]
}

# ============================================================================
# Loads
# ============================================================================

# A macro input, or a load whose driver was not changed above, gets a buffer
# of its own beside it.
foreach name $violators {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set on_macro [[[sta::sta_to_db_pin $pin] getInst] isBlock]
    if {!$on_macro && [get_full_name $net] in $mended_nets} {
        continue
    }
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [pin_location $pin] \
        -buffer_name eco_pin_buffer_$buffered -net_name eco_pin_net_$buffered
}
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

puts "ECO pins: $resized drivers resized, $buffered buffers inserted"

# ============================================================================
# Timing
# ============================================================================

# In run 009, slack claimed by a repair round that changed 56 nets came out
# 0.23 ns lower once they were routed, and held for a round that changed 13.
# This round changes few nets, and repairs to a margin of 0.1 ns.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_timing -setup -setup_margin 0.10 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
puts [format "Repaired: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# ============================================================================
# Legalization and routing
# ============================================================================

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $signatures $name]} {
        continue
    }
    if {[dict get $signatures $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets to reroute"

global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt

set route_options [list \
    -output_drc            $reports/${round}_drc.rpt \
    -droute_end_iter       30 \
    -drc_report_iter_step  10 \
    -verbose               1]

detailed_route {*}$route_options

set rounds 0
while {[check_antennas -report_file $reports/${round}_antennas.txt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options
    incr rounds
}

write_db $build/$::env(ECO_OUTPUT)
