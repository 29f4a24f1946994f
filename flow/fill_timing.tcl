# ============================================================================
# fill_timing.tcl : fill drawn, extracted and timed in bounds
# ============================================================================

set session_start [clock milliseconds]
set_thread_count $::env(NUM_CORES)

set step $::env(FILL_TIMING_STEP)
set work $::env(FILL_TIMING_WORK)
file mkdir $work

# Layers that the block fills, with the kit's least space from filler to
# drawn metal (MFil.c on Metal1 to Metal5, TM1Fil.c on TopMetal1), in um
set fill_space {
    Metal1    0.42
    Metal2    0.42
    Metal3    0.42
    Metal4    0.42
    Metal5    0.42
    TopMetal1 3.0
}

proc minutes {start} {
    format %.2f [expr {([clock milliseconds] - $start) / 60000.0}]
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

# ============================================================================
# Stand-in fill
# ============================================================================

# The platform's density_fill pattern on every fill layer, written in the fill
# generator's format. It stands in for the generator's shapes while they are
# not there, and with a keep-out of 0 it gives the self-test fill against the
# wires.
if {$step eq "platform"} {
    package require json
    package require json::write

    read_db $::env(FILL_TIMING_DB)
    set block [ord::get_db_block]
    set keepout $::env(FILL_TIMING_KEEPOUT)

    set rules_file [open $::env(PLATFORM_DIR)/fill.json]
    set rules [json::json2dict [read $rules_file]]
    close $rules_file

    set layers {}
    dict for {name layer} [dict get $rules layers] {
        if {![dict exists $fill_space $name]} {
            continue
        }
        set non_opc [dict get $layer non-opc]
        set space [expr {$name eq "TopMetal1" ? max($keepout, [dict get $fill_space $name]) : $keepout}]
        set entry [json::write object \
            layer            [dict get $layer layer] \
            datatype         [dict get $layer datatype] \
            name             [json::write string $name] \
            space_to_outline [dict get $layer space_to_outline] \
            non-opc [json::write object \
                datatype          [dict get $non_opc datatype] \
                width             [json::write array {*}[dict get $non_opc width]] \
                height            [json::write array {*}[dict get $non_opc height]] \
                space_to_fill     [dict get $non_opc space_to_fill] \
                space_to_non_fill $space]]
        lappend layers $name $entry
    }
    if {[llength $layers] != 2 * [dict size $fill_space]} {
        error "fill_timing.tcl: the platform's fill rules name [expr {[llength $layers] / 2}] of the [dict size $fill_space] fill layers"
    }
    set outline [dict get $rules outline]
    write_lines $work/platform_rules.json [list [json::write object \
        layers  [json::write object {*}$layers] \
        outline [json::write object layer [dict get $outline layer] datatype [dict get $outline datatype]]]]

    density_fill -rules $work/platform_rules.json

    set lines [list "# fill shapes: platform density_fill, keep-out $keepout um, written by flow/fill_timing.tcl"]
    foreach fill [$block getFills] {
        set box [$fill getRect]
        lappend lines "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {[llength $lines] == 1} {
        error "fill_timing.tcl: density_fill placed no fill"
    }
    write_lines $::env(FILL_TIMING_SHAPES) $lines
    puts "fill  [expr {[llength $lines] - 1}] platform shapes written to $::env(FILL_TIMING_SHAPES)"
}

# ============================================================================
# Fill shapes
# ============================================================================

# One rectangle a line after a comment line: LAYER XL YL XH YH in database
# units, inside the die. Anything else stops the step.
proc read_fill_shapes {path block} {
    global fill_space
    set die [$block getDieArea]
    set die_x0 [$die xMin]
    set die_y0 [$die yMin]
    set die_x1 [$die xMax]
    set die_y1 [$die yMax]
    set source [open $path]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    if {![string match "#*" [lindex $lines 0]]} {
        error "fill_timing.tcl: $path does not begin with a comment line"
    }
    set shapes {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x0 y0 x1 y1]
            || ![dict exists $fill_space $layer]} {
            error "fill_timing.tcl: $path line $number is not LAYER XL YL XH YH on a fill layer: $line"
        }
        if {$x0 >= $x1 || $y0 >= $y1} {
            error "fill_timing.tcl: $path line $number is an empty rectangle: $line"
        }
        if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
            error "fill_timing.tcl: $path line $number lies outside the die: $line"
        }
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
    if {![llength $shapes]} {
        error "fill_timing.tcl: $path holds no fill shape"
    }
    return $shapes
}

# ============================================================================
# Spacing to drawn metal
# ============================================================================

# Every fill shape is bucketed on a grid of tiles, then every drawn shape of
# the block on a fill layer (wires and vias of every net, pins and
# obstructions of every cell and macro, ports) is compared with the fill in
# its tiles. A fill shape nearer than the kit's least space (Euclidean, as the
# rule deck measures) would short or crowd a wire that the extraction then
# models wrongly.
set tile 10000

proc bucket_fill {shapes} {
    global tile fill_tiles
    array unset fill_tiles
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
            for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
                lappend fill_tiles($layer,$ix,$iy) [list $x0 $y0 $x1 $y1]
            }
        }
    }
}

proc compare_box {layer x0 y0 x1 y1 owner} {
    global tile fill_tiles space_dbu crowded compared
    if {![info exists space_dbu($layer)]} {
        return
    }
    incr compared
    set space $space_dbu($layer)
    for {set ix [expr {($x0 - $space) / $tile}]} {$ix <= ($x1 + $space) / $tile} {incr ix} {
        for {set iy [expr {($y0 - $space) / $tile}]} {$iy <= ($y1 + $space) / $tile} {incr iy} {
            if {![info exists fill_tiles($layer,$ix,$iy)]} {
                continue
            }
            foreach fill $fill_tiles($layer,$ix,$iy) {
                lassign $fill fill_x0 fill_y0 fill_x1 fill_y1
                set dx [expr {max(0, $fill_x0 - $x1, $x0 - $fill_x1)}]
                set dy [expr {max(0, $fill_y0 - $y1, $y0 - $fill_y1)}]
                if {$dx >= $space || $dy >= $space || $dx * $dx + $dy * $dy >= $space * $space} {
                    continue
                }
                set key "$layer $fill"
                set distance [expr {hypot($dx, $dy)}]
                if {![info exists crowded($key)] || $distance < [lindex $crowded($key) 0]} {
                    set crowded($key) [list $distance $owner]
                }
            }
        }
    }
}

# Metal boxes of a via, relative to the lower left corner of its bounding box
proc via_boxes {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set bounds [$via getBBox]
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            lappend boxes [list [$layer getName] \
                               [expr {[$box xMin] - [$bounds xMin]}] [expr {[$box yMin] - [$bounds yMin]}] \
                               [expr {[$box xMax] - [$bounds xMin]}] [expr {[$box yMax] - [$bounds yMin]}]]
        }
        set via_cache($via) $boxes
    }
    return $via_cache($via)
}

proc compare_via {via x y owner} {
    foreach box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        compare_box $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $owner
    }
}

# Pin and obstruction boxes of a master in its own coordinates
proc master_boxes {master} {
    global master_cache
    set name [$master getName]
    if {![info exists master_cache($name)]} {
        set boxes {}
        set geometry [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend geometry {*}[$mpin getGeometry]
            }
        }
        foreach box $geometry {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set master_cache($name) $boxes
    }
    return $master_cache($name)
}

# A point of a master placed with an orientation about its origin
proc orient_point {orient x y} {
    switch $orient {
        R0    { list $x $y }
        R90   { list [expr {-$y}] $x }
        R180  { list [expr {-$x}] [expr {-$y}] }
        R270  { list $y [expr {-$x}] }
        MY    { list [expr {-$x}] $y }
        MYR90 { list [expr {-$y}] [expr {-$x}] }
        MX    { list $x [expr {-$y}] }
        MXR90 { list $y $x }
        default { error "fill_timing.tcl: unknown orientation $orient" }
    }
}

proc compare_instance {inst} {
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    foreach box [master_boxes [$inst getMaster]] {
        lassign $box layer x0 y0 x1 y1
        lassign [orient_point $orient $x0 $y0] ax ay
        lassign [orient_point $orient $x1 $y1] bx by
        compare_box $layer [expr {$origin_x + min($ax, $bx)}] [expr {$origin_y + min($ay, $by)}] \
            [expr {$origin_x + max($ax, $bx)}] [expr {$origin_y + max($ay, $by)}] "cell [$inst getName]"
    }
}

proc check_spacing {block shapes} {
    global fill_space space_dbu crowded compared
    array unset crowded
    set compared 0
    set dbu [$block getDbUnitsPerMicron]
    dict for {layer space} $fill_space {
        set space_dbu($layer) [expr {round($space * $dbu)}]
    }
    bucket_fill $shapes

    # Signal wires and their vias
    set path_iterator [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set owner "signal net [$net getName]"
        odb::dbWirePathItr_begin $path_iterator [$net getWire]
        while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
            while {[odb::dbWirePathItr_getNextShape $path_iterator $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    compare_via $via [$shape xMin] [$shape yMin] $owner
                } else {
                    compare_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
                }
            }
        }
    }

    # Supply wires and their vias
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getName] eq "metal_fill"} {
            continue
        }
        set owner "supply net [$net getName]"
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    compare_via $via [$box xMin] [$box yMin] $owner
                } else {
                    compare_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
                }
            }
        }
    }

    # Cells, macros and ports
    foreach inst [$block getInsts] {
        compare_instance $inst
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                compare_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "port [$bterm getName]"
            }
        }
    }

    return [array get crowded]
}

# ============================================================================
# Fill drawn and extracted
# ============================================================================

if {$step eq "extract"} {
    source $::env(RIM_ROOT)/flow/parasitics.tcl

    read_db $::env(FILL_TIMING_DB)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

    set start [clock milliseconds]
    set shapes [read_fill_shapes $::env(FILL_TIMING_SHAPES) $block]
    dict for {layer space} $fill_space {
        set count($layer) 0
        set area($layer) 0.0
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        incr count($layer)
        set area($layer) [expr {$area($layer) + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    set summary [list "# fill drawn and extracted: written by flow/fill_timing.tcl" \
                     "shapes   $::env(FILL_TIMING_SHAPES)  md5 [lindex [exec md5sum $::env(FILL_TIMING_SHAPES)] 0]"]
    dict for {layer space} $fill_space {
        lappend summary [format "layer    %-9s %8d shapes  %11.1f um2  %5.2f%% of the die" \
                             $layer $count($layer) $area($layer) [expr {100.0 * $area($layer) / $die_area}]]
    }

    # OpenRCX ignores dbFill objects, so the fill is drawn as special wires
    # of a ground net, which it extracts as grounded neighbours.
    # FILL_TIMING_FORM=objects keeps dbFill objects for the self-test.
    set layers [dict create]
    foreach layer [dict keys $fill_space] {
        dict set layers $layer [[$block getTech] findLayer $layer]
    }
    if {$::env(FILL_TIMING_FORM) eq "wires"} {
        set fill_net [odb::dbNet_create $block metal_fill]
        $fill_net setSpecial
        $fill_net setSigType GROUND
        set fill_wire [odb::dbSWire_create $fill_net ROUTED]
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            odb::dbSBox_create $fill_wire [dict get $layers $layer] $x0 $y0 $x1 $y1 FILLWIRE
        }
    } else {
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            odb::dbFill_create $block 0 0 [dict get $layers $layer] $x0 $y0 $x1 $y1
        }
    }
    puts "fill  [llength $shapes] shapes drawn as $::env(FILL_TIMING_FORM)"
    lappend summary [format "form     %s" $::env(FILL_TIMING_FORM)]
    lappend summary [format "time     draw      %6.2f min" [minutes $start]]

    set start [clock milliseconds]
    set near_fill [check_spacing $block $shapes]
    foreach layer [dict keys $fill_space] {
        foreach kind {all signal supply cell port} {
            set near($layer,$kind) 0
        }
        set examples($layer) {}
    }
    foreach {key value} $near_fill {
        lassign $key layer x0 y0 x1 y1
        lassign $value distance owner
        incr near($layer,all)
        incr near($layer,[lindex $owner 0])
        lappend examples($layer) [list $distance [format "near     %-9s %10.3f %10.3f %10.3f %10.3f  %.3f um from %s" $layer \
                                                      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                                                      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                                                      [expr {$distance / $dbu}] $owner]]
    }
    lappend summary [format "compared %d drawn shapes on the fill layers" $compared]
    set crowded_total 0
    dict for {layer space} $fill_space {
        lappend summary [format "spacing  %-9s %8d of %8d shapes nearer than %.2f um to drawn metal: signal %d supply %d cell %d port %d" \
                             $layer $near($layer,all) $count($layer) $space \
                             $near($layer,signal) $near($layer,supply) $near($layer,cell) $near($layer,port)]
        incr crowded_total $near($layer,all)
    }
    dict for {layer space} $fill_space {
        foreach example [lrange [lsort -real -index 0 $examples($layer)] 0 4] {
            lappend summary [lindex $example 1]
        }
    }
    lappend summary [format "time     spacing   %6.2f min" [minutes $start]]
    if {$crowded_total} {
        write_lines $work/extraction.txt $summary
        error "fill_timing.tcl: $crowded_total fill shapes are nearer to drawn metal than the kit's least fill space (MFil.c, TM1Fil.c), see $work/extraction.txt"
    }

    # One nominal extraction, scaled to the slow and fast corners
    set start [clock milliseconds]
    extract_corners $work/final.spef
    lappend summary [format "time     extract   %6.2f min" [minutes $start]]
    lappend summary [format "time     session   %6.2f min" [minutes $session_start]]
    write_lines $work/extraction.txt $summary
}

# ============================================================================
# Bounded timing session
# ============================================================================

# One corner and one mode, as sign-off times them. The grounded-fill
# extraction annotates the late paths and the unfilled one the early paths,
# so every check takes the fill's load on its late side and none on its early
# side. Clock reconvergence pessimism removal then credits the clock path
# that launch and capture share with the difference of the two bounds.
proc load_bounded {corner late early} {
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(FILL_TIMING_DB)
    read_spef -corner $corner -max $late
    read_spef -corner $corner -min $early

    # A constraint that names nothing stops the session, as in every stage
    set ::clock_tree_built 1
    rename ::sta::sta_warn ::sta::sta_warn_only
    proc ::sta::sta_warn {id message} {
        error "STA-$id $message (in [info script])"
    }
    read_sdc $::env(SDC_FILE)
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_only ::sta::sta_warn
}

# Drivers left without parasitics whose net has a load. Spare cells and
# unread ports drive no load and are no concern.
proc unannotated {name path} {
    report_parasitic_annotation -name $name -report_unannotated > $path
    set report [open $path]
    set lines [split [read $report] \n]
    close $report
    if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
        error "fill_timing.tcl: no count of unannotated drivers in the annotation report of $name"
    }
    set block [ord::get_db_block]
    set loaded 0
    foreach line [lrange $lines 1 $count] {
        set driver [string trim $line]
        set term "NULL"
        foreach name [list $driver [string map {[ \\[ ] \\]} $driver]] {
            if {$term eq "NULL"} {
                set term [$block findITerm $name]
            }
            if {$term eq "NULL"} {
                set term [$block findBTerm $name]
            }
        }
        if {$term eq "NULL"} {
            error "fill_timing.tcl: unannotated driver $driver is neither pin nor port"
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        foreach bterm [$net getBTerms] {
            incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
        }
        if {$loads} {
            incr loaded
        }
    }
    return [list $count $loaded]
}

if {$step eq "time"} {
    source $::env(RIM_ROOT)/flow/cts_measure.tcl

    set mode   $::env(RIM_MODE)
    set corner $::env(FILL_TIMING_CORNER)
    load_bounded $corner $::env(FILL_TIMING_LATE) $::env(FILL_TIMING_EARLY)
    set name ${mode}_$corner

    set summary [list "# bounded timing, $mode at $corner: written by flow/fill_timing.tcl" \
                     "session      $mode $corner" \
                     "late         $::env(FILL_TIMING_LATE)" \
                     "early        $::env(FILL_TIMING_EARLY)"]
    foreach {bound parasitics} [list late ${corner}_max early ${corner}_min] {
        lassign [unannotated $parasitics $work/annotation_${name}_$bound.rpt] count loaded
        lappend summary [format "unannotated  %-5s drivers %4d  with a load %d" $bound $count $loaded]
    }

    report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $work/setup_$name.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $work/hold_$name.rpt
    foreach {check side} {setup max hold min} {
        lappend summary [format "%-12s WNS %8.3f ns  TNS %9.3f ns  violating %d" $check \
                             [sta::worst_slack -$side] [sta::total_negative_slack -$side] \
                             [sta::endpoint_violation_count $side]]
    }

    report_check_types -max_slew -max_capacitance -violators > $work/electrical_$name.rpt
    lappend summary [format "slew         pins over %d" [sta::max_slew_violation_count]]
    lappend summary [format "capacitance  pins over %d" [sta::max_capacitance_violation_count]]

    # Late arrival of the rising edge at the register clock pins
    foreach clock {clk_dsp hclk} {
        set arrivals {}
        foreach pin [register_clock_pins $clock] {
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {![llength $arrivals]} {
            error "fill_timing.tcl: no propagated $clock arrival at any register"
        }
        set arrivals [lsort -real $arrivals]
        lappend summary [format "latency      %-7s registers %5d  min %.3f mean %.3f max %.3f ns" $clock \
                             [llength $arrivals] [lindex $arrivals 0] \
                             [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
    }

    # Ten worst setup paths, one for each endpoint
    set rank 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        if {[incr rank] > 10} {
            break
        }
        lappend summary [format "path         %2d %8.3f ns  %s  %s" $rank \
                             [expr {[$path_end slack] * 1e9}] \
                             [get_full_name [get_property $path_end startpoint]] \
                             [get_full_name [get_property $path_end endpoint]]]
    }

    lappend summary [format "time         session %.2f min" [minutes $session_start]]
    write_lines $work/summary_$name.txt $summary
    puts [join $summary \n]
}

# ============================================================================
# Which bound each path reads
# ============================================================================

# The worst setup and hold paths are timed three times on one corner: both
# bounds unfilled, then the filled extraction read with -max, then with
# -min. Each figure is written for the judge, which expects the late bound to
# move only late arrivals and the early bound only early ones.
proc path_figures {side from to} {
    set path_end [lindex [find_timing_paths -path_delay $side -from $from -to $to] 0]
    if {$path_end eq ""} {
        error "fill_timing.tcl: no $side path from [get_full_name $from] to [get_full_name $to]"
    }
    format "arrival %9.4f required %9.4f slack %9.4f" \
        [expr {[$path_end data_arrival_time] * 1e9}] [expr {[$path_end data_required_time] * 1e9}] \
        [expr {[$path_end slack] * 1e9}]
}

if {$step eq "bounds"} {
    set corner $::env(FILL_TIMING_CORNER)
    set filled $::env(FILL_TIMING_LATE)
    set unfilled $::env(FILL_TIMING_EARLY)
    load_bounded $corner $unfilled $unfilled

    set summary [list "# which bound each path reads, $::env(RIM_MODE) at $corner: written by flow/fill_timing.tcl"]
    set ends {}
    foreach side {max min} {
        set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
        set from [get_property $path_end startpoint]
        set to   [get_property $path_end endpoint]
        lappend ends $side $from $to
        lappend summary [format "path     %s  %s  %s" $side [get_full_name $from] [get_full_name $to]]
    }

    foreach {case late early} [list unfilled $unfilled $unfilled late $filled $unfilled early $unfilled $filled] {
        read_spef -corner $corner -max $late
        read_spef -corner $corner -min $early
        foreach {side from to} $ends {
            lappend summary [format "timed    %-8s %s  %s" $case $side [path_figures $side $from $to]]
        }
    }
    lappend summary [format "time     session %.2f min" [minutes $session_start]]
    write_lines $work/bounds.txt $summary
    puts [join $summary \n]
}
