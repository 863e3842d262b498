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
set strap_width 2.0
puts "engine: bumps every $bump_pitch_x um across and $bump_pitch_y um up for each rail"

# Build the standard-cell grid
# Rails on M1 and M2 rise through M5 straps to the M6 grid, which also crosses the partitions.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.656 -pitch 8.4 -offset 2.0

# Build the M8 and M9 mesh
# M9 straps of each rail run five to a bump column, one of them under the bumps. The partitions draw
# four times the top logic's current density, and this mesh carries their current sideways to the
# bumps on layers that hold no signals. Offsets count from the core edge to a strap's centre line.
set m9_pitch [expr {$bump_pitch_x / 5.0}]
set m9_offset [expr {fmod($bump_pitch_x / 4.0, $m9_pitch) - $core_x}]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2.0 - $strap_width}] -pitch $m9_pitch -offset $m9_offset -starts_with POWER

# Find the partitions' centre rows
set centre_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lrc_slice"} {
        set box [$inst getBBox]
        lappend centre_rows [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set centre_rows [lsort -unique -real $centre_rows]
set south_row [lindex $centre_rows 0]
set north_row [lindex $centre_rows end]

# Lay the M8 pairs from the centre rows
# The drop analysis feeds a partition's whole current in along its centre row, so a VDD and VSS pair
# straddles both partition rows, each strap's centre line a quarter pitch from the row. The pitch is
# the distance between the rows over a whole number of pairs, close to six pairs a bump row.
set m8_pairs [expr {round(($north_row - $south_row) / ($bump_pitch_y / 6.0))}]
set m8_pitch [expr {($north_row - $south_row) / $m8_pairs}]
set m8_offset [expr {fmod($south_row - $m8_pitch / 4.0, $m8_pitch) - $core_y}]
puts [format "engine: M8 pairs every %.3f um from the partition rows at %.3f and %.3f um" $m8_pitch $south_row $north_row]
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
# The drop analysis draws a hard block's whole current at the centre row of its supply pins. The M6
# straps over a partition are therefore laid from its own edge, so that a VDD and VSS pair straddles
# that row, and the M7 straps over it run at twice the top's density to carry the current to M8.
set slice_height [ord::dbu_to_microns [[[ord::get_db] findMaster lrc_slice] getHeight]]
set slice_m6_offset [expr {fmod($slice_height / 2.0 - 0.192, 4.32)}]
define_pdn_grid -name partitions -macro -cells lrc_slice -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset $slice_m6_offset -starts_with POWER
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 1.556 -pitch 4.2 -offset 2.0 -starts_with POWER
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Strap the RAMs on M5 over their M4 rails
define_pdn_grid -name rams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# Insert the grid
pdngen

# Record the bumps
# A bump is a pad about 12 um long on its rail's M9 strap. It becomes a supply pin of the top, and it feeds
# the strap at seven points 2 um apart, whose 1.6 um squares cover the pad's length, as the bump's
# contact does. The points go to the sign-off's power sources and to the integration notes.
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
            foreach offset {-6.0 -4.0 -2.0 0.0 2.0 4.0 6.0} {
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
