# protection diodes (flow/diodes.tcl): the diodes that the floorplan put
# beside the level's input ports join their ports' nets again, which the
# port buffers took them off; the clock ports, the SRAMs' inputs and, at the
# top, the gates that the partition drives get theirs here, and the detailed
# placement below puts them on free sites. The partition's input diodes
# stand inside it, beside its pins, where the top's corridor west of it has
# no room for them (record R09 put them there and left global route with
# overflow).
source [file join [file dirname [file normalize [info script]]] diodes.tcl]
set block [ord::get_db_block]
set split [$block findInst u_split]
if {[tbe_boundary_diodes grt]} {
    global_connect
    detailed_placement
    check_placement
}
set missing [tbe_boundary_diodes_missing]
puts "pre_grt: [llength $missing] pins without a diode within their reach after legalising\
      [lrange $missing 0 9]"

# The corridor west of the partition carries its xs_ nets past the AET's
# east macro. Global route there ended with 5 overflows in 106,450 nets
# (record R09), which are left to the detailed router. The flow's
# incremental routes take no arguments of ours, and global_route clears the
# setting at every call, so the command itself is wrapped.
if {$split ne "NULL" && [info commands ::tbe_global_route] eq ""} {
    rename ::global_route ::tbe_global_route
    proc ::global_route {args} {
        ::tbe_global_route -allow_congestion {*}$args
    }
}
