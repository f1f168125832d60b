# fences and SRAM read registers for global placement, from flow/floorplan.py
# flow/post_gpl.tcl takes both away again once global placement has ended.
source $::env(TBE_FENCES)
set block [ord::get_db_block]

# The placer counts every placement blockage of the core against the free
# area of each fence, and a fence smaller than their total diverges at once
# (GPL-0304). With a fence, the macro keep-outs are therefore lifted for
# global placement and laid again by flow/post_gpl.tcl, after which
# legalisation moves the few cells that stand in them.
set ::fence_blockages {}
if {[llength $unit_fences]} {
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL"} continue
        set box [$blockage getBBox]
        lappend ::fence_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$blockage getMaxDensity] [$blockage isSoft]]
        odb::dbBlockage_destroy $blockage
    }
}

# unit fences
foreach entry $unit_fences {
    lassign $entry name prefix x1 y1 x2 y2
    set region [odb::dbRegion_create $block fence_$name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region fence_$name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            $group addInst $inst
            incr count
        }
    }
    puts "fences: $name, $count cells in {$x1 $y1 $x2 $y2}"
}

# {x register} for each register behind an SRAM output, x that of its pin
proc read_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_x [lindex [$iterm getAvgXY] 1]
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"} {
                    lappend found [list $pin_x $inst]
                }
            }
        }
    }
    return [lsort -real -index 0 $found]
}

# rows by their y, for their origin, site and orientation
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
}

# SRAM read registers
set ::fence_locked {}
foreach entry $read_strips {
    lassign $entry master pattern x1 y1 x2 y2
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "fences: $master $pattern matches [llength $found] instances"
    }
    set macro [lindex $found 0]
    lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] left bottom right top

    # the strip's rows, nearest the macro first
    set strip {}
    dict for {y row} $rows {
        if {$y >= $bottom && $y < $top} {
            lappend strip $y
        }
    }
    set strip [lsort -integer $strip]
    if {[[$macro getBBox] yMin] >= $top} {
        set strip [lreverse $strip]
    }
    set free [dict create]
    foreach y $strip {
        set row [dict get $rows $y]
        set origin [lindex [$row getOrigin] 0]
        set site [[$row getSite] getWidth]
        dict set free $y [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
    }

    # Each register goes under its pin, or as close to it as the row allows,
    # in the row that moves it least.
    set registers [read_registers $macro]
    foreach item $registers {
        lassign $item pin_x inst
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach y $strip {
            set row [dict get $rows $y]
            set origin [lindex [$row getOrigin] 0]
            set site [[$row getSite] getWidth]
            set want [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / $site) * $site}]
            set last [expr {$origin + int(floor(double($right - $width - $origin) / $site)) * $site}]
            set x [expr {min(max($want, [dict get $free $y]), $last)}]
            if {$x < [dict get $free $y]} continue
            if {![llength $best] || abs($x - $want) < [lindex $best 0]} {
                set best [list [expr {abs($x - $want)}] $x $y]
            }
        }
        if {![llength $best]} {
            error "fences: no room for [$inst getName] in front of [$macro getName]"
        }
        lassign $best moved x y
        $inst setOrient [[dict get $rows $y] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        dict set free $y [expr {$x + $width}]
        lappend ::fence_locked $inst
    }
    puts "fences: [llength $registers] read registers of [$macro getName] in {$x1 $y1 $x2 $y2}"
}
