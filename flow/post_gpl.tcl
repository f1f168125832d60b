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

source [file join [file dirname [info script]] scan_stitch.tcl]
