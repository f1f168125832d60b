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
# overflow). Each port buffer goes to its pin, just inside the core, and the
# legaliser puts it on a free site nearby.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set box [$bterm getBBox]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
        set master [$inst getMaster]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "post_gpl: $moved port buffers moved to their pins"

source [file join [file dirname [info script]] scan_stitch.tcl]
