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
# The ports' diodes are placed at the floorplan, before any cell, on the
# free sites nearest each pin (tbe_reserve_port_diodes), and stay fixed
# (FIRM) to the end. Diodes legalised among the placed cells at global
# route ended up to 106 um from the partition's 277 north pins, which stand
# in 133 um, and the top's wires then reached the partition's input gates on
# Metal3 and Metal4 with no diode joined (record R24); reserved diodes set
# free at global route, one was moved 71 um by the legalising after the
# repair there. The port's buffer, inserted at global placement, takes the
# diode onto its own net; global route and the ECO join it to the port
# again.
# tbe_boundary_diodes adds the other diodes, and a port's where none was
# reserved, only where none lies within the reach, so that it can run again
# after a repair or an ECO has put buffers or delay cells between a pin and
# its old net. It returns the count added or joined again; the caller
# legalises the new cells. The reaches are wide, since the rows behind dense
# pins are full and the SRAMs' keep-outs hold no cells: on the partition's
# clock-tree database the legaliser moved diodes up to 106 um from the
# north pins, and those of its SRAMs' inputs ended 24 to 54 um from their
# pins.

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
    set added [dict create joined 0 ports 0 srams 0 partition 0]

    # input ports: the diode reserved at the floorplan, joined to the port's
    # net again, or else one at the pin
    set reserved [tbe_diodes::reserved $block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || ![tbe_diodes::signal $net]} continue
        if {[dict exists $reserved [$bterm getName]]} {
            set diode [dict get $reserved [$bterm getName]]
            set pin [$diode findITerm A]
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
                dict incr added joined
            }
            continue
        }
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
    puts "diodes: [dict get $added joined] reserved port diodes joined to their ports again; added\
          [dict get $added ports] at input ports, [dict get $added srams] at SRAM inputs,\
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

# port diodes reserved at the floorplan, by the name of their port
proc tbe_diodes::reserved {block} {
    set reserved [dict create]
    foreach inst [$block getInsts] {
        if {![string match port_diode_* [$inst getName]]} continue
        set property [odb::dbStringProperty_find $inst tbe_port]
        if {$property ne "NULL"} {
            dict set reserved [$property getValue] $inst
        }
    }
    return $reserved
}

proc tbe_diodes::overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# A diode for each input port but the clocks', on the free site nearest its pin, fixed, so
# that placement keeps clear of it. Free: inside a row, off the macros, their
# keep-outs and the diodes already placed. Run after the power grid, before
# any cell is placed.
proc tbe_reserve_port_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set w [$master getWidth]
    set h [$master getHeight]
    set window [expr {100 * [$block getDbUnitsPerMicron]}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Clock ports get theirs at global route, after the tree: the tree
    # builder's latency balancing crashed on a diode on the clock's port net.
    set clocks {}
    foreach port [get_ports -quiet *] {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            lappend clocks [get_full_name $port]
        }
    }
    set reserved [tbe_diodes::reserved $block]
    set placed 0
    set worst 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || ![tbe_diodes::signal $net]} continue
        if {[dict exists $reserved [$bterm getName]] || [$bterm getName] in $clocks} continue
        lassign [tbe_diodes::centre [$bterm getBBox]] px py
        set near {}
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$x1 > $px - $window - $w && $x0 < $px + $window + $w && $y1 > $py - $window - $h && $y0 < $py + $window + $h} {
                lappend near $box
            }
        }
        set order {}
        foreach row $rows {
            lassign $row rx0 ry rx1
            if {$rx1 < $px - $window || $rx0 > $px + $window} continue
            set dy [expr {abs($ry + $h / 2 - $py)}]
            if {$dy <= $window} {
                lappend order [list $dy $row]
            }
        }
        set best ""
        foreach entry [lsort -integer -index 0 $order] {
            lassign $entry dy row
            if {$best ne "" && $dy >= $cost} break
            lassign $row rx0 ry rx1 step orient
            set k0 [expr {int(round(($px - $w / 2 - $rx0) / double($step)))}]
            for {set d 0} {$d * $step <= $window} {incr d} {
                if {$best ne "" && $d * $step + $dy >= $cost + $step} break
                foreach k [lsort -unique [list [expr {$k0 - $d}] [expr {$k0 + $d}]]] {
                    set x [expr {$rx0 + $k * $step}]
                    if {$x < $rx0 || $x + $w > $rx1} continue
                    set c [expr {abs($x + $w / 2 - $px) + $dy}]
                    if {$best ne "" && $c >= $cost} continue
                    if {[tbe_diodes::overlaps [list $x $ry [expr {$x + $w}] [expr {$ry + $h}]] $near]} continue
                    set best [list $x $ry $orient]
                    set cost $c
                }
            }
        }
        if {$best eq ""} {
            error "diodes: no free site within 100 um of port [$bterm getName]"
        }
        lassign $best x y orient
        while {[$block findInst port_diode_[incr placed]] ne "NULL"} {}
        set diode [odb::dbInst_create $block $master port_diode_$placed]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        [$diode findITerm A] connect $net
        odb::dbStringProperty_create $diode tbe_port [$bterm getName]
        set box [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
        lappend obstacles $box
        set worst [expr {max($worst, $cost)}]
    }
    puts [format "diodes: %d port diodes reserved, the farthest %.1f um from its pin" \
        [dict size [tbe_diodes::reserved $block]] [expr {$worst / double([$block getDbUnitsPerMicron])}]]
}
