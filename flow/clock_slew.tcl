# ============================================================================
# clock_slew.tcl : slew at every clock-network pin, one corner
# ============================================================================

set session_start [clock milliseconds]
set_thread_count $::env(NUM_CORES)

set mode   $::env(RIM_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set late   $::env(CLOCK_SLEW_LATE)
set early  $::env(CLOCK_SLEW_EARLY)
set clock_ports {clk_dsp hclk}

# ============================================================================
# Layout, libraries and parasitics
# ============================================================================

# One corner in a session, as the filled timing loads it. The grounded-fill
# extraction is read for late slews and the unfilled one for early slews.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(CLOCK_SLEW_DB)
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

set block [ord::get_db_block]

# ============================================================================
# Clock pins found by timing
# ============================================================================

# Every pin that a propagated clock reaches, and the clock ports. The map
# from database terminal to timing pin serves the walk below.
set by_timing [dict create]
set timing_pin [dict create]
set pin_names [dict create]
foreach port [get_ports *] {
    dict set pin_names [get_full_name $port] 1
}
foreach pin [get_pins -hierarchical *] {
    dict set pin_names [get_full_name $pin] 1
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        dict set timing_pin [$iterm getId] $pin
    }
    if {[llength [get_property $pin clocks]]} {
        dict set by_timing [get_full_name $pin] $pin
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set by_timing [get_full_name $source] $source
    }
}

# ============================================================================
# Clock pins found by connectivity
# ============================================================================

# Cell, the pins at which the clock enters it, and whether it passes the
# clock on to its outputs. A clock on any other pin or cell stops the
# session, because the walk would no longer know where the network ends.
set walk_rules {
    sg13g2_buf_*     {A}            buffer    through
    sg13g2_inv_*     {A}            inverter  through
    sg13g2_dlygate*  {A}            delay     through
    sg13g2_mux2_*    {A0 A1}        mux       through
    sg13g2_mux4_*    {A0 A1 A2 A3}  mux       through
    sg13g2_slgcp_*   {CLK}          gate      through
    sg13g2_lgcp_*    {CLK}          gate      through
    sg13g2_*df*      {CLK}          register  stop
    sg13g2_dlh*      {GATE}         latch     stop
    sg13g2_dll*      {GATE_N}       latch     stop
    sg13g2_antennanp {A}            diode     stop
}

proc walk_rule {master port} {
    if {[$master isBlock]} {
        if {[string match *CLK $port]} {
            return {macro stop}
        }
        return {}
    }
    foreach {pattern ports class action} $::walk_rules {
        if {[string match $pattern [$master getName]]} {
            if {$port in $ports} {
                return [list $class $action]
            }
            return {}
        }
    }
    return {}
}

set by_walk [dict create]
set class_of [dict create]
set visited [dict create]
foreach port_name $clock_ports {
    set port [get_ports $port_name]
    dict set by_walk [get_full_name $port] $port
    dict set class_of [get_full_name $port] port
    set queue [list [[$block findBTerm $port_name] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![dict exists $timing_pin [$iterm getId]]} {
                error "clock_slew.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no timing pin"
            }
            set pin [dict get $timing_pin [$iterm getId]]
            set name [get_full_name $pin]
            dict set by_walk $name $pin
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set rule [walk_rule $master [[$iterm getMTerm] getName]]
            if {![llength $rule]} {
                error "clock_slew.tcl: $port_name reaches $name of [$master getName], which the walk does not know"
            }
            lassign $rule class action
            dict set class_of $name $class
            if {$action eq "through"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set output_pin [dict get $timing_pin [$output getId]]
                        dict set class_of [get_full_name $output_pin] $class
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}

# ============================================================================
# Drivers without parasitics
# ============================================================================

# A clock net left without parasitics would show the slew of a bare pin, so
# every driver on the network must be annotated in both bounds.
proc unannotated_clock_drivers {name path network} {
    report_parasitic_annotation -name $name -report_unannotated > $path
    set report [open $path]
    set lines [split [read $report] \n]
    close $report
    if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
        error "clock_slew.tcl: no count of unannotated drivers in the annotation report of $name"
    }
    set found {}
    foreach line [lrange $lines 1 $count] {
        set driver [string trim $line]
        if {![dict exists $::pin_names $driver]} {
            error "clock_slew.tcl: unannotated driver $driver is neither pin nor port"
        }
        if {[dict exists $network $driver]} {
            lappend found $driver
        }
    }
    return $found
}

set network [dict merge $by_timing $by_walk]
set work [file dirname $::env(CLOCK_SLEW_REPORT)]
set unannotated {}
foreach {bound parasitics} [list late ${corner}_max early ${corner}_min] {
    set drivers [unannotated_clock_drivers $parasitics $work/annotation_${mode}_${corner}_$bound.rpt $network]
    lappend unannotated $bound [llength $drivers]
    foreach driver $drivers {
        puts "clock_slew.tcl: $bound bound: no parasitics on the clock net of $driver"
    }
}

# ============================================================================
# Slews
# ============================================================================

# A pin on the walk that timing gives no clock is accepted only where case
# analysis holds it constant in this mode. The judge decides.
set lines {}
foreach name [lsort [dict keys $network]] {
    set pin [dict get $network $name]
    set timed  [dict exists $by_timing $name]
    set walked [dict exists $by_walk $name]
    if {$timed && $walked} {
        set source both
    } elseif {$timed} {
        set source timing
    } elseif {![catch {sta::pin_sim_logic_value $pin} value] && $value in {0 1}} {
        set source constant
    } else {
        set source walk
    }
    set class [expr {[dict exists $class_of $name] ? [dict get $class_of $name] : "other"}]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
        set slew none
        set order 1e9
    } else {
        set order $slew
        set slew [format %.4f $slew]
    }
    lappend lines [list $order [format "pin  %-6s %-8s %-8s %s" $slew $source $class $name]]
}

set counts [dict create]
foreach class {port buffer inverter delay mux gate register latch macro diode other} {
    dict set counts $class 0
}
dict for {name class} $class_of {
    dict incr counts $class
}

set summary [list "# clock-path slew, $mode at $corner: written by flow/clock_slew.tcl" \
                 "session      $mode $corner" \
                 "late         $late" \
                 "early        $early" \
                 [format "unannotated  late %d  early %d" [dict get $unannotated late] [dict get $unannotated early]] \
                 [format "pins         timing %d  walk %d  read %d" \
                      [dict size $by_timing] [dict size $by_walk] [dict size $network]] \
                 "classes      [join [lmap {class count} $counts {format "%s %d" $class $count}] {  }]" \
                 [format "time         session %.2f min" [expr {([clock milliseconds] - $session_start) / 60000.0}]]]
set lines [lsort -real -decreasing -index 0 $lines]
foreach line $lines {
    lappend summary [lindex $line 1]
}

set report [open $::env(CLOCK_SLEW_REPORT).new w]
puts $report [join $summary \n]
close $report
file rename -force $::env(CLOCK_SLEW_REPORT).new $::env(CLOCK_SLEW_REPORT)
puts "clock_slew.tcl: $mode $corner, [dict size $network] pins read, slowest: [lindex $lines 0 1]"
