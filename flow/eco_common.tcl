# ============================================================================
# eco_common.tcl : snapshot, legalization and reroute of a routed ECO
# ============================================================================

# ============================================================================
# Snapshot
# ============================================================================

proc eco_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}

# Every signal net's pins and every cell's master, before the edits
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set ::eco_signatures [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set ::eco_signatures [$net getName] [eco_net_signature $net]
        }
    }
    set ::eco_masters [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# ============================================================================
# Routing resources
# ============================================================================

proc eco_start_incremental {} {
    set_routing_layers -signal $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER) \
        -clock $::env(RIM_MIN_SIGNAL_LAYER)-$::env(RIM_MAX_SIGNAL_LAYER)
    set_global_routing_layer_adjustment Metal2        0.65
    set_global_routing_layer_adjustment Metal3        0.50
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -start_incremental
}

# ============================================================================
# Setup repair
# ============================================================================

# On a routed layout the resizer builds its buffer trees from routes that the
# incremental global router takes from the wires. In run 031's second round
# the tree of u_projection/_04714_ missed one of its pins, and the removal of
# buffers on that path stopped repair_timing with RSZ-0074. The repair then
# goes on with sizing and pin swaps, which build no tree, and keeps the
# moves made before the stop.
proc eco_repair_setup {args} {
    if {[catch {repair_timing -setup {*}$args} message]} {
        if {![string match *RSZ-0074* $message]} {
            error $message
        }
        puts "ECO: setup repair stopped with RSZ-0074, repeated with sizing and pin swaps"
        repair_timing -setup {*}$args -sequence "sizeup,swap"
    }
}

# ============================================================================
# Legalization
# ============================================================================

# Only new and resized cells move in legalization
proc eco_legalize {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ============================================================================
# Reroute
# ============================================================================

# The router keeps the wires of nets whose pins neither changed nor moved
proc eco_release_changed_nets {congestion_report} {
    set block [ord::get_db_block]
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ![dict exists $::eco_signatures $name]} {
            continue
        }
        if {[dict get $::eco_signatures $name] ne [eco_net_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    puts "ECO: [expr {[llength [$block getInsts]] - [dict size $::eco_masters]}] cells added, $rerouted nets to reroute"

    global_route -end_incremental -congestion_report_file $congestion_report
}

# Detailed route, then up to three rounds of antenna repair
proc eco_detail_route {prefix} {
    set route_options [list \
        -output_drc            ${prefix}_drc.rpt \
        -droute_end_iter       30 \
        -drc_report_iter_step  10 \
        -verbose               1]

    detailed_route {*}$route_options

    set rounds 0
    while {[check_antennas -report_file ${prefix}_antennas.txt] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 1
        detailed_route {*}$route_options
        incr rounds
    }
}
