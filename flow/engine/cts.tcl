# lrc_engine clock tree

source flow/engine/engine_kit.tcl
source flow/engine/tree.tcl
set_thread_count $::env(ENGINE_THREADS)
set build $::env(ENGINE_BUILD)/cts
file mkdir $build

# Load the stitched checkpoint at the slow and fast corners
read_engine_corners {SS FF}
read_db $::env(ENGINE_BUILD)/stitch/lrc_engine.odb
read_sdc constraints/lrc_engine.func.sdc
source $::env(ENGINE_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
# Route the clock nets above the leaves on M6 and M7
# r11 routed them on M4 and M5, where they extracted at 20 to 30 ohm/um, and the
# longest ran up to 1.7 times slower than their estimate. The estimate's M5 figure
# of 19 ohm/um stands for M6 and M7 at the minimum width with their vias.
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}]
set block [ord::get_db_block]

# Tree targets at the slow corner
# The partition's own mean insertion comes from its final report, and the trunk
# adds to it. The control tree stays within its 350 ps budget.
set ctrl_target 330.0
set transfer_offset 10.0
set trunk_budget 200.0
set partition_report [file dirname $::env(ENGINE_SLICE_ODB)]/report.txt
set handle [open $partition_report]
set partition_text [read $handle]
close $handle
if {![regexp {clk_core insertion at SS over all \d+ sinks: min [\d.]+ ps, max [\d.]+ ps, mean ([\d.]+) ps} $partition_text -> partition_insertion]} {
    error "cts: $partition_report gives no mean insertion at SS"
}
puts "cts: the partition's own mean insertion is $partition_insertion ps at SS"

# Take the RAMs' and partitions' clock pins off their nets
# The tree builder would clock them on a tree of their own, apart from the flops.
# The RAMs join the register tree once it is built, and the partitions hang on a
# trunk of their own, whose delay adds to their internal tree.
set ram_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "lrc_slice"} {
        set iterm [$inst findITerm clk_core]
    } else {
        set iterm [$inst findITerm clk]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock net"
    }
    if {[$master getName] eq "lrc_slice"} {
        lappend partition_clocks $iterm
    } else {
        lappend ram_clocks [list $iterm [$net getName]]
    }
    $iterm disconnect
}
puts "cts: [llength $ram_clocks] RAM and [llength $partition_clocks] partition clock pins taken off their nets"

# Hang the core registers on one root for each region, fed from a buffered trunk
# r11 to r18 fed each region from a hub in its quadrant. The channel-west region's feed ran
# 229 um of wire down to the south-west hub and back, and its skew grew at FF, since that
# path was wire while the partitions' trees are cells. Regions longer than 80 um are split.
set partition_insts {}
foreach iterm $partition_clocks {
    lappend partition_insts [$iterm getInst]
}
set regions [build_core_trunk clk_core $partition_insts BUFx24_ASAP7_75t_L 160.0 80.0 100]
set tree_nets [list [[[$block findBTerm clk_ctrl] getNet] getName]]
dict for {region entry} $regions {
    lappend tree_nets [[lindex $entry 0] getName]
}

# Build the register trees of both clocks
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -dont_use_dummy_load -sink_clustering_enable -sink_clustering_size 15 -sink_clustering_max_diameter 25 \
    -repair_clock_nets

# Move the root buffers beside their clock pins
foreach port {clk_core clk_ctrl} {
    move_roots_to_port $port
}

# Legalize the trees before their arrivals are measured
detailed_placement -max_displacement {70 70}

# Route the upper clock nets at double spacing
# The kit allows a wire of the minimum width or an odd multiple of it, so the rule
# widens nothing. The rule goes on before any arrival is measured, as the estimates read it.
create_ndr -name clock_spacing -spacing {*2}
puts "cts: [assign_upper_ndr clock_spacing] clock nets above the leaves at double spacing"

# Move the registers that the builder left on upper nets to the nearest leaf
foreach port {clk_core clk_ctrl} {
    puts "cts: [gather_stray_sinks $port] registers of $port moved from upper nets to the nearest leaf"
}

# Move each leaf buffer to the middle of its flops
puts "cts: [centre_leaf_buffers] leaf buffers moved to the median of their flops"

# Split the upper nets whose loads lie beyond 40 um of their driver
foreach port {clk_core clk_ctrl} {
    puts "cts: [split_wide_nets $port 40.0 25.0 BUFx16f_ASAP7_75t_L clkbuf_split_$port] buffers split the wide upper nets of $port"
}

# Hang each RAM's clock pin on a buffer beside the nearest leaf of its old net's tree
foreach entry $ram_clocks {
    lassign $entry iterm net_name
    hang_on_nearest_leaf $iterm [$block findNet $net_name] BUFx12_ASAP7_75t_L
}

# Balance the regions at their registers' mean arrival
set region_pins [dict create]
dict for {region entry} $regions {
    set pins {}
    foreach name [lindex $entry 1] {
        lappend pins [get_pins $name]
    }
    dict set region_pins $region $pins
}
lassign [balance_regions $regions $region_pins SS BUFx12_ASAP7_75t_L 23.5 clkbuf_region_delay 0.0] region_steps region_target

# Balance the regions again in finer steps toward the same target
# Coarse steps rounded to the nearest left region means up to 20 ps past the target (run
# r23), and padding cannot take that back, so the coarse steps round down.
lassign [balance_regions $regions $region_pins SS BUFx2_ASAP7_75t_L 16.0 clkbuf_region_trim 0.5 $region_target] fine_steps
incr region_steps $fine_steps

set core_pins [flop_clock_pins clk_core]
foreach entry $ram_clocks {
    lappend core_pins [get_pins [[[lindex $entry 0] getInst] getName]/clk]
}
lassign [arrival_spread $core_pins SS] core_low core_high core_mean

# Delay the early core leaves into a window of 70 ps below the latest sink
# The partitions' own sinks spread over about 60 ps, and the flat core skew must stay within 90 ps.
set core_floor [expr {$core_high - 70.0}]
puts [format "cts: core sinks %.1f to %.1f ps, mean %.1f ps, leaves before %.1f ps padded" $core_low $core_high $core_mean $core_floor]
set padded [pad_early_leaves clk_core $core_floor SS BUFx4_ASAP7_75t_L clkbuf_core_pad]
lassign [arrival_spread $core_pins SS] core_low core_high core_mean

# Delay the control tree toward its budget
# Control-to-core transfers then lose less hold, and core-to-control paths less setup.
set ctrl_pins [flop_clock_pins clk_ctrl]
set ctrl_steps [delay_loads [[$block findBTerm clk_ctrl] getNet] $ctrl_pins 1 $ctrl_target SS BUFx12_ASAP7_75t_L clkbuf_ctrl_delay]
lassign [arrival_spread $ctrl_pins SS] ctrl_low ctrl_high ctrl_mean

# Clock the core side of control-to-core transfers early
# The flops that capture control data take an early branch near the control
# clock's mean arrival, so that those transfers need few hold buffers.
set transfer [transfer_flops clk_ctrl clk_core]
lassign [move_to_early_branch $transfer [expr {max($ctrl_mean + $transfer_offset, $core_floor + 15.0)}] SS BUFx8_ASAP7_75t_L early] moved branches kept

# Build the trunk to the partitions
# A buffer at the clock pin drives the vertical channel down to a buffer at the crossing
# of the channels, which feeds one buffer beside each partition's clock pin. The trunk
# is then delayed until the partitions' flops reach the top's mean arrival, within
# the trunk budget.
build_partition_trunk clk_core $partition_clocks BUFx12_ASAP7_75t_L
set partition_pins {}
foreach iterm $partition_clocks {
    lappend partition_pins [get_pins [[$iterm getInst] getName]/clk_core]
}
# Coarse steps of about 23 ps come first, then finer ones of a smaller buffer that stop
# 3 ps short of the target, so that the trunk ends close under its budget without passing it.
set trunk_target [expr {min($core_mean - $partition_insertion, $trunk_budget)}]
set trunk_steps [delay_loads [$block findNet clknet_trunk_root] $partition_pins 2 [expr {$trunk_target - 15.0}] SS \
    BUFx12_ASAP7_75t_L clkbuf_trunk_delay]
incr trunk_steps [delay_loads [$block findNet clknet_trunk_root] $partition_pins 2 [expr {$trunk_target - 3.0}] SS \
    BUFx4_ASAP7_75t_L clkbuf_trunk_trim]

# Give the new upper clock nets the same rule
puts "cts: [assign_upper_ndr clock_spacing] clock nets above the leaves at double spacing"

# Remove the clock buffers left without loads
puts "cts: [remove_idle_clock_buffers] idle clock buffers removed"

# Legalize the tree
detailed_placement -max_displacement {70 70}
check_placement -verbose

# Read the constraints again with the tree built
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/lrc_engine.func.sdc
estimate_parasitics -placement
set report [open $build/report.txt w]
puts $report "before repair"
foreach corner {SS FF} {
    write_tree_figures $report $corner
}
flush $report
write_db $build/tree.odb

# Repair setup, then hold at both corners in both modes
# scan_en is released from its case analysis so that the scan paths get hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
read_sdc constraints/lrc_engine.shift.sdc
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
read_sdc constraints/lrc_engine.func.sdc
detailed_placement -max_displacement {70 70}
check_placement -verbose
global_connect

# Report the tree and timing
estimate_parasitics -placement
puts $report "after repair"
foreach corner {SS FF} {
    write_tree_figures $report $corner
}
puts $report [format "func setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
read_sdc constraints/lrc_engine.shift.sdc
puts $report [format "shift setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
read_sdc constraints/lrc_engine.func.sdc
puts $report [format "%d flops moved early on %d branches or gates for control-to-core transfers, %d kept behind shared clock gates, %d hold buffers in front of them" \
    $moved $branches $kept [count_hold_buffers $transfer]]
puts $report "$region_steps delay buffers on the core regions, $ctrl_steps on the control clock, $trunk_steps on the partition trunk, $padded in front of early core leaves"
write_cell_counts $report
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build/timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt

# Write the checkpoint
write_db $build/lrc_engine.odb
write_verilog $build/lrc_engine.v
puts "cts: checkpoint written to $build/lrc_engine.odb"
