# ============================================================================
# eco_revb.tcl : revision B patch on revision A's routed layout
# ============================================================================

set ::clock_tree_built 1
set stage_input start.odb
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/parasitics.tcl
source $::env(RIM_ROOT)/flow/eco_common.tcl

set reports $build/reports
file mkdir $reports

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# ============================================================================
# Start
# ============================================================================

# Fill comes back in the finishing stage, around the new cells
remove_fillers
eco_snapshot
eco_start_incremental

set flag_source [$block findNet u_projection/double_error]
if {$flag_source eq "NULL"} {
    error "eco_revb.tcl: no net u_projection/double_error"
}

# The flag fans out to all 56 sample registers' loads, so the register sits
# at their centroid. Its input from the decoder has over 1 ns to spare.
set x_sum 0
set y_sum 0
for {set bit 0} {$bit < 56} {incr bit} {
    set sample [$block findNet "u_projection/sample_q\\\[$bit\\\]"]
    if {$sample eq "NULL"} {
        error "eco_revb.tcl: no net u_projection/sample_q\[$bit\]"
    }
    lassign [inst_center [[driver_of $sample] getInst]] x y
    incr x_sum $x
    incr y_sum $y
}
set source_x [expr {$x_sum / 56}]
set source_y [expr {$y_sum / 56}]

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is traced back from its scan output through flops, lockup
# latches and the hold cells on scan hops. The chain and predecessor of
# every flop are kept.
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $::env(RIM_SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "eco_revb.tcl: chain $chain breaks at net [$net getName]"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            dict set chain_of [$inst getName] $chain
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[$inst findITerm D] ne "NULL"} {
            set net [[$inst findITerm D] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    dict set chain_length $chain $length
    puts "Scan chain $chain: $length flops"
}

# ============================================================================
# Flag register
# ============================================================================

# Fill is out, so the free row segments can be read. The register and its
# tie cell take the free segment nearest the sample registers' centroid: the
# placement there is fragmented, and a register left to the legalizer moved
# 112 um in a trial.
set flag_master [$db findMaster sg13g2_sdfrbpq_2]
set tie_master  [$db findMaster sg13g2_tiehi]
set needed [expr {[$flag_master getWidth] + [$tie_master getWidth]}]
set window [expr {150 * $dbu}]
set nearby {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $source_x - $window && [$box xMin] < $source_x + $window
        && [$box yMax] > $source_y - 2 * $window && [$box yMin] < $source_y + 2 * $window} {
        lappend nearby [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set site {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $source_y) > $window} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set taken {}
    foreach box $nearby {
        lassign $box x_min x_max y_min y_max
        if {$y_max > [$row_box yMin] && $y_min < [$row_box yMax]} {
            lappend taken [list $x_min $x_max]
        }
    }
    lappend taken [list [expr {min([$row_box xMax], $source_x + $window)}] [$row_box xMax]]
    set free_start [expr {max($origin, $source_x - $window)}]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span span_start span_end
        set x [expr {max($free_start, min($source_x - $needed / 2, $span_start - $needed))}]
        set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$x + $needed <= $span_start} {
            set distance [expr {abs($x + $needed / 2 - $source_x) + abs([$row_box yMin] - $source_y)}]
            if {$site eq {} || $distance < [lindex $site 0]} {
                set site [list $distance $x [$row_box yMin] [$row getOrient]]
            }
        }
        set free_start [expr {max($free_start, $span_end)}]
    }
}
if {$site eq {}} {
    error "eco_revb.tcl: no free row segment of [expr {$needed / double($dbu)}] um within 150 um of the sample registers"
}
lassign $site distance site_x site_y site_orient
puts [format "Flag register site: (%.2f, %.2f) um, %.1f um from the sample registers' centroid" \
          [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] [expr {$distance / double($dbu)}]]

# The register joins the nearest projection clock leaf with a free slot
# (seven sinks, one below Liberty's fanout limit of 8).
set best {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_cg_projection.gated_clock [$net getName]]} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks != 7} {
        continue
    }
    lassign [inst_center [[driver_of $net] getInst]] x y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
    }
}
if {$best eq {}} {
    error "eco_revb.tcl: no projection clock leaf of 7 sinks"
}
set leaf [lindex $best 1]

# It goes ahead of the nearest flop of a shortest clk_dsp chain. Every chain
# is on clk_dsp's root, so the hop needs no lockup latch. The scan enable
# comes from a nearby register's net that has a free slot, since most of
# these nets already drive eight.
set shortest {}
dict for {chain length} $chain_length {
    if {$chain != $::env(RIM_SCAN_HCLK_CHAIN) && ($shortest eq {} || $length < $shortest)} {
        set shortest $length
    }
}
set successor {}
set enable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || [dict get $chain_of $name] == $::env(RIM_SCAN_HCLK_CHAIN)} {
        continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {[dict get $chain_length [dict get $chain_of $name]] == $shortest
        && ($successor eq {} || $distance < [lindex $successor 0])} {
        set successor [list $distance $inst]
    }
    set enable_net [[$inst findITerm SCE] getNet]
    set loads 0
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads < 8 && ($enable eq {} || $distance < [lindex $enable 0])} {
        set enable [list $distance $enable_net]
    }
}
set successor [lindex $successor 1]
set enable [lindex $enable 1]
puts "Flag register: leaf [$leaf getName], ahead of [$successor getName] in chain [dict get $chain_of [$successor getName]], scan enable [$enable getName]"

# The flag reaches the samples' long subtraction path about 0.8 ns after
# the samples do when a strength-1 register drives seven buf_2, so the
# register and its buffers are one step stronger.
set flag      [odb::dbInst_create $block $flag_master {u_projection/sample_uncorrectable$_DFF_P_}]
set flag_tie  [odb::dbInst_create $block $tie_master {u_projection/sample_uncorrectable$_DFF_P__tie}]
set flag_high [odb::dbNet_create $block {u_projection/sample_uncorrectable_reset}]
set flag_q    [odb::dbNet_create $block {u_projection/sample_uncorrectable}]

[$flag_tie findITerm L_HI] connect $flag_high
[$flag findITerm RESET_B] connect $flag_high
[$flag findITerm D]       connect $flag_source
[$flag findITerm CLK]     connect $leaf
[$flag findITerm SCE]     connect $enable
[$flag findITerm SCD]     connect [[$successor findITerm SCD] getNet]
[$flag findITerm Q]       connect $flag_q
[$successor findITerm SCD] connect $flag_q

# The chain report that the scan shift simulation checks against
set chain [dict get $chain_of [$successor getName]]
set source [open $build/reports/scan_chains_start.txt]
set lines [split [string trimright [read $source] \n] \n]
close $source
set target [open $build/reports/scan_chains.txt w]
foreach line $lines {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+) / (\S+)\s*$} $line -> number clock length lockups first last]
        && $number == $chain} {
        if {$first eq [$successor getName]} {
            set first [$flag getName]
        }
        set line [format "%-6d %-8s %7d %8d  %s / %s" $number $clock [expr {$length + 1}] $lockups $first $last]
    }
    puts $target $line
}
close $target

$flag setOrient $site_orient
$flag setLocation $site_x $site_y
$flag setPlacementStatus PLACED
$flag_tie setOrient $site_orient
$flag_tie setLocation [expr {$site_x + [$flag_master getWidth]}] $site_y
$flag_tie setPlacementStatus PLACED

# ============================================================================
# Sample gates
# ============================================================================

# Every functional load of sample_q moves behind a gate that passes the bit
# while the flag is low. The scan hop stays on the register's own output:
# a flop's SCD pin, or a hold cell whose loads lead only to SCD pins.
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
        return 0
    }
    set output "NULL"
    foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
            set output $candidate
        }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]
        && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

set moved_report [open $reports/eco_revb_loads.txt w]
set gates {}
for {set bit 0} {$bit < 56} {incr bit} {
    set sample [$block findNet "u_projection/sample_q\\\[$bit\\\]"]
    if {$sample eq "NULL"} {
        error "eco_revb.tcl: no net u_projection/sample_q\[$bit\]"
    }
    set functional {}
    foreach iterm [$sample getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} {
            lappend functional $iterm
        }
    }
    puts $moved_report "sample_q\[$bit\]: [join [lmap iterm $functional {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] { }]"
    if {[llength $functional] == 0} {
        error "eco_revb.tcl: sample_q\[$bit\] has no functional load"
    }
    set gate  [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] "u_projection/sample_gate_$bit"]
    set gated [odb::dbNet_create $block "u_projection/sample_gated_$bit"]
    [$gate findITerm B_N] connect $sample
    [$gate findITerm Y] connect $gated
    set x_sum 0
    set y_sum 0
    foreach iterm $functional {
        $iterm disconnect
        $iterm connect $gated
        lassign [inst_center [$iterm getInst]] x y
        incr x_sum $x
        incr y_sum $y
    }
    lassign [inst_center [[driver_of $sample] getInst]] driver_x driver_y
    set count [llength $functional]
    place_at $gate [expr {($driver_x + $x_sum / $count) / 2}] [expr {($driver_y + $y_sum / $count) / 2}]
    lappend gates $gate
}
close $moved_report

# ============================================================================
# Flag fanout
# ============================================================================

# Seven buffers of eight gates each, grouped by position
set ordered {}
foreach gate $gates {
    lassign [inst_center $gate] x y
    lappend ordered [list [expr {$y / (30 * $dbu)}] $x $gate]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
for {set group 0} {$group < 7} {incr group} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "u_projection/sample_flag_buffer_$group"]
    set branch [odb::dbNet_create $block "u_projection/sample_flag_$group"]
    [$buffer findITerm A] connect $flag_q
    [$buffer findITerm X] connect $branch
    set x_sum 0
    set y_sum 0
    foreach entry [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]] {
        set gate [lindex $entry 2]
        [$gate findITerm A] connect $branch
        lassign [inst_center $gate] x y
        incr x_sum $x
        incr y_sum $y
    }
    place_at $buffer [expr {$x_sum / 8}] [expr {$y_sum / 8}]
}

# ============================================================================
# Timing before routing
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -corner slow -through [get_nets u_projection/sample_uncorrectable] \
    -fields {slew capacitance fanout} > $reports/eco_revb_setup_flag.txt
report_checks -path_delay max -corner slow -to [get_pins {u_projection/sample_uncorrectable$_DFF_P_/D}] \
    > $reports/eco_revb_setup_source.txt
report_checks -path_delay min -corner fast -to [get_pins {u_projection/sample_uncorrectable$_DFF_P_/SCD}] \
    > $reports/eco_revb_hold_scan_in.txt
report_checks -path_delay min -corner fast -from [get_pins {u_projection/sample_uncorrectable$_DFF_P_/CLK}] \
    > $reports/eco_revb_hold_scan_out.txt

# ============================================================================
# Legalization and routing
# ============================================================================

# The register keeps the site found for it
$flag setPlacementStatus LOCKED
$flag_tie setPlacementStatus LOCKED
eco_legalize
$flag setPlacementStatus PLACED
$flag_tie setPlacementStatus PLACED
eco_release_changed_nets $reports/eco_revb_congestion.rpt
eco_detail_route $reports/eco_revb

write_db $build/$::env(ECO_OUTPUT)
