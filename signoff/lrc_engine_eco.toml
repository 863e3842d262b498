# lrc_engine kit-update ECO sign-off configuration
include = ["signoff/lrc_engine.limits.toml", "signoff/lrc_engine.bumps.toml"]
design = "designs/lrc_engine.json"
related_clocks = [["clk_core", "clk_ctrl"]]
# Allow each tool three times its usual time, as for the frozen top
patience = 3

[vars]
slice_views = "build/lrc_engine_eco/views"

# The synthesized netlist is the frozen one. A remapped cell keeps its function, so
# equivalence compares the ECO's swaps, remaps and repairs with it, as for the frozen top.
[files]
synth = "build/lrc_engine/synth/lrc_engine.v"
odb = "build/lrc_engine_eco/final/lrc_engine.odb"
gds = "build/lrc_engine_eco/final/lrc_engine.gds"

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
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Partition's ECO views, each Liberty written in a session of its own
[[macro]]
name = "lrc_slice"
lef = "$slice_views/lrc_slice.lef"
gds = "build/lrc_slice_eco/final/lrc_slice.gds"
lib = { slow = "$slice_views/lrc_slice_SS.lib", typical = "$slice_views/lrc_slice_TT.lib", fast = "$slice_views/lrc_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lrc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_engine.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each released through its domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "the reset pins reach only their synchronizers in shift mode too; the synchronizers stay off the chains"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis, and the chains pass through the partitions' scan inputs, which synthesis leaves tied low and which nothing reads while scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from core-clock to control-clock flops, open while the core clock is low"

[[allow]]
what = "constant_output"
names = ["cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]", "s_axil_rresp[0]", "s_axil_bresp[0]"]
reason = "the interface defines completion words with bits 63 to 36 zero, and the AXI4-Lite responses used are OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits select nothing"

# Frozen start
# The start is the copy of the frozen routed database that the ECO read. The outline,
# the partition pins, the macros and every start cell's place stay. The frozen top
# holds no withdrawn cell (r11 to r18), so the swap changes nothing. A withdrawn cell
# that a later frozen database holds is listed here under except, with a reason, from
# the swap stage's swapped.txt, with the cells that the repair resizes and moves from
# the repair stage's changed_cells.txt. On r18's final database (run e4) the repair
# adds buffers and changes one cell's Vt in place, and moves no start cell, so nothing
# is listed. (Run e2, from r16, resized and moved two drivers, wire18163 and wire18170.)
[frozen]
start = "build/lrc_engine_eco/start/lrc_engine.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "logic"]
