# The top's hook after the clock tree: the SRAMs' clock pins join the tree,
# then the shared hook (flow/post_cts.tcl) joins the partition and repairs.

# SRAM clocks
# An SRAM takes its data about 1 ns after its clock edge at the slow corner
# (hold 0.99 to 1.08 ns at A_DIN, setup below zero) and gives its read data
# 5.3 ns after it, while a register's clock to output is about 0.35 ns. Each
# SRAM is therefore clocked ahead of the registers beside it, by
# SRAM_CLOCK_LEAD: the write data then meets hold with no delay cells, and
# the read path gains as much. The pin that flow/tbe/pre_cts.tcl took off
# its clock goes on the net of the registers' tree that comes nearest to
# the leaf arrival beside it less the lead, counting 0.4 ps a um of wire,
# among the tree's nets with fewer than eight loads.
set ::tbe_sram_clock_lead 0.6
estimate_parasitics -placement
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach entry $::tbe_sram_clocks {
    lassign $entry iterm clock
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set candidates {}
    foreach buffer [$block getInsts] {
        set name [$buffer getName]
        if {![regexp "^(clkbuf|delaybuf)_.*_${clock}_regs\$" $name]} continue
        set net [[$buffer findITerm X] getNet]
        if {$net eq "NULL"} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($scale)}]
        set arrival [get_property [get_pins $name/X] arrival_max_rise]
        if {[string match clkbuf_leaf_* $name] && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $arrival]
        }
        if {[llength [$net getITerms]] <= 8} {
            lappend candidates [list $net $arrival $distance]
        }
    }
    if {$nearest eq "" || ![llength $candidates]} {
        error "post_cts: no net of ${clock}'s register tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set target [expr {[lindex $nearest 1] - $::tbe_sram_clock_lead}]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival distance
        set error [expr {abs($arrival + 0.0004 * $distance - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $arrival $distance]
        }
    }
    lassign $best error net arrival distance
    $iterm connect $net
    puts [format "post_cts: %s/%s on %s, %.0f um from its driver at %.3f ns, target %.3f ns" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $distance $arrival $target]
}

source [file join [file dirname [info script]] .. post_cts.tcl]
