# lrc_engine, the specification's limits for the top

kind = "block"
kit = "asap7"
cells = 36000

[limits]
# top share of the 3% static drop; each partition has 0.8%
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 5.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained throughput, printed by the workload run
[[goal]]
figure = "bench_encode_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_rebuild_bytes_per_cycle"
min = 64.0

# outline at RTL freeze: 336.096 x 221.940 um, four partitions, 12 um channels, west and east strips
[[goal]]
figure = "die_area_um2"
max = 74600.0
