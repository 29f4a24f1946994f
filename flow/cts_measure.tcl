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
