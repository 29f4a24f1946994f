# ============================================================================
# detail_place.tcl : port buffers, design repair and legal placement
# ============================================================================

set stage_input 6_scan_stitch.odb
source $::env(RIM_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports skips inputs held by case analysis, so any port left without
# its own buffer gets one here. Clock ports wait for the tree, and unread
# inputs and tied outputs never switch.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$name in {clk_dsp hclk} || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    set masters {}
    foreach iterm $iterms {
        lappend masters [[[$iterm getInst] getMaster] getName]
    }
    if {([llength $iterms] == 1 && [string match sg13g2_buf_* $masters]) || [string match sg13g2_tie* $masters]} {
        continue
    }
    puts "Buffering port $name"
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -buffer_name ${base}_port_buffer -net_name ${base}_port_net
}

# ============================================================================
# Repair
# ============================================================================

# The functional SDC holds the test controls constant, and repair would then
# leave the scan enable and the reset bypass unbuffered. Both are freed here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The slew margin holds data edges near 0.8 ns on the estimate, since
# routing and fill add to it before the SDC's 1.0 ns is judged.
repair_design -slew_margin 20

# Setup repair here takes only the worst fifth of the failing endpoints. The
# rest waits for the clock tree, which keeps this stage to minutes.
repair_timing -setup -setup_margin 0.05 -repair_tns 20
global_connect

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/7_placed.odb
