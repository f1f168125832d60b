# The fences and locks bind global placement only. Legalisation would push
# every buffer that repair or the clock tree adds inside a fence out of it,
# so they are taken out before the scan chains are stitched.
set block [ord::get_db_block]
foreach inst $::fence_locked {
    $inst setPlacementStatus PLACED
}
foreach group [$block getGroups] {
    if {![string match fence_* [$group getName]]} continue
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# the macro keep-outs that flow/fences.tcl lifted
foreach entry $::fence_blockages {
    lassign $entry x1 y1 x2 y2 density soft
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setMaxDensity $density
    if {$soft} {
        $blockage setSoft
    }
}
puts "post_gpl: [llength $::fence_blockages] keep-outs laid again"

# port buffers
# buffer_ports gives every port a buffer, and global placement is free to
# leave it far from its pin. On the fenced placement of record R11 the APB
# ports' buffers sat 220 um south of their pins, at the foot of the 55 um
# corridor, so that the 85 port nets ran side by side up the corridor
# between the input FIFO and AET macros, which block Metal2 to Metal4, and
# global routing overflowed there (R10, with the buffers at the pins, had no
# overflow). Moved to their pins, the legaliser put them back down the
# corridor, whose north end the APB registers had filled. So each port
# buffer is placed here on a free site of the rows nearest its pin: along
# the pin's edge in the row next to it, or, where that row is taken, in
# the rows behind, within 30 um along the edge. It stays LOCKED through the
# legalisation of placement and is freed before the clock tree
# (flow/tbe/pre_cts.tcl).
proc ::port_edge {core box} {
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [list west [expr {abs($cx - [$core xMin])}]] [list east [expr {abs([$core xMax] - $cx)}]] \
        [list south [expr {abs($cy - [$core yMin])}]] [list north [expr {abs([$core yMax] - $cy)}]]]
    return [list [lindex [lsort -integer -index 1 $distances] 0 0] $cx $cy]
}
set core [$block getCoreArea]
set scale [$block getDbUnitsPerMicron]
set reach [expr {30 * $scale}]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# fixed cells, such as the ports' diodes of the floorplan (flow/diodes.tcl)
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# row segments within reach of each edge
set edge_rows [dict create north {} south {} west {} east {}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set entry [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$core yMax] - [$box yMax] <= $reach} {dict lappend edge_rows north $entry}
    if {[$box yMin] - [$core yMin] <= $reach} {dict lappend edge_rows south $entry}
    if {[$box xMin] - [$core xMin] <= $reach} {dict lappend edge_rows west $entry}
    if {[$core xMax] - [$box xMax] <= $reach} {dict lappend edge_rows east $entry}
}
set buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)\d+$} [$inst getName]]} {
            lappend buffers [list $inst {*}[::port_edge $core [$bterm getBBox]]]
        }
    }
}
# taken spans by row height
set taken [dict create]
set placed 0
foreach entry $buffers {
    lassign $entry inst edge px py
    set width [[$inst getMaster] getWidth]
    # candidate rows: nearest the edge first, then nearest the pin
    set candidates {}
    foreach row_entry [dict get $edge_rows $edge] {
        lassign $row_entry row rx1 ry1 rx2 ry2
        switch $edge {
            north {set depth [expr {[$core yMax] - $ry2}]; set ideal [expr {$px - $width / 2}]}
            south {set depth [expr {$ry1 - [$core yMin]}]; set ideal [expr {$px - $width / 2}]}
            west {set depth [expr {abs($py - ($ry1 + $ry2) / 2)}]; set ideal $rx1}
            east {set depth [expr {abs($py - ($ry1 + $ry2) / 2)}]; set ideal [expr {$rx2 - $width}]}
        }
        if {$depth > $reach || $ideal + $width < $rx1 - $reach || $ideal > $rx2 + $reach} continue
        lappend candidates [list $depth $row $rx1 $ry1 $rx2 $ideal]
    }
    set done 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate depth row rx1 ry1 rx2 ideal
        set site [[$row getSite] getWidth]
        set spans [expr {[dict exists $taken $ry1] ? [dict get $taken $ry1] : {}}]
        for {set step 0} {$step * $site <= $reach && !$done} {incr step} {
            foreach sign {1 -1} {
                set x [expr {$rx1 + (($ideal - $rx1) / $site + $sign * $step) * $site}]
                # two sites to spare, for the resizer's upsizing after this
                set x2 [expr {$x + $width + 2 * $site}]
                if {$x < $rx1 || $x2 > $rx2} continue
                set free 1
                foreach span $spans {
                    if {$x < [lindex $span 1] && [lindex $span 0] < $x2} {set free 0; break}
                }
                foreach box $keepouts {
                    lassign $box a1 b1 a2 b2
                    if {$x < $a2 && $a1 < $x2 && $ry1 < $b2 && $b1 < $ry1 + [[$inst getMaster] getHeight]} {set free 0; break}
                }
                if {!$free} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $x $ry1
                $inst setPlacementStatus LOCKED
                dict lappend taken $ry1 [list $x $x2]
                set done 1
                break
            }
        }
        if {$done} break
    }
    incr placed $done
}
puts "post_gpl: [llength $buffers] port buffers, $placed placed by their pins and locked"

source [file join [file dirname [info script]] scan_stitch.tcl]
