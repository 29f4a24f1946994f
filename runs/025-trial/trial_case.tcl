# ============================================================================
# trial_case.tcl : transition limits on one layout, corner and mode
# ============================================================================

set session_start [clock milliseconds]
set_thread_count 1

set layout $::env(TRIAL_LAYOUT)
set corner $::env(TRIAL_CORNER)
set fill   $::env(TRIAL_FILL)
set mode   $::env(RIM_MODE)
set work   $::env(TRIAL_WORK)
file mkdir $work

set data_limit   1.0
set clock_limit  0.25

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

proc fail {message} {
    error "trial_case.tcl: $message"
}

# ============================================================================
# Bounded session
# ============================================================================

# Typical has no list of its own in the flow settings, so it is built from
# the standard-cell library and the two SRAM libraries of ADDITIONAL_TYP_LIBS.
switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) ; set spef final_slow.spef }
    fast    { set libraries $::env(FAST_LIB_FILES) ; set spef final_fast.spef }
    typical {
        set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}$::env(ADDITIONAL_TYP_LIBS)]
        set spef final.spef
    }
    default { fail "unknown corner $corner" }
}
if {[llength $libraries] != 3} {
    fail "$corner names [llength $libraries] libraries, not 3"
}
switch $fill {
    none    { set late $layout/none/$spef }
    filled  { set late $layout/filled/$spef }
    default { fail "unknown fill case $fill" }
}
set early $layout/none/$spef
foreach path [list $layout/final.odb $late $early $::env(TRIAL_SDC) {*}$libraries] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_db $layout/final.odb
read_spef -corner $corner -max $late
read_spef -corner $corner -min $early

set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    error "STA-$id $message (in [info script])"
}
read_sdc $::env(TRIAL_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_only ::sta::sta_warn

set scene [sta::find_scene $corner]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Nets and pins of the layout
# ============================================================================

# Centre-line length of the routed wire in um. A segment box is longer than
# its run by one width, and so is the difference of its sides.
proc wire_length {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set length 0
    set iterator [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                continue
            }
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            incr length [expr {abs($dx - $dy)}]
        }
    }
    return [expr {double($length) / $dbu}]
}

# Every pin and port of the timing graph, with its late slew and whether a
# clock reaches it
set slew_of  [dict create]
set clocked  [dict create]
set db_pin   [dict create]
set timed_pins [get_pins -hierarchical *]
foreach port [get_ports *] {
    set pin [sta::find_pin [get_full_name $port]]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no top-level pin for port [get_full_name $port]"
    }
    lappend timed_pins $pin
}
foreach pin $timed_pins {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    dict set slew_of $name $slew
    dict set clocked $name [expr {[llength [get_property $pin clocks]] > 0}]
    dict set db_pin  $name $pin
}
if {![dict size $slew_of]} {
    fail "no pin has a slew"
}

proc db_net_of {name} {
    global db_pin block
    set pin [dict get $db_pin $name]
    if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne ""} {
        return [$iterm getNet]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "$name is neither an instance pin nor a port"
    }
    return [$bterm getNet]
}

# Driver, fanout, wire, load and owner of the net on a pin
proc net_detail {net} {
    global scene db_pin
    set driver "-"
    set cell   "-"
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set cell [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set cell port
        } else {
            incr fanout
        }
    }
    set capacitance ""
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $db_pin $name]} {
            set sta_net [[dict get $db_pin $name] net]
            set capacitance [expr {[$sta_net capacitance $scene max] * 1e12}]
            break
        }
    }
    if {$capacitance eq ""} {
        fail "no timed pin on net [$net getName]"
    }
    return [list $driver $cell $fanout [format %.1f [wire_length $net]] [format %.4f $capacitance]]
}

proc unit_of {name} {
    set parts [split $name /]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 0]]} {
        return [lindex $parts 0]
    }
    return top
}

# Nets of the scan-enable and test-mode networks: the port nets and every net
# behind a buffer, inverter or delay cell on them
set network_of  [dict create]
set network_net [dict create]
foreach port {scan_en test_mode} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $network_of [$net getName]]} {
            continue
        }
        dict set network_of [$net getName] $port
        dict set network_net [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

proc network_of_net {net} {
    global network_of
    if {$net ne "NULL" && [dict exists $network_of [$net getName]]} {
        return [dict get $network_of [$net getName]]
    }
    return none
}

# ============================================================================
# Pins over a limit
# ============================================================================

# Rows of report_check_types -max_slew -violators. Anything but the title,
# the header and pin rows stops the session.
proc read_violators {path} {
    global slew_of
    set source [open $path]
    set lines [split [read $source] \n]
    close $source
    set rows {}
    foreach line $lines {
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            fail "unparsed line in $path: $line"
        }
        if {![dict exists $slew_of $pin]} {
            fail "$path lists $pin, which the session does not know"
        }
        if {abs([dict get $slew_of $pin] - $slew) > 0.0015} {
            fail "$path gives $pin $slew ns, the pin property [dict get $slew_of $pin] ns"
        }
        lappend rows [list $pin $limit $slew]
    }
    return $rows
}

set report $work/slew.rpt
report_check_types -max_slew -violators -digits 3 > $report
set violators [read_violators $report]
if {[llength $violators] != [sta::max_slew_violation_count]} {
    fail "$report holds [llength $violators] rows, the count is [sta::max_slew_violation_count]"
}

foreach kind {data clock liberty} {
    set over($kind) 0
    set limits($kind) {}
}
set lines [list "pin\tkind\tlimit\tslew"]
foreach row $violators {
    lassign $row pin limit slew
    if {[dict get $clocked $pin]} {
        set kind clock
    } elseif {$limit < $data_limit - 1e-6} {
        set kind liberty
    } else {
        set kind data
    }
    incr over($kind)
    if {$limit ni $limits($kind)} {
        lappend limits($kind) $limit
    }
    lappend lines "$pin\t$kind\t$limit\t$slew"
}
write_lines $work/over.tsv $lines

# Slowest data and clock pins, over a limit or not
set slowest(data)  {"" -1}
set slowest(clock) {"" -1}
set clock_pins 0
dict for {pin slew} $slew_of {
    set kind [expr {[dict get $clocked $pin] ? "clock" : "data"}]
    if {$kind eq "clock"} {
        incr clock_pins
    }
    if {$slew > [lindex $slowest($kind) 1]} {
        set slowest($kind) [list $pin $slew]
    }
}

set summary [list "# transition trial, [file tail $layout] $mode $corner fill $fill: written by trial_case.tcl" \
                 "late         $late" \
                 "early        $early" \
                 "pins         [dict size $slew_of]" \
                 "clock_pins   $clock_pins"]
foreach kind {data clock liberty} {
    lappend summary [format "over_%-7s %d  limits %s" $kind $over($kind) [lsort -real $limits($kind)]]
}
foreach kind {data clock} {
    lappend summary [format "slowest_%-5s %.3f  %s" $kind [lindex $slowest($kind) 1] [lindex $slowest($kind) 0]]
}

# ============================================================================
# Clock pins in detail
# ============================================================================

# Every clock pin over 0.15 ns, with its net, and the chain of drivers back
# to the clock port
proc driver_chain {name} {
    global db_pin clocked
    set chain {}
    set pin [dict get $db_pin $name]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [db_net_of [get_full_name $pin]]
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                lappend chain "[$inst getName]:[[$inst getMaster] getName]"
                foreach input [$inst getITerms] {
                    set input_name [$inst getName]/[[$input getMTerm] getName]
                    if {[$input isInputSignal] && [dict exists $clocked $input_name] && [dict get $clocked $input_name]} {
                        set next [dict get $db_pin $input_name]
                    }
                }
            }
        }
        if {$next eq ""} {
            foreach bterm [$net getBTerms] {
                lappend chain "[$bterm getName]:port"
            }
            break
        }
        set pin $next
    }
    return [join $chain " < "]
}

set lines [list "pin\tslew\tnet\tdriver\tcell\tfanout\twire_um\tcap_pf\tchain"]
set clock_detail {}
dict for {pin slew} $slew_of {
    if {[dict get $clocked $pin] && $slew > 0.15} {
        lappend clock_detail [list $pin $slew]
    }
}
foreach entry [lsort -real -decreasing -index 1 $clock_detail] {
    lassign $entry pin slew
    set net [db_net_of $pin]
    lappend lines [join [list $pin [format %.3f $slew] [$net getName] {*}[net_detail $net] [driver_chain $pin]] \t]
}
write_lines $work/clock_pins.tsv $lines
foreach threshold {0.15 0.20 0.25} {
    set count 0
    foreach entry $clock_detail {
        incr count [expr {[lindex $entry 1] > $threshold}]
    }
    lappend summary [format "clock_over   %.2f %d" $threshold $count]
}

# ============================================================================
# Data pins over the limit by class
# ============================================================================

if {[info exists ::env(TRIAL_CLASSES)]} {
    set lines [list "pin\tslew\tnet\tdriver\tcell\tfanout\twire_um\tcap_pf\tunit\tnetwork"]
    foreach row $violators {
        lassign $row pin limit slew
        if {[dict get $clocked $pin] || $limit < $data_limit - 1e-6} {
            continue
        }
        set net [db_net_of $pin]
        lappend lines [join [list $pin $slew [$net getName] {*}[net_detail $net] [unit_of $pin] [network_of_net $net]] \t]
    }
    write_lines $work/classes.tsv $lines
}

# ============================================================================
# Revision B nets
# ============================================================================

# Nets that the ECO made or rerouted, from its layer report, in three groups
if {[info exists ::env(TRIAL_ECO_LAYERS)]} {
    set source [open $::env(TRIAL_ECO_LAYERS)]
    set lines [lrange [split [string trimright [read $source] \n] \n] 1 end]
    close $source
    set rows [list "group\tnet\tstate\tslew\tslowest_pin\tdriver\tcell\tfanout\twire_um\tcap_pf"]
    foreach line $lines {
        if {![regexp {^(\S+)\t(new|rerouted)\t} $line -> name state]} {
            fail "unparsed line in $::env(TRIAL_ECO_LAYERS): $line"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "no net $name in [file tail $layout]"
        }
        if {[string match u_projection/sample_gated_* $name]} {
            set group gated
        } elseif {[string match u_projection/sample_flag_* $name]} {
            set group flag
        } else {
            set group rerouted
        }
        set worst -1
        set worst_pin -
        foreach iterm [$net getITerms] {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin_name [string map {\\ {}} $pin_name]
            if {![dict exists $slew_of $pin_name]} {
                continue
            }
            if {[dict get $slew_of $pin_name] > $worst} {
                set worst [dict get $slew_of $pin_name]
                set worst_pin $pin_name
            }
        }
        lappend rows [join [list $group $name $state [format %.3f $worst] $worst_pin {*}[net_detail $net]] \t]
    }
    write_lines $work/eco_nets.tsv $rows
}

# ============================================================================
# Constant nets under a test limit
# ============================================================================

# A limit far below every edge lists each pin that the check reads, so the
# scan-enable pins held by case analysis show whether they are read at all.
if {[info exists ::env(TRIAL_TEST_LIMIT)]} {
    set_max_transition $::env(TRIAL_TEST_LIMIT) [current_design]
    set report $work/test_limit.rpt
    report_check_types -max_slew -violators -digits 3 > $report
    set listed [read_violators $report]

    set scan_pins 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            incr scan_pins
        }
    }
    set sce_listed 0
    set sce_slowest {"" -1}
    set network_listed 0
    foreach row $listed {
        lassign $row pin limit slew
        if {[string match */SCE $pin]} {
            incr sce_listed
            if {$slew > [lindex $sce_slowest 1]} {
                set sce_slowest [list $pin $slew]
            }
        }
        if {[dict exists $db_pin $pin] && [network_of_net [db_net_of $pin]] ne "none"} {
            incr network_listed
        }
    }
    set network_pins 0
    dict for {name net} $network_net {
        incr network_pins [llength [$net getITerms]]
    }
    lappend summary "test_limit   $::env(TRIAL_TEST_LIMIT)  rows [llength $listed]" \
        "test_sce     connected $scan_pins  listed $sce_listed  slowest [lindex $sce_slowest 1] [lindex $sce_slowest 0]" \
        "test_network nets [dict size $network_of]  instance pins $network_pins  listed $network_listed"
}

lappend summary [format "time         %.2f min" [expr {([clock milliseconds] - $session_start) / 60000.0}]]
write_lines $work/summary.txt $summary
puts [join $summary \n]
