# lrc_slice sign-off configuration
include = "signoff/lrc_slice.limits.toml"
design = "designs/lrc_slice.json"

[files]
synth = "build/lrc_slice/synth/lrc_slice.v"
odb = "build/lrc_slice/final/lrc_slice.odb"
gds = "build/lrc_slice/final/lrc_slice.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lrc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_slice.shift.sdc"]

# Partition port budgets: half the period on each side of the partition edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"
