# The top's hook after the clock tree: the SRAMs' clock pins join the tree,
# then the shared hook (flow/post_cts.tcl) joins the partition and repairs.

# SRAM clocks
# An SRAM takes its data about 1 ns after its clock edge at the slow corner
# (hold 0.99 to 1.08 ns at A_DIN, setup below zero) and gives its read data
# 5.3 ns after it, while a register's clock to output is about 0.35 ns. Each
# SRAM is therefore clocked ahead of the registers beside it, by up to
# SRAM_CLOCK_LEAD: the write data then needs fewer delay cells for hold,
# and the read path gains as much. The pin that flow/tbe/pre_cts.tcl took
# off its clock goes on the nearest leaf net of the registers' tree or on
# one of the nets above that leaf, within 300 um of the pin and with fewer
# than eight loads: the one whose arrival, with 0.4 ps a um of wire, comes
# nearest to the leaf's less the lead; failing that, on the nearest leaf
# with room. Taps higher up lie a millimetre away, since the tree spends
# 0.6 ns over its last six levels, so the lead reached is 0.1 to 0.35 ns
# (trial on record R10's placement) and hold repair gives the rest.
set ::tbe_sram_clock_lead 0.6
set ::tbe_sram_clock_reach 300.0
estimate_parasitics -placement
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach entry $::tbe_sram_clocks {
    lassign $entry iterm clock
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    set leaf ""
    foreach buffer [$block getInsts] {
        if {![regexp "^clkbuf_leaf_\\d+_${clock}_regs\$" [$buffer getName]]} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($scale)}]
        if {$leaf eq "" || $distance < [lindex $leaf 0]} {
            set leaf [list $distance $buffer]
        }
    }
    if {$leaf eq ""} {
        error "post_cts: no leaf of ${clock}'s register tree for $pin_name"
    }
    set buffer [lindex $leaf 1]
    set target [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] - $::tbe_sram_clock_lead}]
    # the leaf's net and those above it, up to the tree's root
    set best ""
    while {$buffer ne "NULL"} {
        set net [[$buffer findITerm X] getNet]
        lassign [$buffer getLocation] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($scale)}]
        set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
        if {$distance <= $::tbe_sram_clock_reach && [llength [$net getITerms]] <= 8} {
            set error [expr {abs($arrival + 0.0004 * $distance - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net $arrival $distance]
            }
        }
        set input [[$buffer findITerm A] getNet]
        set buffer NULL
        foreach driver [$input getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set buffer [$driver getInst]
            }
        }
    }
    # failing that, the nearest leaf with room
    if {$best eq ""} {
        foreach buffer [$block getInsts] {
            if {![regexp "^clkbuf_leaf_\\d+_${clock}_regs\$" [$buffer getName]]} continue
            set net [[$buffer findITerm X] getNet]
            if {[llength [$net getITerms]] > 8} continue
            lassign [$buffer getLocation] bx by
            set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($scale)}]
            if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list 0.0 $net [get_property [get_pins [$buffer getName]/X] arrival_max_rise] $distance]
            }
        }
    }
    if {$best eq ""} {
        error "post_cts: no net of ${clock}'s register tree with room for $pin_name"
    }
    lassign $best error net arrival distance
    $iterm connect $net
    puts [format "post_cts: %s on %s, %.0f um from its driver at %.3f ns, target %.3f ns" \
        $pin_name [$net getName] $distance $arrival $target]
}

source [file join [file dirname [info script]] .. post_cts.tcl]

# The port buffers that flow/post_gpl.tcl locked at their pins stay locked
# through the tree's legalisations: freed before them, they were moved 200
# um down the west corridor again, whose north end the APB registers and
# their clock buffers fill (record R11). From here on they are free for
# repair.
set unlocked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        incr unlocked
    }
}
puts "post_cts: $unlocked port buffers unlocked"


# The top's clock nets route without the tree's non-default rule. Under the
# congestion at the west corridor's north end the global router dropped the
# rule from the APB tree's nets itself, one net per 30-iteration round, and
# had not finished after 75 minutes (record R11).
set plain 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr plain
    }
}
puts "post_cts: non-default rule taken off $plain nets"
