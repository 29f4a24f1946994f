# ============================================================================
# clock_limit_probe.tcl : is the clock-path slew limit checked
# ============================================================================

set_thread_count 1
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
read_db /var/cache/rim-rel-build/filltime/rim/final.odb
read_spef -corner slow -max /var/cache/rim-rel-build/filltime/rim/filled/final_slow.spef
read_spef -corner slow -min /var/cache/rim-rel-build/filltime/rim/none/final_slow.spef
set ::clock_tree_built 1
read_sdc /work/main/runs/025-trial/rim_limits.sdc
set pin [sta::find_pin clkbuf_leaf_262_clk_dsp_regs/A]
puts "A: before timing: violators [sta::max_slew_violation_count]"
report_checks -path_delay max > /dev/null
puts "B: after report_checks: violators [sta::max_slew_violation_count]"
puts "pin slew [get_property $pin slew_max] clocks [get_full_name [get_property $pin clocks]]"
puts "is_clock [get_property $pin is_clock]"
report_check_types -max_slew -verbose
foreach clock {clk_dsp hclk} {
    set_max_transition -clock_path 0.25 [get_clocks $clock]
}
puts "C: per clock: violators [sta::max_slew_violation_count]"
set_max_transition -clock_path -rise 0.25 [all_clocks]
set_max_transition -clock_path -fall 0.25 [all_clocks]
puts "D: rise and fall: violators [sta::max_slew_violation_count]"
set_max_transition -data_path 0.9 [all_clocks]
puts "E: data_path 0.9 on clocks: violators [sta::max_slew_violation_count]"
set_max_transition 0.25 [current_design]
puts "F: design 0.25: violators [sta::max_slew_violation_count]"
report_check_types -max_slew -violators -digits 3 > /var/cache/rim-trial13-measure/probe/design025.rpt
set source [open /var/cache/rim-trial13-measure/rim-func-slow-filled/clock_pins.tsv]
gets $source
while {[gets $source line] >= 0} {
    lassign [split $line \t] name slew net driver cell fanout wire cap
    if {$slew <= 0.20} { continue }
    set driver_pin [sta::find_pin $driver]
    set driver_slew [expr {$driver_pin eq "NULL" || $driver_pin eq "" ? "-" : [get_property $driver_pin slew_max]}]
    puts "cause $name $slew driver $driver $cell out_slew $driver_slew fanout $fanout wire $wire cap $cap"
}
close $source
