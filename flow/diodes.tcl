# protection diodes at hardened blocks
# The router's antenna check sees neither the wires nor the gates inside a
# hardened block: an SRAM, or at the top the partition. The strict antenna
# check of the GDS counts them, and a diode protects a gate only from the
# metal layer that joins the two. Each of these pins therefore gets an
# sg13g2_antennanp beside it, so that the diode and the pin meet on the
# lowest metal:
#   - each input port of the level: the level is itself a hardened block to
#     the level above, so the partition's input pins carry the top's wires;
#   - each input pin of an SRAM, except on nets driven by a tie cell, whose
#     driver sits beside its pins and whose gates share one short net;
#   - at the top, each gate input that the partition drives.
# tbe_boundary_diodes adds a diode only where none lies within the reach,
# so that it can run again after a repair or an ECO has put buffers or
# delay cells between a pin and its old net. It returns the count added; the
# caller legalises the new cells. The reaches are wide, since the rows
# behind dense pins are full and the SRAMs' keep-outs hold no cells: on the
# partition's clock-tree database the legaliser moved the diodes of its 277
# north pins, which stand in 133 um, up to 106 um from where they were put,
# and those of its SRAMs' inputs ended 24 to 54 um from their pins.

namespace eval tbe_diodes {
    variable port_reach_um 150
    variable pin_reach_um 80
}

proc tbe_diodes::inside_core {block x y w h} {
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $w)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $h)}]
    return [list $x $y]
}

# a diode on net whose centre lies within reach_um of the point
proc tbe_diodes::has_diode {net x y reach_um} {
    set reach [expr {$reach_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($cx - $x) + abs($cy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# a new diode on net with its lower left corner at (x, y), moved into the core
proc tbe_diodes::add {block master prefix net x y} {
    variable index
    while {[$block findInst ${prefix}_diode_[incr index($prefix)]] ne "NULL"} {}
    lassign [inside_core $block $x $y [$master getWidth] [$master getHeight]] x y
    set diode [odb::dbInst_create $block $master ${prefix}_diode_$index($prefix)]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $diode
}

proc tbe_diodes::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tbe_diodes::signal {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc tbe_diodes::tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc tbe_boundary_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set w [$master getWidth]
    set h [$master getHeight]
    set gap [expr {[$block getDbUnitsPerMicron] / 4}]
    set added [dict create ports 0 srams 0 partition 0]

    # input ports, at the pin
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || ![tbe_diodes::signal $net]} continue
        lassign [tbe_diodes::centre [$bterm getBBox]] x y
        if {[tbe_diodes::has_diode $net $x $y $tbe_diodes::port_reach_um]} continue
        tbe_diodes::add $block $master $prefix $net [expr {$x - $w / 2}] [expr {$y - $h / 2}]
        dict incr added ports
    }

    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type ne "BLOCK"} continue
        set name [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $name]} {
            # SRAM inputs, outside the macro's nearest edge
            set box [$inst getBBox]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || ![tbe_diodes::signal $net] || [tbe_diodes::tied $net]} continue
                lassign [tbe_diodes::centre [$iterm getBBox]] x y
                if {[tbe_diodes::has_diode $net $x $y $tbe_diodes::pin_reach_um]} continue
                set edges [list \
                    [expr {$y - [$box yMin]}] [list [expr {$x - $w / 2}] [expr {[$box yMin] - $h - $gap}]] \
                    [expr {[$box yMax] - $y}] [list [expr {$x - $w / 2}] [expr {[$box yMax] + $gap}]] \
                    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $w - $gap}] [expr {$y - $h / 2}]] \
                    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] [expr {$y - $h / 2}]]]
                set best ""
                foreach {distance point} $edges {
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set at $point
                    }
                }
                tbe_diodes::add $block $master $prefix $net {*}$at
                dict incr added srams
            }
        } else {
            # the partition: each gate input that it drives
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || ![tbe_diodes::signal $net]} continue
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {$cell eq $inst || ![$load isInputSignal]} continue
                    if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} continue
                    lassign [tbe_diodes::centre [$load getBBox]] x y
                    if {[tbe_diodes::has_diode $net $x $y $tbe_diodes::pin_reach_um]} continue
                    tbe_diodes::add $block $master $prefix $net [expr {$x - $w / 2}] [expr {$y - $h / 2}]
                    dict incr added partition
                }
            }
        }
    }
    puts "diodes: added [dict get $added ports] at input ports, [dict get $added srams] at SRAM inputs,\
          [dict get $added partition] at gates that the partition drives"
    return [tcl::mathop::+ {*}[dict values $added]]
}

# pins of the three kinds without a diode within their reach, after legalising
proc tbe_boundary_diodes_missing {} {
    set block [ord::get_db_block]
    set missing {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || ![tbe_diodes::signal $net]} continue
        if {![tbe_diodes::has_diode $net {*}[tbe_diodes::centre [$bterm getBBox]] $tbe_diodes::port_reach_um]} {
            lappend missing [$bterm getName]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set sram [string match RM_IHPSG13_* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![tbe_diodes::signal $net]} continue
            if {$sram} {
                if {![$iterm isInputSignal] || [tbe_diodes::tied $net]} continue
                set pins [list $iterm]
            } else {
                if {![$iterm isOutputSignal]} continue
                set pins {}
                foreach load [$net getITerms] {
                    if {[$load getInst] ne $inst && [$load isInputSignal] && \
                            [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                        lappend pins $load
                    }
                }
            }
            foreach pin $pins {
                if {![tbe_diodes::has_diode $net {*}[tbe_diodes::centre [$pin getBBox]] $tbe_diodes::pin_reach_um]} {
                    lappend missing [$pin getName]
                }
            }
        }
    }
    return $missing
}
