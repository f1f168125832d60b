# Input pin shapes of a hardened block, for scripts/pin_wires.py.
#   PIN_WIRES_DB=<block .odb> PIN_WIRES_OUT=<list> openroad -exit -no_init scripts/pin_wires.tcl
# The first line gives the die and the database units per micron; each
# further line a port, its layer and one pin box in database units.
read_db $::env(PIN_WIRES_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(PIN_WIRES_OUT) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr count
        }
    }
}
close $out
if {$count == 0} {
    error "pin_wires: no input pin shapes in $::env(PIN_WIRES_DB)"
}
puts "pin_wires: $count input pin shapes"
