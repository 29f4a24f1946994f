# ============================================================================
# cts_measure.tcl : clock arrivals, macro lead and leaf fanout
# ============================================================================

# Latest arrival of the rising clock edge at a pin, in ns, at one corner
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) .*\(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    $paths finish
    return $latest
}

# Clock pins of the flip-flops that a clock reaches. Clock gates are not
# edge-triggered, and the SRAM clock pins have other names.
proc register_clock_pins {clock_name} {
    set pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        if {[$pin port_name] eq "CLK"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean register arrival of clk_dsp, then each macro clock pin's lead on it
proc macro_lead {corner} {
    sta::worst_slack -max
    set arrivals {}
    foreach pin [register_clock_pins clk_dsp] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                set name [$inst getName]/[[$iterm getMTerm] getName]
                dict set leads $name [expr {$mean - [clock_arrival [get_pins $name] $corner]}]
            }
        }
    }
    return [list $mean $leads]
}

proc report_clock_figures {} {
    sta::worst_slack -max
    foreach clock {clk_dsp hclk} {
        foreach corner {slow fast} {
            set arrivals {}
            foreach pin [register_clock_pins $clock] {
                set arrival [clock_arrival $pin $corner]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            set arrivals [lsort -real $arrivals]
            puts [format "Clock %-7s %-4s registers %5d  latency min %.3f mean %.3f max %.3f  spread %.3f ns" \
                      $clock $corner [llength $arrivals] [lindex $arrivals 0] \
                      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] \
                      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        }
    }
    foreach corner {slow fast} {
        lassign [macro_lead $corner] mean leads
        set values [lsort -real [dict values $leads]]
        puts [format "Macro lead %-4s pins %2d  min %.3f mean %.3f max %.3f ns" $corner [dict size $leads] \
                  [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }
}

# Largest load count of a clock leaf, a buffer that drives clock pins
proc largest_leaf {} {
    set largest 0
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm X]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
            continue
        }
        set loads 0
        set leaf 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} {
            set largest [expr {max($largest, $loads)}]
        }
    }
    return $largest
}

# ============================================================================
# Clock slew
# ============================================================================

# Clock nets with the worst slew on them (driver or load) and the pin that
# has it, from the clock ports and every cell output that a clock reaches
proc clock_nets_by_slew {} {
    set nets {}
    set ports [get_ports {clk_dsp hclk}]
    set drivers [get_pins -of_objects [get_cells *] -filter "direction==output"]
    foreach driver [concat $ports $drivers] {
        if {$driver in $ports} {
            set net [get_nets -quiet [get_full_name $driver]]
        } elseif {[llength [get_property $driver clocks]]} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            continue
        }
        if {$net eq ""} {
            continue
        }
        set worst [get_property $driver slew_max]
        set worst_pin $driver
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        foreach load $loads {
            set slew [get_property $load slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $load
            }
        }
        lappend nets [list $driver $worst $worst_pin [llength $loads]]
    }
    return [lsort -real -decreasing -index 1 $nets]
}

# Clock-pin slews of a stage: the pins read, those over the tree's build
# target and over the limit, and the slowest nets with their drivers
proc report_clock_slew {path label {target 0.20} {limit 0.25}} {
    set ports [get_ports {clk_dsp hclk}]
    set nets [clock_nets_by_slew]
    set pins 0
    set over_target 0
    set over_limit 0
    set slowest 0.0
    foreach entry $nets {
        lassign $entry driver worst worst_pin loads
        incr pins [expr {$loads + 1}]
        if {$worst > $target} {
            incr over_target
        }
        if {$worst > $limit} {
            incr over_limit
        }
        set slowest [expr {max($slowest, $worst)}]
    }
    set lines [list [format "# clock-pin slew, %s" $label] \
                   [format "clock nets   %d  pins %d" [llength $nets] $pins] \
                   [format "slowest      %.3f ns" $slowest] \
                   [format "over %.2f    %d nets" $target $over_target] \
                   [format "over %.2f    %d nets" $limit $over_limit]]
    foreach entry [lrange $nets 0 19] {
        lassign $entry driver worst worst_pin loads
        set cell [expr {[lsearch -exact $ports $driver] >= 0 ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
        lappend lines [format "net          %.3f ns  %-22s fanout %2d  %s -> %s" $worst $cell $loads \
                           [get_full_name $driver] [get_full_name $worst_pin]]
    }
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
    puts [format "%s: clock pins %d, slowest %.3f ns, %d nets over %.2f ns, %d over %.2f ns" \
              $label $pins $slowest $over_target $target $over_limit $limit]
    return $over_limit
}

# Half perimeter of a net's pins in um
proc net_span {net} {
    set block [ord::get_db_block]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
        set box [$term getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                   + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double([$block getDbUnitsPerMicron])}]
}

# First name BASE_N that no instance or net has yet, since the stages after
# the tree mend it again
proc free_instance_name {base} {
    set block [ord::get_db_block]
    set index 1
    while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_${index}_net] ne "NULL"} {
        incr index
    }
    return ${base}_$index
}

# A clock net over the target is mended in the tree. The clock slews of a
# session are not brought up to date after its own edits (a net mended by a
# buffer halfway still read 0.370 ns there and 0.220 ns in a new session),
# so each stage mends once and the next stage reads the result afresh.
# A buffer driver takes the next size up to buf_16, and a buf_16 gets a
# second buf_16 halfway to its farthest load. A port's one load moves beside
# the pin. Clock gates and muxes are listed, not changed. With
# allow_split 0, on a routed layout, buffers are only resized.
proc mend_clock_slew {target rounds estimate {allow_split 1} {min_span 300}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    set split 0
    set moved 0
    set created {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        set moves {}
        foreach entry [clock_nets_by_slew] {
            lassign $entry driver worst worst_pin loads
            if {$worst <= $target} {
                break
            }
            set name [get_full_name $driver]
            # The macro tree is left whole, since its lead is set by delay
            # cells at its root, and a mend is not mended again in one stage
            set cell_name [lindex [split $name /] 0]
            if {[string match macro_clock_* $cell_name] || $cell_name in $created} {
                continue
            }

            # Only a long net is mended. On a short one the slow edge comes
            # from the estimate's view of the pins, which routing does not
            # bear out, so routed rounds pass a shorter min_span.
            if {[llength [get_ports -quiet $name]]} {
                set span [net_span [get_nets $name]]
            } else {
                set span [net_span [get_nets -of_objects $driver]]
            }
            if {$span < $min_span} {
                puts [format "Clock slew: %s at %.3f ns on %.0f um of net, not mended" $name $worst $span]
                continue
            }

            # Clock port
            set port [get_ports -quiet $name]
            if {[llength $port]} {
                set bterm [$block findBTerm $name]
                set iterms [[$bterm getNet] getITerms]
                if {!$allow_split || [llength $iterms] != 1} {
                    puts [format "Clock slew: port %s at %.3f ns, not mended" $name $worst]
                    continue
                }
                set first [[lindex $iterms 0] getInst]
                set box [$bterm getBBox]
                set core [$block getCoreArea]
                set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$first getMaster] getWidth])}]
                set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$first getMaster] getHeight])}]
                lassign [$first getLocation] first_x first_y
                if {abs($first_x - $x) + abs($first_y - $y) < 20 * $dbu} {
                    puts [format "Clock slew: port %s at %.3f ns beside its buffer, not mended" $name $worst]
                    continue
                }
                lappend moves [list $first $x $y $name $worst]
                continue
            }

            # Resize
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> strength]} {
                puts [format "Clock slew: %s (%s) at %.3f ns, not mended" $name $master $worst]
                continue
            }
            if {$strength < 16} {
                replace_cell $inst sg13g2_buf_[dict get {1 2 2 4 4 8 8 16} $strength]
                incr resized
                incr changed
                continue
            }
            if {!$allow_split} {
                puts [format "Clock slew: %s (%s) at %.3f ns, left for the tree stages" $name $master $worst]
                continue
            }

            # Loads of a buf_16
            set db_inst [sta::sta_to_db_inst $inst]
            lassign [$db_inst getLocation] driver_x driver_y
            set sinks {}
            foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
                lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
                lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
            }
            # A buf_16 over the target gets a buf_16 halfway to its farthest
            # load, which takes every load nearer to it than to the driver
            set farthest [lindex [lsort -real -decreasing -index 0 $sinks] 0]
            set middle_x [expr {($driver_x + [lindex $farthest 1]) / 2.0}]
            set middle_y [expr {($driver_y + [lindex $farthest 2]) / 2.0}]
            set group {}
            foreach sink $sinks {
                lassign $sink distance x y pin
                if {abs($x - $middle_x) + abs($y - $middle_y) < $distance} {
                    lappend group $pin
                }
            }
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group \
                -location [list [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}]] \
                -buffer_name clock_mend -net_name clock_mend_net
            set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $group 0]] -filter "direction==output"]]
            lappend created [get_full_name $buffer]
            puts [format "Clock slew: %s at %.3f ns, %s halfway to its farthest load takes %d of its %d loads" \
                      $name $worst [get_full_name $buffer] [llength $group] [llength $sinks]]
            incr split
            incr changed
        }
        foreach move $moves {
            lassign $move first x y name worst
            $first setLocation $x $y
            puts [format "Clock slew: port %s at %.3f ns, %s moved beside it" $name $worst [$first getName]]
            incr moved
            incr changed
        }
        if {!$changed} {
            break
        }
        eval $estimate
    }
    puts "Clock slew mended: $resized buffers resized, $split buffers added, $moved moved"
    return [expr {$resized + $split + $moved}]
}
