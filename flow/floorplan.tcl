# ============================================================================
# floorplan.tcl : outline, macros, keep-outs, pins and tracks
# ============================================================================

source $::env(RIM_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist clean-up
# ============================================================================

# ABC leaves buffers that placement repair would size or move anyway. All go
# before the outline is sized, and no clock tree exists yet for this to strip.
set cells_before [llength [$block getInsts]]
remove_buffers
puts "ABC buffers removed: [expr {$cells_before - [llength [$block getInsts]]}]"

repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# ============================================================================
# Outline
# ============================================================================

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set macro_area 0.0
set cell_area  0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin $name]]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
        incr flops
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
        error "flip-flop master $name has no scan twin"
    }
}

# Core for the final utilization: the scan netlist grows by repair at
# placement, then by the clock tree and timing repair.
set final_cells [expr {($cell_area + $scan_area) * (1 + $::env(RIM_PLACE_GROWTH)) * (1 + $::env(RIM_LATE_GROWTH))}]
set core_area   [expr {($macro_area + $final_cells) / $::env(RIM_UTILIZATION)}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set estimate_height [expr {round(sqrt($core_area / $::env(RIM_ASPECT)) / $row_height) * $row_height}]
set estimate_width  [expr {round($::env(RIM_ASPECT) * $estimate_height / $site_width) * $site_width}]
puts [format "Core estimate %.2f x %.2f um" $estimate_width $estimate_height]

# The outline was frozen with the RTL, so a later netlist keeps its core
# (389 rows) whatever the estimate gives.
set core_height 1470.42
set core_width  2940.96

puts [format "Cells %.0f um2 (%d flops), scan %.0f um2, final estimate %.0f um2, macros %.0f um2" \
          $cell_area $flops $scan_area $final_cells $macro_area]
puts [format "Core %.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]

set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x0  $margin_x
set core_y0  $margin_y
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ============================================================================
# Tracks
# ============================================================================

# Tracks follow the cells' own grid (site width across, 0.42 um along rows),
# which the platform's Metal1 to Metal5 pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# Macros
# ============================================================================

proc find_macro {block master_name instance_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [regexp "^${instance_name}\[./\]u_ram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name in $instance_name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set dual_port   [[ord::get_db] findMaster $::env(SRAM_DP)]
set single_port [[ord::get_db] findMaster $::env(SRAM_SP)]
set dp_width    [expr {[$dual_port getWidth] / double($dbu)}]
set dp_height   [expr {[$dual_port getHeight] / double($dbu)}]
set sp_height   [expr {[$single_port getHeight] / double($dbu)}]
set gap         $::env(RIM_ROW_GAP)

# Macro pins lie on the bottom edge in R0. Both rows sit flush with the east
# edge, the north row (R0) facing south and the south row (MX) facing north.
set x_column [expr {$core_x1 - $dp_width}]
foreach {north south} {sp0 sp1 fw2 fw3 fw0 fw1} {
    place_macro_at [find_macro $block $::env(SRAM_DP) $north] $x_column [expr {$core_y1 - $dp_height}] R0
    place_macro_at [find_macro $block $::env(SRAM_DP) $south] $x_column $core_y0 MX
    set row_west $x_column
    set x_column [expr {$x_column - $gap - $dp_width}]
}

# The chirp buffers face each other across the ingress channel, centred
# between the rows.
set channel_mid [expr {($core_y0 + $core_y1) / 2}]
set half_channel [expr {$::env(RIM_ISLAND_CHANNEL) / 2.0}]
set island_x [expr {$core_x0 + $::env(RIM_ISLAND_X)}]
place_macro_at [find_macro $block $::env(SRAM_SP) cb0] $island_x [expr {$channel_mid + $half_channel}] R0
place_macro_at [find_macro $block $::env(SRAM_SP) cb1] $island_x [expr {$channel_mid - $half_channel - $sp_height}] MX

# ============================================================================
# Keep-outs
# ============================================================================

# Rows are cut under each macro and around it by its halo: the pin edges
# (north and south) keep the wider one for pin access.
cut_rows -halo_width_x $::env(RIM_HALO_OTHER) -halo_width_y $::env(RIM_HALO_PIN)

# Soft blockages fill the channels between the row macros, so global
# placement leaves their mouths free for the wires that pass through.
foreach {west east} {fw0 fw2 fw2 sp0 fw1 fw3 fw3 sp1} {
    set box_west [[find_macro $block $::env(SRAM_DP) $west] getBBox]
    set box_east [[find_macro $block $::env(SRAM_DP) $east] getBBox]
    set channel [odb::dbBlockage_create $block [$box_west xMax] [$box_west yMin] [$box_east xMin] [$box_west yMax]]
    $channel setSoft
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Spread a group of ports evenly along one edge, in bus order
proc spread_pins {names edge from to layer} {
    global die_x1 die_y1
    set count [llength $names]
    if {$count == 0} {
        error "no ports for the $edge edge"
    }
    set step [expr {($to - $from) / double($count + 1)}]
    set index 1
    foreach name $names {
        set along [expr {$from + $index * $step}]
        switch $edge {
            west  { set location [list 0 $along];       set size {1.0 0.3} }
            east  { set location [list $die_x1 $along]; set size {1.0 0.3} }
            south { set location [list $along 0];       set size {0.3 1.0} }
            north { set location [list $along $die_y1]; set size {0.3 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Each pin snaps to its track, which the tool reports pin by pin
suppress_message PPL 70

set die    [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set west_ports  [port_names $block {^s_axis_}]
set east_ports  [port_names $block {^m_axis_}]
set north_ports [port_names $block {^(h[a-z]+|irq)(\[|$)}]
set south_ports [port_names $block {^(clk_dsp|rst_dsp_n|test_mode|scan_en|scan_in|scan_out|bist_)}]

set placed [concat $west_ports $east_ports $north_ports $south_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] belongs to no edge"
    }
}

# Ingress at the island's height, egress between the rows, AHB and test
# ports west of the first row macro.
set cb1_box [[find_macro $block $::env(SRAM_SP) cb1] getBBox]
set cb0_box [[find_macro $block $::env(SRAM_SP) cb0] getBBox]
set row_west_edge [expr {$row_west - $::env(RIM_HALO_OTHER)}]
spread_pins $west_ports  west  [expr {[$cb1_box yMin] / double($dbu)}] [expr {[$cb0_box yMax] / double($dbu)}] $::env(RIM_PIN_LAYER_EW)
spread_pins $east_ports  east  [expr {$core_y0 + $dp_height}] [expr {$core_y1 - $dp_height}] $::env(RIM_PIN_LAYER_EW)
spread_pins $north_ports north $core_x0 $row_west_edge $::env(RIM_PIN_LAYER_NS)
spread_pins $south_ports south $core_x0 $row_west_edge $::env(RIM_PIN_LAYER_NS)

# ============================================================================
# Result
# ============================================================================

write_db $build/2_floorplan.odb
