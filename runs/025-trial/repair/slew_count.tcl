# ============================================================================
# slew_count.tcl : data and clock pins over the trial limits
# ============================================================================

# Trial script of run 025. One mode and corner of a final layout, timed in
# bounds as the filled timing times it (grounded fill on late paths, none on
# early paths), with the trial's rim.sdc. OpenSTA's slew check ignores
# set_max_transition -clock_path, so clock pins are read one by one.

set_thread_count $::env(NUM_CORES)
set corner $::env(COUNT_CORNER)
set output $::env(COUNT_OUTPUT)
set data_limit  1.0
set clock_limit 0.25

# ============================================================================
# Layout and bounds
# ============================================================================

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(COUNT_DB)
read_spef -corner $corner -max $::env(COUNT_LATE)
read_spef -corner $corner -min $::env(COUNT_EARLY)

set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    error "STA-$id $message (in [info script])"
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_only ::sta::sta_warn

# ============================================================================
# Data pins
# ============================================================================

report_check_types -max_slew -violators -digits 3 > $output.violators
set report [open $output.violators]
set lines [split [read $report] \n]
close $report
set listed [dict create]
foreach line $lines {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
        if {![dict exists $listed $name] || $slew > [lindex [dict get $listed $name] 1]} {
            dict set listed $name [list $limit $slew]
        }
    } elseif {[string match *VIOLATED* $line]} {
        error "slew_count.tcl: unparsed report line: $line"
    }
}
if {[dict size $listed] != [sta::max_slew_violation_count]} {
    error "slew_count.tcl: [dict size $listed] pins read from the report, [sta::max_slew_violation_count] counted by OpenSTA"
}

set result [open $output w]
set data_over 0
set liberty_over 0
set data_worst 0.0
foreach name [dict keys $listed] {
    lassign [dict get $listed $name] limit slew
    set pin [get_pins -quiet $name]
    set kind port
    set driver "-"
    set driver_cell "-"
    if {[llength $pin] == 1} {
        set kind [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] == 1} {
            set driver [get_full_name $drivers]
            set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
        }
    }
    if {$limit < $data_limit} {
        incr liberty_over
    } else {
        incr data_over
        set data_worst [expr {max($data_worst, $slew)}]
    }
    puts $result [format "%-6s %-60s limit %.3f slew %.3f driver %s %s" $kind $name $limit $slew $driver $driver_cell]
}

# ============================================================================
# Clock pins
# ============================================================================

set clock_over 0
set clock_worst 0.0
set clock_worst_pin ""
foreach net [get_nets -hierarchical *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $clock_worst} {
            set clock_worst $slew
            set clock_worst_pin [get_full_name $pin]
        }
        if {$slew > $clock_limit} {
            puts $result [format "clock  %-60s limit %.3f slew %.3f" [get_full_name $pin] $clock_limit $slew]
            incr clock_over
        }
    }
}
if {$clock_worst_pin eq ""} {
    error "slew_count.tcl: no pin on a clock net"
}
close $result

set summary [format "count  %s %s  data over %.2f ns %d (slowest %.3f ns)  under a tighter Liberty limit %d  clock over %.2f ns %d (slowest %.3f ns at %s)" \
                 $::env(RIM_MODE) $corner $data_limit $data_over $data_worst $liberty_over \
                 $clock_limit $clock_over $clock_worst $clock_worst_pin]
puts $summary
set file [open $output.summary w]
puts $file $summary
close $file
