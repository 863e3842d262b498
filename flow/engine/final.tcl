# lrc_engine final database

source flow/engine/session.tcl
set build $::env(ENGINE_BUILD)/final
file mkdir $build
open_stage $::env(ENGINE_BUILD)/vtswap/lrc_engine.odb
set block [ord::get_db_block]
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Fill every row around the cells and taps
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database, the DEF and the netlist without fill
write_db $build/lrc_engine.odb
write_def $build/lrc_engine.def
write_verilog -remove_cells $fill_cells $build/lrc_engine.v

# Report the extracted wires
read_routed_wires $build/lrc_engine.spef
set fills 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fills
    }
}
set report [open $build/report.txt w]
puts $report "$fills fill cells"
write_stage_figures $report
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build/timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt
puts "final: checkpoint written to $build/lrc_engine.odb"
