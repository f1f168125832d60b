# after the power grid: the partition's supply pins (flow/partition_pins.tcl)
# and a fixed diode beside each input port (flow/diodes.tcl), ahead of any
# cell's placement
set tbe_flow_dir [file dirname [file normalize [info script]]]
source [file join $tbe_flow_dir partition_pins.tcl]
source [file join $tbe_flow_dir diodes.tcl]
tbe_reserve_port_diodes
