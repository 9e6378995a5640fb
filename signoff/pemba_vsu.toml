include = "signoff/pemba_vsu.limits.toml"
design = "design.json"
patience = 4

# the flow's output folder; another run's folder is given with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/8_final.odb"
gds = "$flow/8_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pemba_vsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pemba_vsu_shift.sdc"]

# macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the eight chains are made after global placement"

# ports in the mode that the specification leaves unbudgeted keep their other mode's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "patch_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "point_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tri_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clocks and resets have the same driver as every other input
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# activity for power
[power]
workload = "test=workload"

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = [
  "enable_apb_reg",
  "credit_ready_reg",
  "u_config_sync.request_reg",
  "u_config_sync.acknowledge_reg",
  "u_counter_sync.handshake_request_reg",
  "u_counter_sync.acknowledge_reg",
]
to = [
  "u_config_sync.u_enable_sync.stage1_reg",
  "u_config_sync.u_ready_sync.stage1_reg",
  "u_config_sync.u_request_sync.stage1_reg",
  "u_config_sync.u_acknowledge_sync.stage1_reg",
  "u_counter_sync.u_request_sync.stage1_reg",
  "u_counter_sync.u_acknowledge_sync.stage1_reg",
]
reason = "two-flop synchronizers for CTRL.ENABLE, the core's ready state and the request and acknowledge of the configuration and counter handshakes"

[[crossing]]
scheme = "qualified"
from = [
  "u_config_sync.slot_code_held[*]_reg",
  "u_counter_sync.index_held[*]_reg",
  "u_counter_sync.value_held[*]_reg",
]
to = [
  "slot_code[*]_reg",
  "u_counter_sync.value_held[*]_reg",
  "counter_value[*]_reg",
]
gated_by = [
  "u_config_sync.u_acknowledge_sync.stage1_reg",
  "u_config_sync.acknowledge_core_reg",
  "u_counter_sync.u_request_sync.stage1_reg",
  "u_counter_sync.request_core_reg",
  "u_counter_sync.u_acknowledge_sync.stage1_reg",
  "u_counter_sync.acknowledge_apb_reg",
]
reason = "slot code, counter index and counter snapshot are held while their handshake is up and are loaded only on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_apb_reset_sync.stage1_reg"]
modes = ["func"]
reason = "each asynchronous reset input enters only its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift every flop takes its scan input, so the reset inputs are held off and nothing captures them"

# inputs the design does not need
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_penable"]
reason = "PPROT carries no meaning for this register file; the slave takes each access in its setup phase and answers in the access phase, so PENABLE adds nothing"
