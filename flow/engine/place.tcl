# lrc_engine placement

source flow/engine/engine_kit.tcl
set_thread_count $::env(ENGINE_THREADS)
set build $::env(ENGINE_BUILD)/place
file mkdir $build

# Load the power grid checkpoint at the slow corner
read_engine_liberty SS
read_db $::env(ENGINE_BUILD)/floorplan/lrc_engine_power.odb
read_sdc constraints/lrc_engine.func.sdc
source $::env(ENGINE_PLATFORM)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# Give M8 and M9 a resistance
# The kit's wire settings stop at M7, and the power analysis refuses layers without one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar the kit's small cells, the falling-edge scan flops and the flop without a scan twin
# The rising-edge scan flops stay free, so that timing repair can size them.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}]

# Spread the cells without the pins
# The target density keeps the strips' logic near its RAMs and pins instead of across the channels.
set density 0.65
global_placement -skip_io -density $density

# Place the pins next to their logic
source flow/engine/pins.tcl

# Place again with the pins, for timing
global_placement -density $density -timing_driven

# Buffer the ports and repair slew, load and long wires
# scan_en is released from its case analysis for this step, because buffer_ports and
# repair_design leave a constant net alone, and it reaches every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
# Long-wire buffers land over the partitions, so the legalizer may move a cell up to 70 um to the nearest row.
set displacement {70 70}
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose

# Repair setup at the slow corner
# A 50 ps margin leaves room for the clock tree, which the port paths of the reset-gated
# ready and valid outputs feel first.
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement -max_displacement $displacement
check_placement -verbose

# Report timing with derates and uncertainty
estimate_parasitics -placement
set report $build/timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 25 -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [format %.1f [sta::worst_slack -max]]
set total [format %.1f [sta::total_negative_slack -max]]
set hold [format %.1f [sta::worst_slack -min]]
puts "engine: placed WNS $setup ps, TNS $total ps, ideal-clock hold slack $hold ps at SS"

# Count the placed cells
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set table [open $build/cells.txt w]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $table [format "%-32s %6d" $master $count]
}
close $table
report_design_area

# Write the checkpoint
write_db $build/lrc_engine.odb
write_def $build/lrc_engine.def
write_verilog $build/lrc_engine.v
puts "engine: placement written to $build/lrc_engine.odb"
