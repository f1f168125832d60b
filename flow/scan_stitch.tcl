# scan chains, stitched by location after global placement
# tbe: chains 0 to 5 on clk_core and chain 6 on clk_apb. Chain 7 is the
# partition's own and already runs from scan_in[7] through u_split to
# scan_out[7] in the RTL. tbe_split: one chain from scan_in to scan_out.
set block [ord::get_db_block]

proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    # buffer_ports puts a buffer behind each input
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
            return [[[$load getInst] findITerm X] getNet]
        }
    }
    return $net
}

# the point that feeds an output port: its output buffer's input, or the port
proc port_sink {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
        }
    }
    return $bterm
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The chain ends on the port. A tie cell that drove the port before is
# removed once nothing else reads it.
proc end_chain {port net} {
    set sink [port_sink $port]
    set old [$sink getNet]
    $sink disconnect
    if {[string match *dbBTerm* $sink]} {
        # No output buffer stands at a port that the RTL tied low (the
        # partition's scan_out), so the chain's last flop would drive the
        # port directly. A buffer at the port takes its place.
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_[regsub -all {\W} $port _]"]
        set box [$sink getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block "scan_out_port_[regsub -all {\W} $port _]"]
        $sink connect $port_net
        [$buffer findITerm X] connect $port_net
        [$buffer findITerm A] connect $net
        global_connect
        puts "scan: buffer [$buffer getName] at port $port"
    } else {
        $sink connect $net
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [lindex [$old getITerms] 0]
        set inst [$driver getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
        }
    }
}

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# snake through the flops of each slab, south to north and back
proc order {flops count} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set per [expr {int(ceil(double([llength $keyed]) / $count))}]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set slab [lrange $keyed [expr {$index * $per}] [expr {($index + 1) * $per - 1}]]
        set rows {}
        foreach entry $slab {
            dict lappend rows [expr {[lindex $entry 1] / 100000}] $entry
        }
        set chain {}
        set upward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set members [lsort -integer -index 0 [dict get $rows $row]]
            if {!$upward} {
                set members [lreverse $members]
            }
            foreach entry $members {
                lappend chain [lindex $entry 2]
            }
            set upward [expr {!$upward}]
        }
        lappend chains $chain
    }
    return $chains
}

# A chain must not end on a synchroniser's first stage: that flop would
# capture from the chain's output.
proc first_stage {inst} {
    return [regexp {sync.*/stage\[0\]} [$inst getName]]
}

proc stitch {chain scan_in scan_out enable} {
    if {[first_stage [lindex $chain end]]} {
        set last [lindex $chain end]
        set chain [linsert [lrange $chain 0 end-1] 0 $last]
    }
    set net [port_net $scan_in]
    foreach inst $chain {
        connect [$inst findITerm SCE] $enable
        connect [$inst findITerm SCD] $net
        set net [output_net $inst Q]
    }
    end_chain $scan_out $net
    puts "scan: chain $scan_in to $scan_out, [llength $chain] flops"
}

set enable [port_net scan_en]
if {$::env(DESIGN_NAME) eq "tbe"} {
    set index 0
    foreach chain [order [scan_flops clk_core] 6] {
        stitch $chain "scan_in\[$index\]" "scan_out\[$index\]" $enable
        incr index
    }
    stitch [lindex [order [scan_flops clk_apb] 1] 0] {scan_in[6]} {scan_out[6]} $enable
} else {
    stitch [lindex [order [scan_flops clk_core] 1] 0] scan_in scan_out $enable
}
