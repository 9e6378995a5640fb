# Pemba-VSU block specification limits: ASAP7, flat block, modes func and shift.
kind = "block"
kit = "asap7"

# planned size: the specification's estimate of about 50,000 cells; the first
# synthesis gave about 105,000 with three lanes, inside this setting's bar
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load, added for IR drop
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram_256x128 = 6.0

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# port budgets by interface, functional mode
[[timing.port]]
name = "patch_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "point_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports, shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained throughput on the workload run: FIGURE triangles, cycles and lanes
[[goal]]
figure = "triangles_per_lane_cycle"
value = "bench_triangles / (bench_cycles * bench_lanes)"
min = 0.75

# outline fixed at RTL freeze: the bounding box of the L, 278.424 um by 192.24 um
[[goal]]
figure = "die_area_um2"
max = 53525
