# ============================================================================
# eco_revb.tcl : revision B as a metal-only change of revision A
# ============================================================================

# A trial on a placed base (ECO_ROUTE=0) connects the spares and stops
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
if {$route} {
    set ::clock_tree_built 1
}
set stage_input start.odb
source $::env(RIM_ROOT)/flow/setup.tcl
source $::env(RIM_ROOT)/flow/parasitics.tcl
source $::env(RIM_ROOT)/flow/eco_common.tcl

set reports $build/reports
file mkdir $reports

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [inst_center $first] x0 y0
    lassign [inst_center $second] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_revb.tcl: no instance $name in the base"
    }
    return $inst
}

# A spare pin leaves its tie; the tie net stays, with or without loads
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco_revb.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
    }
    [$iterm getInst] setDoNotTouch 0
    set tie [[driver_of $net] getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "eco_revb.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$net getName], not on a tie cell"
    }
    $net setDoNotTouch 0
    $iterm disconnect
    # A tie net whose last load leaves stays, without loads, on its tie cell:
    # the tie cell keeps its output net as in the base, so the netlist of
    # revision B holds every cell of revision A (a tie cell with an open
    # output reads as removed). Its old wire goes with the other changed nets.
    $net setDoNotTouch 1
}

# Nearest free spares first: every pairing of a target and a spare, closest
# first, each spare used once. Swaps then shorten the longer of any two
# pairings, or move a target to a closer unused spare.
proc pair_nearest {targets spares} {
    set pairs {}
    set item [dict create]
    foreach target $targets {
        lassign $target key inst
        dict set item $key $inst
        foreach spare $spares {
            lappend pairs [list [distance $inst $spare] $key $spare]
        }
    }
    set chosen [dict create]
    set used {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair length key spare
        if {![dict exists $chosen $key] && $spare ni $used} {
            dict set chosen $key $spare
            lappend used $spare
        }
    }

    set keys [dict keys $chosen]
    set improved 1
    while {$improved} {
        set improved 0
        foreach first $keys {
            set first_spare [dict get $chosen $first]
            foreach spare $spares {
                if {$spare ni $used && [distance [dict get $item $first] $spare] < [distance [dict get $item $first] $first_spare]} {
                    set used [lsearch -all -inline -not -exact $used $first_spare]
                    lappend used $spare
                    dict set chosen $first $spare
                    set first_spare $spare
                    set improved 1
                }
            }
            foreach second $keys {
                set second_spare [dict get $chosen $second]
                set now  [expr {max([distance [dict get $item $first] $first_spare], [distance [dict get $item $second] $second_spare])}]
                set swap [expr {max([distance [dict get $item $first] $second_spare], [distance [dict get $item $second] $first_spare])}]
                if {$swap < $now} {
                    dict set chosen $first $second_spare
                    dict set chosen $second $first_spare
                    set first_spare $second_spare
                    set improved 1
                }
            }
        }
    }
    return $chosen
}

proc spares_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ============================================================================
# Start
# ============================================================================

# Revision A's extraction times the nets that the change leaves alone. A
# new or changed net has only its pins' load until it is routed, which
# shortens its delays, so the hold figures below err on the safe side. A
# trial on a placed base has placement estimates instead.
if {$route} {
    read_corner_spefs $build/start.spef
} else {
    set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)
    estimate_parasitics -placement
}
eco_snapshot
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
eco_start_incremental

# ============================================================================
# Flag register
# ============================================================================

set flag [find_inst {u_projection/sample_uncorrectable$_DFF_P_}]
set flag_source [$block findNet u_projection/double_error]
set flag_q [[$flag findITerm Q] getNet]
if {$flag_source eq "NULL" || $flag_q eq "NULL"} {
    error "eco_revb.tcl: the flag register's source or output net is missing"
}

# The decoder's double-error output is a nor2b_1, and the placement of the
# base may put it far from the flag register: run 029 joined them over
# 426 um, with a 1.147 ns edge at the flag's D and the ECC_DOUBLE path
# 0.173 ns short. The flag therefore takes the bit through the free general
# spare buffer nearest that driver.
set flag_driver [[driver_of $flag_source] getInst]
set flag_buffer [dict get [pair_nearest [list [list source $flag_driver]] [spares_named spare_*_buf]] source]
set flag_d_net [odb::dbNet_create $block u_projection/sample_uncorrectable_d]
untie [$flag_buffer findITerm A]
[$flag_buffer findITerm A] connect $flag_source
[$flag_buffer findITerm X] connect $flag_d_net
untie [$flag findITerm D]
[$flag findITerm D] connect $flag_d_net
puts [format "Flag register: D through %s, %.1f um from %s" [$flag_buffer getName] \
          [expr {[distance $flag_buffer $flag_driver] / double($dbu)}] [$flag_driver getName]]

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

set registers {}
for {set bit 0} {$bit < 56} {incr bit} {
    set sample [$block findNet "u_projection/sample_q\\\[$bit\\\]"]
    if {$sample eq "NULL"} {
        error "eco_revb.tcl: no net u_projection/sample_q\[$bit\]"
    }
    lappend registers [list $bit [[driver_of $sample] getInst]]
}
set gate_of [pair_nearest $registers [spares_named spare_b_gate_*]]
if {[dict size $gate_of] != 56} {
    error "eco_revb.tcl: [dict size $gate_of] spare gates for 56 sample bits"
}

set moved_report [open $reports/eco_revb_loads.txt w]
puts $moved_report [format "%-4s %-18s %9s  %s" bit gate reach_um loads]
set gates {}
foreach {register_bit register} [join $registers] {
    set sample [[$register findITerm Q] getNet]
    set gate [dict get $gate_of $register_bit]
    set functional {}
    foreach iterm [$sample getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} {
            lappend functional $iterm
        }
    }
    if {[llength $functional] == 0} {
        error "eco_revb.tcl: sample_q\[$register_bit\] has no functional load"
    }
    untie [$gate findITerm A]
    untie [$gate findITerm B_N]
    set gated [odb::dbNet_create $block "u_projection/sample_gated_$register_bit"]
    [$gate findITerm B_N] connect $sample
    [$gate findITerm Y] connect $gated
    foreach iterm $functional {
        $iterm disconnect
        $iterm connect $gated
    }
    puts $moved_report [format "%-4d %-18s %9.1f  %s" $register_bit [$gate getName] \
                            [expr {[distance $register $gate] / double($dbu)}] \
                            [join [lmap iterm $functional {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] { }]]
    lappend gates $gate
}
close $moved_report

# ============================================================================
# Flag fanout
# ============================================================================

# Seven buffers of eight gates each, the gates grouped by row
set ordered {}
foreach gate $gates {
    lassign [inst_center $gate] x y
    lappend ordered [list $y $x $gate]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
set groups {}
for {set group 0} {$group < 7} {incr group} {
    set members [lmap entry [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $entry 2}]
    dict set groups $group $members
}

# A group's buffer is the free spare nearest its middle gate
set middles {}
dict for {group members} $groups {
    lappend middles [list $group [lindex $members 4]]
}
set buffer_of [pair_nearest $middles [spares_named spare_b_buffer_*]]
dict for {group members} $groups {
    set buffer [dict get $buffer_of $group]
    set branch [odb::dbNet_create $block "u_projection/sample_flag_$group"]
    untie [$buffer findITerm A]
    [$buffer findITerm A] connect $flag_q
    [$buffer findITerm X] connect $branch
    foreach gate $members {
        [$gate findITerm A] connect $branch
    }
}

# ============================================================================
# Hold
# ============================================================================

# The flag and the gated samples start new paths. Where one has less than
# the repair margin at fast, a spare delay cell goes ahead of the gate input
# (or the flag register's D) that the path enters by.
proc worst_hold {args} {
    set paths [find_timing_paths -path_delay min -corner fast {*}$args]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

proc insert_delay {pin_term} {
    global block delays repaired
    if {$repaired == [llength $delays]} {
        error "eco_revb.tcl: no spare delay cell left for [[$pin_term getInst] getName]/[[$pin_term getMTerm] getName]"
    }
    set delay [$block findInst [lindex $delays $repaired]]
    set net [$pin_term getNet]
    set delayed [odb::dbNet_create $block "u_projection/eco_hold_net_$repaired"]
    set input [$delay findITerm A]
    untie $input
    $input connect $net
    [$delay findITerm X] connect $delayed
    $pin_term disconnect
    $pin_term connect $delayed
    incr repaired
}

set delays [lsort -dictionary [lmap inst [spares_named spare_b_delay_*] {$inst getName}]]
set repaired 0
set hold_report [open $reports/eco_revb_hold.txt w]
puts $hold_report [format "%-44s %9s  %s" through slack_ns startpoint]

set flag_d [$flag findITerm D]
lassign [worst_hold -to [get_pins {u_projection/sample_uncorrectable$_DFF_P_/D}]] slack start
puts $hold_report [format "%-44s %9s  %s" {u_projection/sample_uncorrectable$_DFF_P_/D} $slack $start]
if {$slack ne "" && $slack < 0.05} {
    insert_delay $flag_d
}
foreach gate $gates {
    lassign [worst_hold -through [get_pins [$gate getName]/Y]] slack start
    puts $hold_report [format "%-44s %9s  %s" [$gate getName]/Y $slack $start]
    if {$slack eq "" || $slack >= 0.05} {
        continue
    }
    if {[string match {u_projection/sample_uncorrectable$_DFF_P_*} $start]} {
        insert_delay [$gate findITerm A]
    } else {
        insert_delay [$gate findITerm B_N]
    }
}
close $hold_report
puts "ECO hold: [expr {[llength $gates] + 1}] paths checked at fast, $repaired spare delay cells used"

report_checks -path_delay max -corner slow -through [get_nets u_projection/sample_uncorrectable] \
    -fields {slew capacitance fanout} > $reports/eco_revb_setup_flag.txt
report_checks -path_delay max -corner slow -to [get_pins {u_projection/sample_uncorrectable$_DFF_P_/D}] \
    > $reports/eco_revb_setup_source.txt

# ============================================================================
# Base unchanged
# ============================================================================

# No cell is added, removed, resized, moved or turned
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $masters_before]} {
    error "eco_revb.tcl: the base changed: [lrange $changed 0 9]"
}

if {!$route} {
    write_db $build/$::env(ECO_OUTPUT)
    exit
}

# ============================================================================
# Routing
# ============================================================================

eco_release_changed_nets $reports/eco_revb_congestion.rpt

set route_options [list \
    -output_drc            $reports/eco_revb_drc.rpt \
    -droute_end_iter       30 \
    -drc_report_iter_step  10 \
    -verbose               1]
detailed_route {*}$route_options

# Antennas: a jump to a higher layer first, then the set's diodes
set rounds 0
while {[check_antennas -report_file $reports/eco_revb_antennas.txt] && $rounds < 2} {
    repair_antennas sg13g2_antennanp -iterations 1 -jumper_only
    detailed_route {*}$route_options
    incr rounds
}

set diodes [spares_named spare_b_diode_*]
set violating {}
if {[check_antennas -report_file $reports/eco_revb_antennas.txt]} {
    set source [open $reports/eco_revb_antennas.txt]
    set text [read $source]
    close $source
    foreach {match name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
        lappend violating $name
    }
    if {[llength $violating] == 0 || [llength $violating] > [llength $diodes]} {
        error "eco_revb.tcl: antenna violations on [llength $violating] nets, [llength $diodes] spare diodes"
    }
    global_route -start_incremental
    foreach name $violating {
        set net [$block findNet $name]
        set sink {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink [$iterm getInst]
            }
        }
        set diode [dict get [pair_nearest [list [list $name $sink]] $diodes] $name]
        set diodes [lsearch -all -inline -not -exact $diodes $diode]
        foreach iterm [$diode getITerms] {
            if {[$iterm isInputSignal]} {
                untie $iterm
                $iterm connect $net
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_options
}
puts "ECO antennas: $rounds jumper rounds, [llength $violating] spare diodes used, [check_antennas -report_file $reports/eco_revb_antennas.txt] violations left"

write_db $build/$::env(ECO_OUTPUT)
