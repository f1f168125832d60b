include = ["signoff/tbe.limits.toml", "signoff/tbe.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/tbe/results/ihp-sg13g2/tbe/base/1_2_yosys.v"
odb = "build/flow/tbe/results/ihp-sg13g2/tbe/base/6_final.odb"
gds = "build/flow/tbe/results/ihp-sg13g2/tbe/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tbe_split"
lef = "build/flow/tbe_split/views/tbe_split.lef"
gds = "build/flow/tbe_split/views/tbe_split.gds"
lib = { slow = "build/flow/tbe_split/views/tbe_split_slow.lib", typical = "build/flow/tbe_split/views/tbe_split_typ.lib", fast = "build/flow/tbe_split/views/tbe_split_fast.lib" }

[[mode]]
name = "func_on"
sdc = ["constraints/tbe.sdc"]
vars = { MODE = "func_on" }

[[mode]]
name = "func_off"
sdc = ["constraints/tbe.sdc"]
vars = { MODE = "func_off" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/tbe.sdc"]
vars = { MODE = "scan_shift" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; functional modes hold the scan controls low"

# scan ports outside shift, a quarter of their chain's clock period
[[timing.port]]
name = "scan_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 1.786]
output_ns = [0.0, 1.786]
