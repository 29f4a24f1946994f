# ============================================================================
# antenna_eco.tcl : buffers beside SRAM inputs at antenna risk
# ============================================================================

# A diode beside an SRAM input protects its gate only from the layer at
# which the routed wire joins it. Where detailed routing joins the diode
# through a higher metal than the pin's trunk (run 036: a Metal4 stub under
# a Metal3 trunk of 340 um to fw2/u_ram/A_BIST_ADDR[1]), the SRAM gate sees
# the trunk alone. Each pin that antenna_pins.py lists gets a buffer of its
# own just past the pin-edge halo, so the SRAM gate is left with a net of a
# few tens of microns and the long wire ends on the buffer's input, whose
# gate has no SRAM metal in front of it and a diode beside it.

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
set round [file rootname $::env(ECO_OUTPUT)]
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/parasitics.tcl
source $::env(RIM_ROOT)/flow/eco_common.tcl
source $::env(RIM_ROOT)/flow/macro_diodes.tcl

set reports $build/reports
file mkdir $reports

# ============================================================================
# Pins
# ============================================================================

set listing [open $::env(ANTENNA_PINS)]
set pins {}
foreach line [split [read $listing] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line name net layer ratio
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || ![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        error "antenna_eco.tcl: $name is not one SRAM pin"
    }
    lappend pins [list $pin $ratio $layer]
}
close $listing
puts "Antenna ECO: [llength $pins] SRAM pins listed"

read_corner_spefs $build/$round.spef

proc report_stage {label} {
    puts [format "%s: setup WNS %.3f TNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" $label \
              [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
              [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
report_stage "Routed"

# ============================================================================
# Buffers
# ============================================================================

eco_snapshot
eco_start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {$::env(RIM_HALO_PIN) * $dbu}]
set buffered 0
foreach entry $pins {
    lassign $entry pin ratio layer
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    lassign [macro_diode_pin_xy $iterm] x y
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - $halo - 4 * 3.78 * $dbu}]
    } else {
        set y [expr {[$box yMax] + $halo + 4 * 3.78 * $dbu}]
    }
    puts [format "Antenna ECO: %s, %.1f on %s, setup slack %.3f ns, hold slack %.3f ns" [get_full_name $pin] \
              $ratio $layer [get_property $pin slack_max] [get_property $pin slack_min]]
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name antenna_buffer_$buffered -net_name antenna_net_$buffered
}

# ============================================================================
# Legalization and routing
# ============================================================================

eco_legalize
macro_diodes "Antenna ECO"
eco_release_changed_nets $reports/${round}_congestion.rpt
eco_detail_route $reports/$round

# Each SRAM pin's distance to its new driver after legalization
foreach entry $pins {
    set iterm [sta::sta_to_db_pin [lindex $entry 0]]
    lassign [macro_diode_pin_xy $iterm] x y
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        error "antenna_eco.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    lassign [macro_diode_pin_xy $driver] dx dy
    puts [format "Antenna ECO: %s/%s driven by %s (%s) from %.1f um" [[$iterm getInst] getName] \
              [[$iterm getMTerm] getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
              [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]]
}

estimate_parasitics -global_routing
report_stage "Buffered, every net on global-route estimates"

write_db $build/$::env(ECO_OUTPUT)
