# lrc_slice kit-update ECO sign-off configuration
include = "signoff/lrc_slice.limits.toml"
design = "designs/lrc_slice.json"

# The synthesized netlist is the frozen one, which still holds the ICGx1 clock gates,
# so equivalence compares the ECO's swaps and repairs with it.
[files]
synth = "build/lrc_slice/synth/lrc_slice.v"
odb = "build/lrc_slice_eco/final/lrc_slice.odb"
gds = "build/lrc_slice_eco/final/lrc_slice.gds"

# Updated kit's corners
# The extraction rules carry 8% more capacitance on M1 to M7. The updated Liberty
# differs from the kit's only by the cells that it drops, so timing reads the kit's,
# which the frozen synthesized netlist also needs. The withdrawn cells are counted
# by the project's own check on the final netlist.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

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

# Frozen start
# The start is the copy of the frozen routed database that the ECO read. The outline,
# the partition pins and every start cell's place stay, the macros among them.
# The check counts only moved, resized and removed start cells as changes, so the
# buffers that the ECO adds (six hold buffers, eleven slew buffers) are not listed
# here. The kit-update ECO section of the documents lists them with their reasons.
[frozen]
start = "build/lrc_slice_eco/start/lrc_slice.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "logic"]
# ICGx1 is withdrawn by the update. Each clock gate becomes ICGx2, one site wider,
# which the detailed placer moved 0.5 to 4.0 um (x plus y) among the locked cells.
except = ["_28752_", "_28753_", "_28754_", "_28755_", "_28756_", "_28757_", "_28758_", "_28759_"]
reason = "the kit update withdraws ICGx1, so each of the partition's eight clock gates is resized to ICGx2 and legalized beside its place"
