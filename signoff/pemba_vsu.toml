include = "signoff/pemba_vsu.limits.toml"
design = "design.json"
patience = 4

# revision 2.0's outline, fixed at RTL freeze: the bounding box of the L,
# 246.132 um by 192.24 um (release 1.4's ceiling in the limits file still holds)
[[goal]]
figure = "die_area_um2"
max = 47317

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
  "configured_reg",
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

# inputs the design does not need
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_penable"]
reason = "PPROT carries no meaning for this register file; the slave takes each access in its setup phase and answers in the access phase, so PENABLE adds nothing"

[[allow]]
what = "unread_input"
names = [
  "patch_data[6]", "patch_data[7]", "patch_data[8]", "patch_data[9]", "patch_data[10]", "patch_data[11]", "patch_data[12]", "patch_data[13]",
  "patch_data[14]", "patch_data[15]", "patch_data[212]", "patch_data[213]", "patch_data[214]", "patch_data[215]", "patch_data[216]", "patch_data[217]",
  "patch_data[218]", "patch_data[219]", "patch_data[220]", "patch_data[221]", "patch_data[222]", "patch_data[223]", "patch_data[224]", "patch_data[225]",
  "patch_data[226]", "patch_data[227]", "patch_data[228]", "patch_data[229]", "patch_data[230]", "patch_data[231]", "patch_data[232]", "patch_data[233]",
  "patch_data[234]", "patch_data[235]", "patch_data[236]", "patch_data[237]", "patch_data[238]", "patch_data[239]", "patch_data[240]", "patch_data[241]",
  "patch_data[242]", "patch_data[243]", "patch_data[244]", "patch_data[245]", "patch_data[246]", "patch_data[247]", "patch_data[248]", "patch_data[249]",
  "patch_data[250]", "patch_data[251]", "patch_data[252]", "patch_data[253]", "patch_data[254]", "patch_data[255]"
]
reason = "reserved fields of the patch word (bits 15:6 and 255:212), which the interface page marks reserved and ignored"
