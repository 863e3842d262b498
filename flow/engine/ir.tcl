# lrc_engine static drop estimate

source flow/engine/engine_kit.tcl
set_thread_count $::env(ENGINE_THREADS)
set build $::env(ENGINE_BUILD)/place

# Load the placement at the typical corner
read_engine_liberty TT
read_db $build/lrc_engine.odb
read_sdc constraints/lrc_engine.func.sdc
source $::env(ENGINE_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Load the blocks with the specification's power
# A partition draws 3 mW for each of its sixteen register files and about 10 mW of logic, its
# share by cell count of the plan's 50 mW. The analysis draws a block's whole current at its
# centre, so the drop near each partition's centre is pessimistic.
set partition_mw [expr {16 * 3.0 + 10.0}]
set ram_mw 5.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lrc_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
    } elseif {[string match fakeram_* $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw / 1000.0}]
    }
}

# Feed each rail at its bump pins
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL -voltage_file $build/ir_$net.csv
}
puts "engine: node voltages written to $build/ir_VDD.csv and $build/ir_VSS.csv"
