# lrc_engine power grid

source flow/engine/engine_kit.tcl
set_thread_count $::env(ENGINE_THREADS)
set build $::env(ENGINE_BUILD)/floorplan
read_db $build/lrc_engine.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay out the bump array
# The die divides into ten columns and six rows, so each rail has a bump every 33.6 um across and
# 37 um up, within the 38 um pitch that the top's share of the drop needs. VDD and VSS alternate
# along each row, half a pitch apart.
set columns 10
set rows 6
set bump_pitch_x [snap [expr {$die_width / $columns}] 0.048 floor]
set bump_pitch_y [snap [expr {$die_height / $rows}] 0.08 floor]
set strap_width 1.6
puts "engine: bumps every $bump_pitch_x um across and $bump_pitch_y um up for each rail"

# Build the standard-cell grid
# Rails on M1 and M2 rise through M5 straps to the M6 grid, which also crosses the partitions.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.656 -pitch 8.4 -offset 2.0

# Build the M8 and M9 mesh under the bumps
# M9 straps run under each bump column, and M8 straps cross them four times a bump row.
# Offsets count from the core edge to a strap's centre line.
set m9_offset [expr {$bump_pitch_x / 4.0 - $core_x}]
set m9_spacing [expr {$bump_pitch_x / 2.0 - $strap_width}]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $m9_spacing -pitch $bump_pitch_x -offset $m9_offset -starts_with POWER
set m8_pitch [expr {$bump_pitch_y / 4.0}]
set m8_offset [expr {$m8_pitch / 4.0}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2.0 - $strap_width}] -pitch $m8_pitch -offset $m8_offset -starts_with POWER

# Join the layers
# Cut pitches on V6 and V8 keep the via arrays within the deck's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 straps from M6
define_pdn_grid -name partitions -macro -cells lrc_slice -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M5 M6}

# Strap the RAMs on M5 over their M4 rails
define_pdn_grid -name rams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# Insert the grid
pdngen

# Record the bumps
# A bump is a pad about 12 um long on its rail's M9 strap. It becomes a supply pin of the top, and it feeds
# the strap at five points, which go to the sign-off's power sources and to the integration notes.
set m9 [[ord::get_db_tech] findLayer M9]
set pad_length 12.0
set table [open $build/lrc_engine.bumps.csv w]
puts $table "net,layer,x_um,y_um,bump"
set feeds [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} phase {0.25 0.75} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {($row + 0.5) * $bump_pitch_y}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {($column + $phase) * $bump_pitch_x}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 \
                [ord::microns_to_dbu [expr {$x - $strap_width / 2.0}]] [ord::microns_to_dbu [expr {$y - $pad_length / 2.0}]] \
                [ord::microns_to_dbu [expr {$x + $strap_width / 2.0}]] [ord::microns_to_dbu [expr {$y + $pad_length / 2.0}]]
            $pin setPlacementStatus FIRM
            foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
                set point_x [format %.3f $x]
                set point_y [format %.3f [expr {$y + $offset}]]
                puts $table "$net_name,M9,$point_x,$point_y,${net_name}_${row}_${column}"
                dict lappend feeds $net_name "\[\"M9\", $point_x, $point_y\]"
            }
        }
    }
}
close $table
set sources [open $build/lrc_engine.bumps.toml w]
puts $sources "# Bump feed points of lrc_engine, written by flow/engine/power.tcl"
puts $sources "\[power\]"
dict for {net_name points} $feeds {
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
puts "engine: [expr {$rows * $columns}] bumps a rail written to $build/lrc_engine.bumps.csv"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Write the checkpoint
write_db $build/lrc_engine_power.odb
puts "engine: power grid written to $build/lrc_engine_power.odb"
