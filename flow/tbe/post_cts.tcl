# The top's hook after the clock tree: the SRAMs' clock pins join the tree,
# then the shared hook (flow/post_cts.tcl) joins the partition and repairs.

# SRAM clocks
# Each SRAM clock pin that flow/tbe/pre_cts.tcl took off its clock goes on the
# nearest leaf net of that clock's register tree that has fewer than eight
# loads, so that the SRAM is clocked with the registers beside it, which
# the floorplan's fences put at its pins.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach entry $::tbe_sram_clocks {
    lassign $entry iterm clock
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach buffer [$block getInsts] {
        if {![regexp "^clkbuf_leaf_\\d+_${clock}_regs\$" [$buffer getName]]} continue
        set net [[$buffer findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($scale)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf of ${clock}'s tree with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best distance net
    $iterm connect $net
    puts [format "post_cts: %s/%s on %s, %.0f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] $distance]
}

source [file join [file dirname [info script]] .. post_cts.tcl]
