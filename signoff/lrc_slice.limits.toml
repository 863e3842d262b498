# lrc_slice, the specification's limits for one partition

kind = "block"
kit = "asap7"
cells = 50000

[limits]
# partition share of the 3% static drop; the top has 2.2%
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

# outline at RTL freeze: 133.000 x 98.010 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 13040.0
