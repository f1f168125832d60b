include = ["signoff/tbe.limits.toml", "signoff/tbe.power.toml"]
design = "design.json"
patience = 4

# the post-route ECO's database; its extraction is made on variant = base
[vars]
variant = "eco"

[files]
synth = "build/flow/tbe/results/ihp-sg13g2/tbe/base/1_2_yosys.v"
odb = "build/flow/tbe/results/ihp-sg13g2/tbe/$variant/6_final.odb"
gds = "build/flow/tbe/results/ihp-sg13g2/tbe/$variant/6_final.gds"

# The top has over 10,000 cells, so drc runs the kit's main rules without
# its extra ones, as sign-off's release does at that size. Sign-off's notes
# give 20 minutes for the main rules on a 3 by 3 mm die and over an hour with
# the extra ones; with them, record R10's run had not ended after two hours.
[decks]
extra_rules = false

# power and IR take their activity from the bench's workload test on the case
# peak_power, the peak workload with the highest power of those measured
# (specification, Power grid); the throughput goal takes the case workload
[power]
workload = "test=workload +case=peak_power"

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

# the record's bits 127:124 are zero (interface, Output record)
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "bits 127:124 of every output record are zero by the interface"

# byte addresses of word registers; the writable registers hold bits 2:0
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "apb_paddr[1:0] is ignored (word registers at byte addresses) and no writable register holds a bit above 2 of the write data (interface, Registers)"

# clock-domain crossings between clk_core and clk_apb, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "the supply switch's power-good input, two stages in the power controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_core", "u_apb.ack_apb"]
reason = "four-phase request and acknowledge of the register handshake, two stages each way"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func_on", "func_off"]
reason = "each reset is asserted asynchronously and released through its domain's two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["scan_shift"]
reason = "in scan mode the reset synchronisers pass the reset port through, so that the tester controls each domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_core"]
reason = "status word held in the core domain from request to acknowledge; the register side captures it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_op", "u_apb.hold_mode", "u_apb.hold_pending", "u_apb.hold_value"]
reason = "configuration and power request held in the register domain while the core copies them on the synchronised acknowledge"
