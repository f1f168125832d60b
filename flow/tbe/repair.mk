# Repair after the tree (flow/post_cts.tcl) works on the worst 2% of the
# failing endpoints with at most 8 passes each. The flow's own repair at
# global route (slew, setup and hold on the routed estimate) runs ahead of
# the antenna step: a repair in flow/post_grt.tcl, after the diodes, stops
# with EST-0104 (record R07).
export TNS_END_PERCENT = 2
export TBE_REPAIR_ARGS = -max_passes 8
export SKIP_INCREMENTAL_REPAIR = 0
