# ============================================================================
# fill_classes.tcl : net classes and geometry for the fill generator
# ============================================================================

# setup.tcl reads the stage's database from RIM_BUILD, so it is pointed at
# the folder of the database that is filled.
set ::clock_tree_built 1
set ::env(RIM_BUILD) [file dirname $::env(FILL_DB)]
set stage_input [file tail $::env(FILL_DB)]
source $::env(RIM_ROOT)/flow/setup.tcl

set block     [ord::get_db_block]
set threshold $::env(FILL_SLACK_THRESHOLD)
set output    [open $::env(FILL_CLASSES).new w]

# Net names are written without DEF escapes, as the generator reads them
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set die [$block getDieArea]
puts $output "# fill_classes.tcl: net classes and geometry of $::env(FILL_DB)"
puts $output "threshold $threshold"
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ============================================================================
# Macros and pin-access bands
# ============================================================================

# The band covers the pin-edge halo and the band beyond it that the spare
# cells keep free, along the whole pin edge.
set band_depth [expr {round(($::env(RIM_HALO_PIN) + $::env(RIM_SPARE_PIN_BAND)) * [$block getDbUnitsPerMicron])}]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]

    # Pin edge: the edge that most signal pins touch
    foreach edge {south north west east} {
        set touching($edge) 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] == $y0} { incr touching(south) }
        if {[$pin yMax] == $y1} { incr touching(north) }
        if {[$pin xMin] == $x0} { incr touching(west) }
        if {[$pin xMax] == $x1} { incr touching(east) }
    }
    set pin_edge south
    foreach edge {north west east} {
        if {$touching($edge) > $touching($pin_edge)} {
            set pin_edge $edge
        }
    }
    if {$touching($pin_edge) == 0} {
        error "fill_classes.tcl: no signal pin of [$inst getName] lies on its outline"
    }

    switch $pin_edge {
        south { set band [list $x0 [expr {$y0 - $band_depth}] $x1 $y0] }
        north { set band [list $x0 $y1 $x1 [expr {$y1 + $band_depth}]] }
        west  { set band [list [expr {$x0 - $band_depth}] $y0 $x0 $y1] }
        east  { set band [list $x1 $y0 [expr {$x1 + $band_depth}] $y1] }
    }
    puts $output "macro [$inst getName] $x0 $y0 $x1 $y1 $pin_edge"
    puts $output "band [$inst getName] [join $band]"
    incr macros
}
if {$macros == 0} {
    error "fill_classes.tcl: no macro in $::env(FILL_DB)"
}

# ============================================================================
# Filler stretches
# ============================================================================

# Runs of abutting filler cells in one row, where Metal1 fill may lie
# between the rails
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend fillers [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
    }
}
set fillers [lsort -integer -index 1 $fillers]
set fillers [lsort -integer -index 0 $fillers]

set stretches 0
set run {}
foreach filler [concat $fillers {{{} {} {} {}}}] {
    lassign $filler y0 x0 x1 y1
    if {$run ne "" && [lindex $run 0] == $y0 && [lindex $run 2] == $x0} {
        lset run 2 $x1
        continue
    }
    if {$run ne ""} {
        lassign $run run_y0 run_x0 run_x1 run_y1
        puts $output "stretch $run_x0 $run_y0 $run_x1 $run_y1"
        incr stretches
    }
    set run $filler
}
if {$stretches == 0} {
    error "fill_classes.tcl: no filler cells in $::env(FILL_DB)"
}

# ============================================================================
# Clock nets
# ============================================================================

set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $output "clock [plain_name [$net getName]]"
        incr clock_nets
    }
}
if {$clock_nets == 0} {
    error "fill_classes.tcl: no clock net in $::env(FILL_DB)"
}

# Supply nets
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        puts $output "supply [plain_name [$net getName]]"
    }
}

# ============================================================================
# Critical nets
# ============================================================================

# Nets whose driver has a setup slack under the threshold at the slow corner,
# with the unfilled extraction
read_spef -corner slow $::env(RIM_BUILD)/[file rootname $stage_input]_slow.spef
set worst [sta::worst_slack -max -corner slow]

set critical 0
set drivers {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    lappend drivers $pin [get_nets -quiet -of_objects $pin]
}
foreach port [all_inputs] {
    lappend drivers $port [get_nets -quiet [get_full_name $port]]
}
foreach {driver net} $drivers {
    set slack [get_property $driver slack_max]
    if {$net eq "" || $slack eq "INF" || $slack eq "" || $slack >= $threshold} {
        continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
        continue
    }
    puts $output [format "critical %s %.4f" [plain_name [$db_net getName]] $slack]
    incr critical
}
close $output
file rename -force $::env(FILL_CLASSES).new $::env(FILL_CLASSES)

puts [format "fill_classes: worst setup slack %.3f ns at slow, %d clock nets, %d nets under %.3f ns, %d macros, %d filler stretches" \
          $worst $clock_nets $critical $threshold $macros $stretches]
