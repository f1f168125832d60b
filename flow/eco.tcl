source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_BASE)/5_route.odb ../$::env(ECO_BASE)/5_route.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set start [clock seconds]

# sign-off's extraction
proc read_parasitics {} {
    foreach corner $::env(CORNERS) {
        set files [glob -nocomplain $::env(ECO_SPEF)/${corner}*.spef]
        if {[llength $files] != 1} {
            error "eco: expected one SPEF for corner $corner in $::env(ECO_SPEF), found [llength $files]"
        }
        read_spef -corner $corner [lindex $files 0]
    }
}

# The fanout count crashes in a session where report_check_types has not run.
proc report_eco {when} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_$when.rpt
    foreach corner $::env(CORNERS) {
        puts [format "eco: %s %s setup %.3f hold %.3f" $when $corner [sta::worst_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
    puts "eco: $when slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]\
          fanout [sta::max_fanout_violation_count]"
}

# A database of an earlier round has fillers. They go before the estimate:
# taken out after it, they leave the estimator with invalid nets, and the
# repair stops with EST-0104 (a trial on record R19's ECO database).
remove_fillers

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the extracted tree is in. The second read reaches the port loads.
# Nets that the repair changes are estimated from their global routes, the
# others keep the extracted figures. An earlier round's database holds
# global routes that miss pins of nets which that round changed: on record
# R21's first-round database, setup repair stopped with RSZ-0074 ("found
# route to 7 pins, expected 8"), and the global router takes nets with
# wires as routed, so it can't route them afresh. A later round estimates
# the nets that it changes from their placement.
set later_round [expr {$::env(ECO_BASE) ne "base"}]
if {$later_round} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TBE_SDC)
# Sign-off's modes drive every input, the clock ports too, with sg13g2_buf_2.
# The partition's flow mode gives its data inputs a transition and leaves its
# clock port ideal, since the timing views written from it would count a
# driving cell into every arc; the ECO copies the base's SDC and writes none
# of its own, so the views don't see this. At the top it repeats the SDC.
# With the clock port ideal, a partition hold path between the clock port's
# two branches read 0.045 ns better than sign-off (record R25).
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_propagated_clock [all_clocks]
read_parasitics
report_eco before

# netlist before the changes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set block [ord::get_db_block]
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Hold repair by delay cells in front of each failing endpoint. The
# resizer's hold repair legalises the whole block after every ten cells it
# adds (DPL-0005 over all 107,000 cells): on R16's top it mended about 80 of
# 2,042 endpoints in 10 minutes, and with placement parasitics 130 moves in
# 20 minutes (record R17). Here each pass takes every endpoint whose hold
# slack at any corner is under the margin, and puts the smallest delay cell
# before it that covers its worst corner's need, as long as the endpoint's
# setup slack at the slow corner keeps the setup margin; an endpoint that
# needs more than the largest cell gets it and comes back in the next pass.
# The cells' delays are the rise delays of the slow and fast Liberty at an
# input slew of 0.097 ns and a load of 1 fF, for the flow's two corners. New
# cells are legalised with the others below.
set ::hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::hold_delays {
    slow {0.180 0.257 0.538}
    fast {0.079 0.116 0.240}
}
proc hold_failures {margin} {
    set failures [dict create]
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            dict set failures [get_property $path endpoint] $corner [get_property $path slack]
        }
    }
    return $failures
}
# A delay cell between a load (an instance pin or an output port) and its
# net, at the load. It is made in the database: the resizer's insert_buffer
# with a location stopped with a floating point exception in the legaliser's
# pointOffMacro on R16's top (record R17). The timer follows the database's
# changes; the new nets have no parasitics, and the load's old net keeps
# those of its extraction. Names carry the round's variant, so that a second
# round's cells don't take the first round's names.
proc insert_hold_cell {term master_name} {
    set block [ord::get_db_block]
    set net [$term getNet]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [incr ::hold_index]
    set master [[ord::get_db] findMaster $master_name]
    set cell [odb::dbInst_create $block $master $::env(FLOW_VARIANT)_hold_$index]
    set out [odb::dbNet_create $block $::env(FLOW_VARIANT)_hold_net_$index]
    $term disconnect
    $term connect $out
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
    $cell setPlacementStatus PLACED
}
set ::hold_index 0

proc eco_hold {} {
    set margin $::env(HOLD_SLACK_MARGIN)
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set block [ord::get_db_block]
    set added 0
    set blocked {}
    for {set pass 1} {$pass <= 6} {incr pass} {
        set failures [hold_failures $margin]
        set inserted 0
        dict for {pin slacks} $failures {
            set name [get_full_name $pin]
            if {$name in $blocked} continue
            set term [sta::sta_to_db_pin $pin]
            if {$term eq "NULL"} {
                set term [$block findBTerm $name]
            }
            if {$term eq "NULL"} {
                error "eco: hold endpoint $name not found in the database"
            }
            # the smallest cell that covers every corner's need, else the largest
            set choice 2
            for {set index 0} {$index < 3} {incr index} {
                set enough 1
                dict for {corner slack} $slacks {
                    if {[lindex [dict get $::hold_delays $corner] $index] < $margin - $slack} {
                        set enough 0
                    }
                }
                if {$enough} {
                    set choice $index
                    break
                }
            }
            set setup [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -corner slow -to $pin] \
                                                {get_property $path slack}]] 0]
            if {$setup eq ""} {
                set setup 1e9
            }
            while {$choice >= 0 && $setup - [lindex [dict get $::hold_delays slow] $choice] < $setup_margin} {
                incr choice -1
            }
            if {$choice < 0} {
                lappend blocked $name
                continue
            }
            insert_hold_cell $term [lindex $::hold_cells $choice]
            incr inserted
        }
        incr added $inserted
        set worst [lmap corner $::env(CORNERS) {format %.3f [sta::worst_slack -min -corner $corner]}]
        puts "eco: hold pass $pass, [dict size $failures] endpoints under the margin, $inserted delay cells,\
              [llength $blocked] held back by setup, worst hold [join $worst { / }]"
        if {!$inserted} break
    }
    puts "eco: hold repair added $added delay cells; [llength $blocked] endpoints kept by their setup slack"
    foreach name [lrange $blocked 0 19] {
        puts "eco:   hold kept by setup: $name"
    }
}

# repair
# The resizer routes the nets that it changes. An incremental route opened
# around it stops setup repair with GRT-0703, so it is opened afterwards,
# and before the hold repair: the global router routes again only the nets
# that change while its incremental route is open. In record R19 it was
# opened after the hold repair, and the 56 nets of delay cells that the
# legaliser then left in place never got a global route (no guide, no
# wire), so that sign-off found them open. The port buffers come before it
# as well: inserted while it was open, after the hold repair, the resizer
# legalised the whole block (108,469 cells, old ones too) in record R20's
# first ECO, whose detailed route then converged far slower than R19's.
repair_design_helper
repair_timing_helper -setup {*}$::env(TBE_REPAIR_ARGS)

# port buffers
# Timing repair can take out the buffer between a port and its logic, which
# the electrical rules want. Clock ports are left to the tree.
set buffered 0
foreach port [get_ports -quiet *] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [sta::is_clock_src [sta::get_port_pin $port]]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            set bare 1
        }
    }
    if {!$bare} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        insert_buffer -load_pins $port -buffer_cell sg13g2_buf_2 -buffer_name port_buffer
    } else {
        continue
    }
    incr buffered
}
puts "eco: $buffered port buffers added"

# A later round's repair estimates from placement and routes nothing, so
# the nets that it made before the incremental route opens would get no
# global route from it (28 nets on R21's first-round database). That round
# routes its unwired nets after the changes instead (below).
if {!$later_round} {
    global_route -start_incremental
}
eco_hold

# Buffers still over their capacitance limit on the extraction. Repair keeps
# each cell's footprint and buffers along the pins' Steiner tree, so a buffer
# whose routed net is long stays over the limit: in the partition, with its
# record pins on the north edge, two input buffers drove 313 and 301 fF
# against 300. Such a buffer gets the smallest stronger buffer whose limit,
# less the repair's capacitance margin, covers its load.
proc upsize_buffers {} {
    set report [file join $::env(REPORTS_DIR) 5_4_eco_capacitance.rpt]
    report_check_types -max_capacitance -violators > $report
    set margin [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
    set upsized 0
    set seen {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name pin limit load]} continue
        if {$name in $seen} continue
        lappend seen $name
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive]} continue
        foreach stronger {2 4 8 16} {
            if {$stronger > $drive && $limit * $stronger / $drive * $margin >= $load} {
                replace_cell $name sg13g2_buf_$stronger
                puts "eco: $name sg13g2_buf_$drive to sg13g2_buf_$stronger, $load pF against $limit"
                incr upsized
                break
            }
        }
    }
    close $handle
    return $upsized
}
puts "eco: [upsize_buffers] buffers upsized for their load"

# Protection diodes (flow/diodes.tcl) where the repair, a port buffer or a
# delay cell has put a new net between a pin and its diode. They are new
# cells, legalised with the others below.
source [file join [file dirname [file normalize [info script]]] diodes.tcl]
tbe_boundary_diodes $::env(FLOW_VARIANT)

# Only new and resized cells move: the others are locked for the legaliser.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] \
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# With every old cell locked, the top's 3,810 delay cells of R18 left 79 of
# them without a site within the legaliser's default reach (DPL-0036). The
# legaliser then tries again with a wider reach, the old cells still locked.
# Only if that fails too is every cell legalised, old ones as well; that
# moves old cells under their routed wires, so every net is routed again
# (in R18 the incremental global route of all of them did not end).
set moved_old 0
if {[catch {detailed_placement} message]} {
    set reach {1000 400}
    puts "eco: legalisation with the old cells locked failed ($message); again with a reach of $reach um"
    if {[catch {detailed_placement -max_displacement $reach} message]} {
        puts "eco: legalisation with the old cells locked failed again ($message); every cell is legalised"
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set locked {}
        set moved_old 1
        detailed_placement
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set missing [tbe_boundary_diodes_missing]
puts "eco: [llength $missing] pins without a diode within their reach after legalising\
      [lrange $missing 0 9]"

# Wires of changed nets, or of every net once the changed nets are more
# than ECO_REROUTE_SHARE of the signal nets (1% unless given). The detailed
# router's first pass rips up all nets in each of its windows that holds an
# unrouted net. At the top, the 12,146 changed nets lay all over the die,
# so that its route after the repair and its route after the antenna repair
# each took about as long as a route from nothing (records R12 and R13). With
# every wire gone, antennas are repaired on the global routes ahead of a
# single detailed route, as in the flow's global route stage, and only the
# nets that still break the rule after it are routed again. The partition's
# ECO changes about 50 of its 21,000 nets.
set signal_nets {}
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    lappend signal_nets $net
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        lappend changed_nets $net
    }
}
set rewired [llength $changed_nets]
set reroute_share [expr {[info exists ::env(ECO_REROUTE_SHARE)] ? $::env(ECO_REROUTE_SHARE) : 0.01}]
set reroute_all [expr {$moved_old || $rewired > $reroute_share * [llength $signal_nets]}]
foreach net [expr {$reroute_all ? $signal_nets : $changed_nets}] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, $resized resized, $rewired of\
      [llength $signal_nets] nets changed, [expr {$reroute_all ? "every net" : "those nets"}] to route again"
# The global router takes a net with wires as routed, so that a full
# global route of a later round routes only the nets whose wires went above.
if {$later_round} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
    global_route -end_incremental
}
# Every signal net with two pins or more must have wires or a global route
# now. In record R19 the incremental route, opened after the hold repair,
# left 56 nets of delay cells without one, and sign-off found them open; the
# check stops the ECO on such nets (it counted 56 on R19's database).
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no global route: [lrange $unrouted 0 9]"
}
if {$reroute_all} {
    repair_antennas -iterations 5
    check_placement
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
# Rerouted nets can break the antenna rules again, and so can the route
# after the diodes: in the partition, one net of a clock gate's enable
# reached a ratio of 249 after its first round. Up to three rounds, as in
# the flow's detailed route stage.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
    incr round
}
puts "eco: $round rounds of antenna repair after the detailed route"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../$::env(ECO_BASE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
report_eco after
puts "eco: [expr {[clock seconds] - $start}] s"
