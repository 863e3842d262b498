# Synthesis to ASAP7

yosys -import
source flow/common/kit.tcl

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# Name the slow libraries for mapping, LVT first
# The first flavour gives the flops and the clock gates their Vt.
set liberty_args {}
foreach lib $cell_libs(SS) {
    lappend liberty_args -liberty $lib
}
set seq_liberty_args {}
foreach lib [lsearch -all -inline $cell_libs(SS) *_SEQ_LVT_*] {
    lappend seq_liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Read the cells and the macros as black boxes
foreach lib $cell_libs(SS) {
    read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
    read_liberty -lib [macro_lib $macro]
}

# Read the RTL of the level
set blackbox_args {}
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}] {
    lappend blackbox_args --blackboxed-module $module
}
read_slang --top $level {*}$blackbox_args {*}$::env(RTL)
hierarchy -check -top $level

# Drop assertions
chformal -remove
delete t:\$print

# Elaborate and flatten without ABC or the kit's adder cells
# The kit's full and half adders made slow multipliers at this size, so
# arithmetic stays in gates for ABC to map for delay.
synth -top $level -flatten -noabc
opt -purge

# Drop enables that are always true
# Yosys leaves some if-else chains as an enable that only a proof finds constant.
# A clock gate with its enable tied high stops the clock in OpenSTA.
freduce
opt_clean
opt_dff
opt -purge

# Gate the clock of every register group that shares an enable
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE

# Name each flop after the register bit it holds
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops to LVT cells that have a scan twin
dfflibmap {*}$seq_liberty_args {*}$dont_use_args
opt

# Write the delay target into the ABC script
set handle [open flow/slice/abc_delay.script]
set abc_script [string map [list {{D}} $period_ps] [read $handle]]
close $handle
set handle [open $stage_dir/abc.script w]
puts -nonewline $handle $abc_script
close $handle

# Drive and load ABC's outputs like a small buffer
set handle [open $stage_dir/abc.constr w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle

# Map the logic for delay at the clock period
setundef -zero
abc -D $period_ps -script $stage_dir/abc.script -constr $stage_dir/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer port feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf $buffer_cell A Y
opt_clean -purge
check -assert -mapped

# Write the netlist and its cell counts
write_verilog -noattr -noexpr -nohex -nodec $stage_dir/$level.v
tee -o $stage_dir/stat.txt stat {*}$liberty_args
tee -q -o $stage_dir/stat.json stat -json {*}$liberty_args
