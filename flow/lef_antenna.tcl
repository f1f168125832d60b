# Antenna values for a hardened block's abstract
# OpenROAD's abstract LEF carries no antenna values, so at the level above,
# the router's antenna check sees a net that ends on the block's input pin
# with no gate at all and repairs nothing, while the GDS joins that net's
# metal to the gates inside. Each signal pin here gets the gate and
# diffusion area that its net inside the block reaches, summed from the
# standard cells' own LEF: ANTENNAGATEAREA for the gates (inputs of cells)
# and ANTENNADIFFAREA for drivers and diodes. The level above then repairs
# against the gates behind the pin.
#
#   openroad -exit flow/lef_antenna.tcl with LEF_ANTENNA_DB (the block's
#   database), LEF_ANTENNA_IN and LEF_ANTENNA_OUT (abstract LEF) and
#   LEF_ANTENNA_CELLS (the kit's cell LEF) in the environment.
#
# The script stops on a pin that the abstract names and the database lacks,
# and on a signal pin whose net reaches no gate and no diffusion.

proc cell_antenna {path} {
    set areas [dict create]
    set file [open $path]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s+END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
            dict update areas "$macro/$pin" entry {
                if {![info exists entry]} {
                    set entry {GATE 0.0 DIFF 0.0}
                }
                dict set entry $kind [expr {[dict get $entry $kind] + $value}]
            }
        }
    }
    close $file
    return $areas
}

set cells [cell_antenna $::env(LEF_ANTENNA_CELLS)]
read_db $::env(LEF_ANTENNA_DB)
set block [ord::get_db_block]

# gate and diffusion area behind each signal pin
set pins [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $cells $key]} {
            set gate [expr {$gate + [dict get $cells $key GATE]}]
            set diff [expr {$diff + [dict get $cells $key DIFF]}]
        }
    }
    if {$gate == 0.0 && $diff == 0.0} {
        error "lef_antenna: pin [$bterm getName] reaches no gate and no diffusion"
    }
    dict set pins [$bterm getName] [list $gate $diff]
}

# the abstract, with the areas after each signal pin's USE line
set in [open $::env(LEF_ANTENNA_IN)]
set out [open $::env(LEF_ANTENNA_OUT) w]
set pin ""
set annotated 0
set gate_total 0.0
while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^\s+PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s+USE\s+(SIGNAL|CLOCK)} $line]} {
        if {![dict exists $pins $pin]} {
            error "lef_antenna: pin $pin of the abstract is not in the database"
        }
        lassign [dict get $pins $pin] gate diff
        if {$diff > 0.0} {
            puts $out [format "    ANTENNADIFFAREA %.4f LAYER Metal1 ;" $diff]
        }
        if {$gate > 0.0} {
            puts $out "    ANTENNAMODEL OXIDE1 ;"
            puts $out [format "      ANTENNAGATEAREA %.4f LAYER Metal1 ;" $gate]
        }
        set gate_total [expr {$gate_total + $gate}]
        incr annotated
        set pin ""
    }
}
close $in
close $out
if {$annotated != [dict size $pins]} {
    error "lef_antenna: [dict size $pins] signal pins in the database, $annotated in the abstract"
}
puts [format "lef_antenna: %d pins annotated, %.2f um2 of gate in all" $annotated $gate_total]
