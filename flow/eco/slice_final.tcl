# lrc_slice ECO final database

source flow/common/open.tcl
source flow/common/figures.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_checked_sdc $flow_sdc

# Fill every row around the cells and taps
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies $supply_nets
check_macros

# Write the database, the DEF and the netlist without fill
# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells $fill_cells $stage_dir/$level.v

# Extract the wires with the updated rules and read them at each corner
extract_parasitics -ext_model_file $::env(KIT_UPDATE)/rcx_patterns.rules
write_spef $stage_dir/$level.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/$level.spef
}

# Count fill and the cells that the update withdraws
set withdrawn_masters {}
set channel [open $::env(KIT_UPDATE)/cells/withdrawn.txt]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend withdrawn_masters [lindex $line 0]
}
close $channel
set fills 0
set withdrawn 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fills
    }
    if {[[$inst getMaster] getName] in $withdrawn_masters} {
        incr withdrawn
        puts "withdrawn cell remains: [$inst getName] [[$inst getMaster] getName]"
    }
}

# Report the final database
set report [open $stage_dir/report.txt w]
puts $report "$fills fill cells, $withdrawn withdrawn cells"
foreach corner $corners {
    write_insertion $report clk_core $corner $macro_clock_pins
}
write_clock_slew $report "$corners" $clock_slew_limit
write_slew_violations $report
write_mode_slack $report $flow_sdc $shift_sdc
write_area $report
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $stage_dir/timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $stage_dir/timing.rpt
if {$withdrawn} {
    error "$withdrawn withdrawn cells remain"
}
puts "wrote $stage_dir/$level.odb"
