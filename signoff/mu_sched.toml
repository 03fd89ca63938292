include = "signoff/mu_sched.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "flow"
stage = "6_final"

[files]
synth = "build/$flow/results/asap7/mu_sched/base/1_2_yosys.v"
odb = "build/$flow/results/asap7/mu_sched/base/$stage.odb"
gds = "build/$flow/results/asap7/mu_sched/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mu_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mu_sched.shift.sdc"]

# ports that the specification adds to the locked budgets: the fabric reset is timed as an
# AHB input and the core reset against clk_core, scan ports have their own budgets, and every
# functional port keeps its functional budget in shift mode
[[timing.port]]
name = "rst_ahb_n"
input_ns = [0.0, 1.25]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "qm_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "snd_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "tfb_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every input is driven by a BUFx2 and every output loads 4 fF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clock-domain crossings, all in the host crossing
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is released through a two-stage reset synchronizer in each domain; its only other loads are the gates of the five core handshake outputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_cdc.request_toggle_q", "u_host_cdc.response_toggle_q", "u_host_cdc.ahb_down_q", "u_host_cdc.core_down_q"]
gated_by = ["u_host_cdc.ahb_down_q", "u_host_cdc.core_down_q", "u_host_cdc.u_core_reset_ahb.stage4_q"]
reason = "request and response toggles and the restart handshake, each through two synchronizer stages; the receivers are cleared while their side of the crossing is down"

[[crossing]]
scheme = "qualified"
from = ["u_host_cdc.held_write_q", "u_host_cdc.held_addr_q", "u_host_cdc.held_wdata_q", "u_host_cdc.response_rdata"]
reason = "held address, data and read data, captured only after the toggle that follows them has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers and the tester holds the resets inactive"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave answers every burst beat as a single transfer and gives every protection class the same access"

[[allow]]
what = "unread_input"
names = ["qm_upd_data[12]", "qm_upd_data[13]", "qm_upd_data[14]", "qm_upd_data[15]", "qm_upd_data[40]", "qm_upd_data[41]", "qm_upd_data[42]", "qm_upd_data[43]", "qm_upd_data[44]", "qm_upd_data[45]", "qm_upd_data[46]", "qm_upd_data[47]", "qm_upd_data[48]", "qm_upd_data[49]", "qm_upd_data[50]", "qm_upd_data[51]", "qm_upd_data[52]", "qm_upd_data[53]", "qm_upd_data[54]", "qm_upd_data[55]", "qm_upd_data[56]", "qm_upd_data[57]", "qm_upd_data[58]", "qm_upd_data[59]", "qm_upd_data[60]", "qm_upd_data[61]", "qm_upd_data[62]", "qm_upd_data[63]"]
reason = "bits 15:12 and 63:40 of a queue update are reserved in the interface"

[[allow]]
what = "unread_input"
names = ["mac_air_data[9]", "mac_air_data[10]", "mac_air_data[11]", "mac_air_data[12]", "mac_air_data[13]", "mac_air_data[14]", "mac_air_data[15]", "mac_air_data[36]", "mac_air_data[37]", "mac_air_data[38]", "mac_air_data[39]", "mac_air_data[40]", "mac_air_data[41]", "mac_air_data[42]", "mac_air_data[43]", "mac_air_data[44]", "mac_air_data[45]", "mac_air_data[46]", "mac_air_data[47]"]
reason = "bits 15:9 and 47:36 of an airtime report are reserved in the interface"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ, so only bit 1 of HTRANS, which marks a transfer, is read"

[power]
workload = "test=workload"
