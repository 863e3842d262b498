# lrc_slice global route

source flow/common/open.tcl
source flow/common/figures.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
unset_dont_use [get_lib_cells */SDFH*]
set ::clock_tree_built 1
read_checked_sdc $flow_sdc

# Route every net globally and read its overflow
# The route fails on overflow that its congestion iterations can't remove.
proc route_globally {arguments} {
    tee -variable messages -quiet [list global_route {*}$arguments]
    puts -nonewline $messages
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
        error "global_route printed no total overflow"
    }
    return $overflow
}

# Keep the guides of a little congestion in every route
# With the netlist of commit 467e7b2 the first route stopped on GRT-0116 over a
# single edge (usage 17 of 16 tracks), and then the incremental route after the
# slew repair over two. The route after the timing repair is judged against the limit.
set overflow_limit 100
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $routing_adjustment
set overflow [route_globally [list -congestion_report_file $stage_dir/congestion.rpt -verbose -allow_congestion]]
puts "grt: overflow $overflow after the first route"
if {$overflow > $overflow_limit} {
    error "global route left $overflow overflow on the first route, over $overflow_limit, see $stage_dir/congestion.rpt"
}

# Judge timing on the global routes
estimate_parasitics -global_routing
set report [open $stage_dir/report.txt w]
puts $report "first route, overflow $overflow"
write_slack $report func

# Repair slew and capacitance on the global routes, then route what changed
# scan_en is released from its case analysis so that the scan paths are repaired too.
# The incremental route keeps the first route's guides for the nets that repair
# leaves alone. A whole second route from scratch took 14 minutes here and served
# only its congestion report. The incremental route prints the same table of
# every guide's overflow, though it writes no report file.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
set overflow [route_globally [list -end_incremental -verbose -allow_congestion]]
puts "grt: overflow $overflow after the slew repair"
puts $report "repaired route, overflow $overflow"

# Repair setup, then hold in both modes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
read_checked_sdc $shift_sdc
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
read_checked_sdc $flow_sdc

# Route the changed nets and read the overflow of every guide
# The route keeps the guides of any congestion that it can't remove. A few
# overflowing edges are left to the detailed router, which has the tracks that
# the adjustment holds back; more stop the stage after its report.
global_route -start_incremental
detailed_placement
check_placement -verbose
set overflow [route_globally [list -end_incremental -verbose -allow_congestion]]
puts "grt: overflow $overflow after the timing repair"
puts $report "timing repaired route, overflow $overflow"
global_connect
check_supplies $supply_nets
check_macros

# Report the repaired routes in both modes
estimate_parasitics -global_routing
puts $report "after repair"
write_insertion $report clk_core SS $macro_clock_pins
write_insertion $report clk_core FF $macro_clock_pins
write_clock_slew $report "$corners" $clock_slew_limit
write_slew_violations $report
write_mode_slack $report $flow_sdc $shift_sdc
write_area $report
close $report
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $stage_dir/timing.rpt

# Write the checkpoint with its guides, unless the route left much overflow
if {$overflow > $overflow_limit} {
    error "global route left $overflow overflow after repair, over $overflow_limit, see the congestion table in the stage log"
}
write_db $stage_dir/$level.odb
puts "wrote $stage_dir/$level.odb"
