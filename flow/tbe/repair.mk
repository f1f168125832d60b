# Repair after the tree (flow/post_cts.tcl) works on the worst 2% of the
# failing endpoints with at most 8 passes each. The flow's own repair at
# global route took 80 minutes at the top, its hold repair stuck on scan
# inputs for 800 endpoints, and the antenna step after it lost the routes
# (EST-0005, record R09), so global route only routes.
export TNS_END_PERCENT = 2
export TBE_REPAIR_ARGS = -max_passes 8
export SKIP_INCREMENTAL_REPAIR = 1
