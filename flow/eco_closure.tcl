# ============================================================================
# eco_closure.tcl : last repair of pins and paths on the routed layout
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

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ============================================================================
# Violations
# ============================================================================

# repair_design judges a routed net by its Steiner estimate, which misses the
# detours around the macros, so the misses of the extracted layout are
# listed here and mended one net at a time. The list is taken on the
# extraction with grounded fill and 10% more capacitance, so that a pin within
# 10% of its limit is mended too: this stage's own rerouting moves the
# coupling of the nets beside the ones it changes. A trial that listed with
# 3% left two pins over after its reroute of 141 nets (a buf_1 net from 0.290
# to 0.308 pF).
set filled $::env(ECO_FILLED)
read_corner_spefs_with_margin $filled/final.spef 0.10

proc list_violators {path} {
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $path
    set report [open $path]
    set violators {}
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]
            && $name ni $violators} {
            lappend violators $name
        }
    }
    close $report
    return $violators
}

# Clock pins are the tree's to mend, never the data repair's
proc split_violators {violators} {
    set data {}
    set clock {}
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            error "eco_closure.tcl: $name is neither one instance pin nor a port"
        }
        if {[llength [get_property $pin clocks]]} {
            lappend clock $name
        } else {
            lappend data $name
        }
    }
    return [list $data $clock]
}

lassign [split_violators [list_violators $reports/${round}_before.txt]] violators clock_violators
puts "Pins over their slew or capacitance limit with 10% more capacitance: [llength $violators] data, [llength $clock_violators] clock"

# ============================================================================
# Snapshot
# ============================================================================

eco_snapshot
eco_start_incremental

# ============================================================================
# Drivers
# ============================================================================

# A data net with a pin over its limit has its driver sized up one step at a
# time, listed again after each pass, for up to three passes. A net that is
# still over then gets a buffer for all its loads. Macro inputs get a buffer
# of their own below.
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

# Cell or macro output that drives a listed pin's net, or "" for an input
# port
proc net_driver {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
        if {[llength $pin] != 1} {
            return ""
        }
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] != 1} {
        return ""
    }
    return $driver
}

set resized 0
set buffered 0
set mended_drivers {}
set pending $violators
for {set pass 1} {$pass <= 3 && [llength $pending]} {incr pass} {
    set drivers {}
    foreach name $pending {
        set driver [net_driver $name]
        if {$driver ne "" && [get_full_name $driver] ni $drivers} {
            lappend drivers [get_full_name $driver]
        }
    }
    set changed 0
    foreach name $drivers {
        set inst [get_cells -of_objects [get_pins $name]]
        set cell [stronger_cell [get_property $inst ref_name]]
        if {$cell ne ""} {
            replace_cell $inst $cell
            incr resized
            incr changed
        }
        lappend mended_drivers [get_full_name $inst]
    }
    lassign [split_violators [list_violators $reports/${round}_pass$pass.txt]] pending
    puts "Driver pass $pass: $changed drivers sized up, [llength $pending] data pins still over with 10% more capacitance"
    if {!$changed} {
        break
    }
}

# A net still over gets a buf_8 for all its loads. Beside a gate that has no
# stronger variant, so that the gate drives a short stub and the buf_8 the
# long wire: run 031 put the buffer halfway to loads 490 um away, and the
# nand2_2 of cg_covariance.enable then drove 315 um to it at 1.00 ns of slew
# with fill. A macro output's buffer goes halfway to loads over 200 um away.
set still_over {}
foreach name $pending {
    set driver [net_driver $name]
    if {$driver ne "" && [get_full_name $driver] ni $still_over} {
        lappend still_over [get_full_name $driver]
    }
}
foreach name $still_over {
    set driver [get_pins $name]
    set net [get_nets -of_objects $driver]
    lassign [pin_location $driver] driver_x driver_y
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set x_sum 0.0
    set y_sum 0.0
    foreach load $loads {
        lassign [pin_location $load] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {$x_sum / [llength $loads]}]
    set y [expr {$y_sum / [llength $loads]}]
    set macro_driver [[[sta::sta_to_db_pin $driver] getInst] isBlock]
    if {$macro_driver && abs($x - $driver_x) + abs($y - $driver_y) > 200} {
        set location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
    } else {
        set location [list $driver_x $driver_y]
    }
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location \
        -buffer_name eco_pin_buffer_$buffered -net_name eco_pin_net_$buffered
    puts "Data net buffered after three passes: [get_full_name $net] ([get_property [get_cells -of_objects $driver] ref_name])"
}

# ============================================================================
# Bounded analysis
# ============================================================================

# The block is timed with its metal fill drawn as grounded wires on late
# paths and without fill on early paths, so repair reads the fill stage's
# extraction of this layout with -max and the unfilled one with -min.
foreach corner {slow fast} {
    read_spef -corner $corner -max $filled/final_$corner.spef
    read_spef -corner $corner -min $build/${round}_$corner.spef
}

# A clock pin over the limit on the bounded analysis stops the round: the
# tree has to be mended at its own stages, with the SRAM lead measured again.
# The clock nets are read here, since report_check_types does not apply the
# SDC's -clock_path limit to clock pins.
set clock_over {}
foreach entry [clock_nets_by_slew] {
    lassign $entry driver worst worst_pin loads
    if {$worst <= 0.25} {
        break
    }
    lappend clock_over [format "%s at %.3f ns" [get_full_name $worst_pin] $worst]
}
if {[llength $clock_over]} {
    error "eco_closure.tcl: [llength $clock_over] clock nets over 0.25 ns with fill, at [join $clock_over {, }]"
}
report_clock_slew $reports/${round}_clock_slew.txt "Closure with fill"

# ============================================================================
# Loads
# ============================================================================

# A macro input over its limit gets a buffer of its own beside it
foreach name $violators {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"
        || ![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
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

# Placement repair left weakest-strength gates and buffers on nets that
# routing made long (run 010's worst path: a buf_1 into 193 fF at 1.2 ns of
# slew, then a mux2_1 into 230 fF). A gate near the critical paths with a slow
# edge takes the next drive strength before the path repair, so that its
# delay holds when neighbouring wires move.
#
# A gate that has no stronger variant gets a buffer beside its output, which
# then drives the net. Run 021's worst path on the bounded analysis ended in
# such a gate: an xor2_1 of the covariance right product into 120 fF and
# 260 um of wire at 1.77 ns of slew (1.47 ns of delay), at +0.018 ns. The
# list of candidates is taken before any change, so that a buffer added here
# is not judged again, and a driver that the pin step sized or buffered is
# left alone, since the extraction still gives it its old load.
set weak_drivers 0
set weak_buffered 0
set weak_outputs {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match *sdfrb* $master] || [string match *fill* $master] || [string match *antenna* $master]} {
        continue
    }
    if {[get_full_name $inst] in $mended_drivers} {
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
    set cell [stronger_cell $master]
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

# Run 010's closure claimed +0.112 ns and its routed layout gave +0.037 ns at
# sign-off, so the reroute of 35 nets cost 0.075 ns. On the bounded analysis
# the margin of 0.15 ns leaves that loss and a reserve of 0.05 ns for
# revision B, whose metal-only ECO reroutes about 155 nets and can resize
# nothing. Gates are resized before any buffer is added.
set_dont_use [get_lib_cells */sg13g2_buf_1]
eco_repair_setup -setup_margin 0.15 -repair_tns 100 -skip_buffering
eco_repair_setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
puts [format "Repaired: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# ============================================================================
# Legalization and routing
# ============================================================================

eco_legalize
# A macro net that repair buffered gets a diode beside its new pins
macro_diodes "ECO"
eco_release_changed_nets $reports/${round}_congestion.rpt
eco_detail_route $reports/$round

write_db $build/$::env(ECO_OUTPUT)
