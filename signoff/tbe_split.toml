include = "signoff/tbe_split.limits.toml"
design = "designs/tbe_split.json"
patience = 2

# the post-route ECO's database; its extraction is made on variant = base
[vars]
variant = "eco"

[files]
synth = "build/flow/tbe_split/results/ihp-sg13g2/tbe_split/base/1_2_yosys.v"
odb = "build/flow/tbe_split/results/ihp-sg13g2/tbe_split/$variant/6_final.odb"
gds = "build/flow/tbe_split/results/ihp-sg13g2/tbe_split/$variant/6_final.gds"

# power and IR take their activity from the bench's workload test on the case
# peak_power, the peak workload with the highest power of those measured
# (specification, Power grid); the throughput goal takes the case workload
[power]
workload = "test=workload +case=peak_power"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# macros of the rest of the top's RTL, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tbe_split.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/tbe_split.sdc"]
vars = { MODE = "scan_shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the partition's chain is stitched by the flow after synthesis; functional mode holds scan_en low"

# port budgets of the partition, derived in constraints/tbe_split.sdc from
# the top's registers, wire and clamps around it
[[timing.port]]
name = "xs_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_sync_n"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "iq_pop"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "vd_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "iq_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "sp_idle"
modes = ["func"]
output_ns = [0.0, 2.5]

# chain 7 outside shift: a quarter of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.786]
output_ns = [0.0, 1.786]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20
