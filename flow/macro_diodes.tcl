# ============================================================================
# macro_diodes.tcl : antenna diodes beside the SRAM macros' pins
# ============================================================================

# The router's antenna check reads a macro input pin's gate area from the
# macro LEF, but not the metal inside the macro: the SRAM's own Metal2 on an
# input pin takes up to 41% of the 200 ratio of rule Ant.b (ANTENNAPARTIALMETALAREA
# 16.38 um2 on ANTENNAGATEAREA 0.20 um2 for the 2-port macro), and the
# driver of a net counts as protection only from the layer that joins it,
# so a net that reaches its driver through a higher metal leaves the gate
# unprotected on the layers below. repair_antennas sees neither, so every
# macro input pin, and every standard-cell input that a macro output
# drives, gets a diode of its own in the rows beside it, or a tie cell there.
# The diode protects the pin only from the layer at which detailed routing
# joins it to the pin's wire, so the antenna stage after the closure
# (antenna_eco.tcl) gives a buffer of its own to any SRAM pin whose routed
# net still comes near the limit.
#
# macro_diodes is idempotent: a pin whose net already holds a diode within
# its reach is passed over, so a stage that buffers a macro net calls it
# again and only the pins left without a diode get one. New diodes are
# placed at the nearest free sites, every other cell held in place. Where
# legalization takes a diode beyond its pin's reach (rows full after the
# routed rounds), the pin is listed in the stage's log and the diode stays
# on its net; the antenna check of the filled GDS judges it.

set macro_diode_master sg13g2_antennanp

# A diode counts as beside a macro pin within the pin-edge halo and eight
# rows beyond it, where the rows next to the halo are full, and beside a
# gate within 20 um of the gate's pin.
proc macro_diode_reach {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [expr {round(($::env(RIM_HALO_PIN) + 8 * 3.78) * $dbu)}]
    }
    return [expr {round(20.0 * $dbu)}]
}

proc macro_diode_pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Is a diode on the pin's net within its reach? A tied pin's tie cell,
# which the floorplan puts at the pin (repair_tie_fanout -separation 0),
# counts as its diode: its output diffusion (0.39 um2 for sg13g2_tiehi,
# 0.30 um2 for sg13g2_tielo) is joined by Metal1, and rule Ant.e takes a
# diffusion over 0.16 um2 as a protection diode.
set macro_diode_protectors [list $macro_diode_master sg13g2_tiehi sg13g2_tielo]

proc macro_diode_present {iterm} {
    set net [$iterm getNet]
    lassign [macro_diode_pin_xy $iterm] x y
    set reach [macro_diode_reach $iterm]
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ni $::macro_diode_protectors} {
            continue
        }
        lassign [macro_diode_pin_xy $other] dx dy
        if {abs($dx - $x) <= $reach && abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# Every pin that needs a diode: each signal input of a macro, and each
# standard-cell signal input on a net that a macro output drives
proc macro_diode_targets {} {
    set block [ord::get_db_block]
    set targets {}
    set macro_inputs 0
    set driven_gates 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                lappend targets $iterm
                incr macro_inputs
            } elseif {$io eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    set load_master [$load_inst getMaster]
                    if {[$load_master isBlock] || [$load_master getName] eq $::macro_diode_master} {
                        continue
                    }
                    if {[$load isInputSignal]} {
                        lappend targets $load
                        incr driven_gates
                    }
                }
            }
        }
    }
    return [list $targets $macro_inputs $driven_gates]
}

proc macro_diode_next_name {block} {
    while {[$block findInst macro_diode_$::macro_diode_count] ne "NULL"} {
        incr ::macro_diode_count
    }
    set name macro_diode_$::macro_diode_count
    incr ::macro_diode_count
    return $name
}

# Start of a diode: below or above a macro pin, just past the halo, or on
# the gate's own row beside it
proc macro_diode_start {iterm master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$iterm getInst]
    lassign [macro_diode_pin_xy $iterm] x y
    set width [$master getWidth]
    set height [$master getHeight]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($::env(RIM_HALO_PIN) * $dbu)}]
        if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
            set y [expr {[$box yMin] - $halo - $height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
    } else {
        set y [[$inst getBBox] yMin]
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    return [list $x $y]
}

# Adds the missing diodes, places them, and returns how many were added
proc macro_diodes {label} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} {
        error "macro_diodes: no master $::macro_diode_master"
    }
    if {![info exists ::macro_diode_count]} {
        set ::macro_diode_count 0
    }
    lassign [macro_diode_targets] targets macro_inputs driven_gates
    if {$macro_inputs == 0} {
        error "macro_diodes: no macro input pins found"
    }
    set added {}
    foreach iterm $targets {
        if {[macro_diode_present $iterm]} {
            continue
        }
        set diode [odb::dbInst_create $block $master [macro_diode_next_name $block]]
        if {$diode eq "NULL"} {
            error "macro_diodes: cannot create a diode for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign [macro_diode_start $iterm $master] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend added $diode
    }

    # Only the new diodes move
    if {[llength $added] > 0} {
        set new [dict create]
        foreach diode $added {
            dict set new [$diode getName] 1
        }
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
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

    # Every target must now hold a diode within its reach
    set missing 0
    foreach iterm $targets {
        if {![macro_diode_present $iterm]} {
            puts "macro_diodes: no diode within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            incr missing
        }
    }
    puts "$label: macro diodes for $macro_inputs macro inputs and $driven_gates gate inputs that macros drive, [llength $added] added, $missing beyond reach"
    return [llength $added]
}
