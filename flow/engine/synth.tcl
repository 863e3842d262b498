# lrc_engine synthesis

yosys -import

set build $::env(ENGINE_BUILD)/synth
set libs $::env(ENGINE_LIBS)
file mkdir $build

# Collect the slow-corner cell libraries, LVT first
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cell_libs {*}[glob $libs/asap7sc7p5t_${group}_${vt}_SS_*.lib]
    }
}
set lib_args {}
set seq_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
    if {[string match *_SEQ_* $lib]} {
        lappend seq_args -liberty $lib
    }
}

# Bar the kit's small cells, scan flops and the flop without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Read the cells and the RAM macros as black boxes
# The partition's register file is named too, because its wrapper is parsed with the partition's sources.
foreach lib $cell_libs {
    read_liberty -lib $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -lib $libs/$macro.lib
}

# Read the RTL with the partition as a black box
read_slang --top lrc_engine --blackboxed-module lrc_slice --ignore-assertions --keep-hierarchy {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top lrc_engine
chformal -remove
delete t:\$print

# Keep each partition's register stage apart
# The four fill stages and the four drain stages register the same commands, and flat
# optimization would merge them into one flop that reaches across the die. The reader
# keeps the hierarchy, so that these stages can stay modules until mapping ends.
setattr -mod -set keep_hierarchy 1 lrc_fill_stage* lrc_drain_stage*

# Map register arrays to word flops before synthesis
# Left to the memory passes, the sixteen byte writes of each solver row merge into
# two 64-bit words, and some address registers fold into read ports that are later
# rebuilt as unnamed flops, so no RTL register matches these flops by name.
yosys proc
memory_collect
memory_map

# Elaborate and flatten around the stages, partitions and macros
synth -top lrc_engine -flatten -noabc
opt -purge

# Drop enables that are always true
# A clock gate whose enable is tied high passes no edge in OpenSTA and leaves its flops untimed.
opt_dff -sat
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Hold register enables with one AOI22 cell in front of each flop
# The top infers no clock gates. With 283 inferred gates (run r08) the tree builder
# balanced the gated branches as macros, padded them with strings of delay buffers,
# and spread the core flops' clock arrival over 227 ps against the flat skew budget
# of 100 ps; the hold repair that followed took 19,317 buffers. Without gates the
# core clock is one register tree. The partitions keep their own inferred gates.
# Synchronous resets become logic first, so that only plain enable flops remain.
# Left to the logic mapper, each enable cost two cells a flop (54,094 cells in all).
dfflegalize -cell \$_DFFE_PP_ x -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x -cell \$_DFF_PN1_ x -cell \$_DFFSR_PNN_ x
techmap -map flow/engine/enable_mux.v t:\$_DFFE_PP_
opt_merge
# One inverter serves each enable net. As a kit cell it is kept from the logic
# mapper, which would otherwise copy it for every flop.
chtype -set INVx2_ASAP7_75t_R n:*enable_inverter

# Map flops
dfflibmap {*}$seq_args {*}$dont_use_args
opt

# Map logic for delay
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -script flow/engine/abc_delay.script -constr $build/abc.constr -D 1000 {*}$lib_args {*}$dont_use_args

# Flatten the stages and clean up
setattr -mod -unset keep_hierarchy lrc_fill_stage* lrc_drain_stage*
flatten
hierarchy -top lrc_engine
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check and report
tee -o $build/check.txt check -assert -mapped
tee -o $build/stat.txt stat {*}$lib_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build/lrc_engine.v
