# clock detours
# In its congestion passes the global router can send a clock net far round
# a crowded spot, such as the passage past the end of a macro row, and it
# keeps that route once the overflow is gone. One leaf net of the sort unit
# ran 3.5 mm for pins 0.4 mm apart. Clock nets whose route is more than
# twice their pins' span and 100 um longer are counted here.
proc route_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
    }
    return $length
}

proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clock_detours {} {
    set margin [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set detours {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set length [route_length $net]
        set span [pin_span $net]
        if {$length > 2 * $span + $margin} {
            lappend detours [list $net $length $span]
        }
    }
    return $detours
}

proc detour_summary {detours} {
    set total 0
    set extra 0
    foreach detour $detours {
        lassign $detour net length span
        set total [expr {$total + $length}]
        set extra [expr {$extra + $length - $span}]
    }
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [format "%d clock nets, %.0f um routed, %.0f um more than their spans" [llength $detours] \
        [expr {$total / $scale}] [expr {$extra / $scale}]]
}

puts "post_grt: clock detours: [detour_summary [clock_detours]]"

# The flow's own repair at global route (flow/tbe/repair.mk) mends slew,
# setup and hold, ahead of the antenna repair. A repair here, after the
# diodes, stops with EST-0104, since the estimator still holds their nets
# as changed.

# net names
# write_verilog puts nets and instances in one scope, and insert_buffer's
# numbering can give a net the name of another call's buffer (the reset
# trees' reset_tree_0N), which a simulator rejects. Such a net gets a
# suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[llength [$net getBTerms]] || [$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
puts "post_grt: $renamed nets renamed apart from instances"

# the checks time each corner from these parasitics
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
