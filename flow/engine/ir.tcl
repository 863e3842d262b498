# lrc_engine static drop estimate

source flow/engine/engine_kit.tcl
set_thread_count $::env(ENGINE_THREADS)
set build $::env(ENGINE_BUILD)/place

# Load the placement at the typical corner
read_engine_liberty TT
read_db $build/lrc_engine.odb
read_sdc constraints/lrc_engine.func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's sheet and via resistances
# The values are ohms a square for wires and ohms a cut for vias, as the sign-off's drop analysis uses them.
foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# Load the blocks
# A partition draws its typical power of run r11 and a top RAM the specification's 5 mW. The standard
# cells take their power from the timing session at the typical corner.
set partition_mw 146.2
set ram_mw 5.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lrc_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
    } elseif {[string match fakeram_* $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw / 1000.0}]
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed each rail at its bump points
# The bump pads become plain wires and a 1.6 um square at each feed point of the power stage's table
# becomes the pin, so that the solver feeds the rail at the bumps as the sign-off does, not along whole pads.
set feed_half [ord::microns_to_dbu 0.8]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set bterm [$block findBTerm $net_name]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
    set feed [odb::dbBPin_create $bterm]
    set table [open $::env(ENGINE_BUILD)/floorplan/lrc_engine.bumps.csv]
    gets $table
    set points 0
    while {[gets $table line] >= 0} {
        lassign [split $line ,] point_net layer x y
        if {$point_net ne $net_name} {
            continue
        }
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        odb::dbBox_create $feed [$tech findLayer $layer] [expr {$x - $feed_half}] [expr {$y - $feed_half}] [expr {$x + $feed_half}] [expr {$y + $feed_half}]
        incr points
    }
    close $table
    if {$points == 0} {
        error "engine: no bump feed points for $net_name"
    }
    $feed setPlacementStatus FIRM
    puts "engine: $net_name fed at $points bump points"
}

# Solve each rail
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $build/ir_$net_name.csv
}
puts "engine: node voltages written to $build/ir_VDD.csv and $build/ir_VSS.csv"
