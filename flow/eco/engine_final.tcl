# lrc_engine ECO final database

source flow/engine/session.tcl
source flow/common/figures.tcl
set corners {SS TT FF}
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Fill every row around the cells and taps
filler_placement $fill_cells
check_placement -verbose
global_connect
check_macros

# Write the database, the DEF and the netlist without fill
# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/lrc_engine.odb
write_def $stage_dir/lrc_engine.def
write_verilog -remove_cells $fill_cells $stage_dir/lrc_engine.v

# Extract the wires with the updated rules and read them at each corner
read_routed_wires $stage_dir/lrc_engine.spef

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
write_stage_figures $report
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $stage_dir/timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $stage_dir/timing.rpt
if {$withdrawn} {
    error "$withdrawn withdrawn cells remain"
}
puts "final: checkpoint written to $stage_dir/lrc_engine.odb"
