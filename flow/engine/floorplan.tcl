# lrc_engine floorplan

source flow/engine/engine_kit.tcl
set_thread_count $::env(ENGINE_THREADS)
set build $::env(ENGINE_BUILD)/floorplan
file mkdir $build

# Load the scan checkpoint
read_engine_liberty SS
read_db $::env(ENGINE_BUILD)/scan/lrc_engine.odb
read_sdc constraints/lrc_engine.func.sdc
set block [ord::get_db_block]

# Measure the partition abstract
set slice_master [[ord::get_db] findMaster lrc_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
puts "engine: partition abstract $slice_width x $slice_height um"

# Lay out strips, partitions and channels
# x positions sit on 0.432 um, a common multiple of the site and the M5 pitch, and y positions on rows.
# Channels are rounded down, because the specification allows at most 12 um.
set site_step 0.432
set row_step 0.27
set core_margin_x [expr {3 * $site_step}]
set core_margin_y [expr {4 * $row_step}]
set west_x [snap 40.0 $site_step]
set east_x [snap [expr {$west_x + $slice_width + 12.0}] $site_step floor]
set south_y [snap 7.0 $row_step]
set north_y [snap [expr {$south_y + $slice_height + 12.0}] $row_step floor]
set die_width [snap [expr {$east_x + $slice_width + 18.0}] $site_step ceil]
set die_height [snap [expr {$north_y + $slice_height + $south_y}] $row_step ceil]
set channel_x [expr {($west_x + $slice_width + $east_x) / 2.0}]
set channel_y [expr {($south_y + $slice_height + $north_y) / 2.0}]
puts "engine: die $die_width x $die_height um, vertical channel at x $channel_x, horizontal channel at y $channel_y"

# Create the die, core rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(ENGINE_PLATFORM)/openRoad/make_tracks.tcl

# Place the partitions
# The south pair is mirrored about x so that all four clock pins face the horizontal channel.
set slice_places [dict create \
    u_slice0 [list $west_x $north_y R0] \
    u_slice1 [list $east_x $north_y R0] \
    u_slice2 [list $west_x $south_y MX] \
    u_slice3 [list $east_x $south_y MX]]
dict for {name place} $slice_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "engine: $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
}

# Place the top RAMs in the west strip
# Both face east, pins toward the logic. Their halo reaches the core edge, which leaves a strip free
# of cells where the west pins behind them climb to M6. The generator table tops the north
# partitions, below the register block, and the descriptor queue sits at the south end.
set halo 1.08
set ram_x [expr {$core_margin_x + $halo}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    switch $master {
        fakeram_256x64 {
            set ram_y [snap [expr {$north_y + $slice_height - $height}] $row_step floor]
        }
        fakeram_256x128 {
            set ram_y $south_y
        }
        default {
            continue
        }
    }
    place_macro -macro_name [$inst getName] -location [list $ram_x $ram_y] -orientation MY
    $inst setPlacementStatus FIRM
    puts "engine: [$inst getName] ($master) at $ram_x $ram_y MY"
}

# Insert taps and end caps
# The halo keeps rows clear of every block edge so that the partition and RAM pins stay reachable.
# Rows stop one row further from a block's top and bottom edges than the grid's straps do, because
# the M5 straps end at the grid's halo and a rail on that line got no via (r10: 21.8% drop on
# VDD at the north edge of the horizontal channel).
# The top uses the partitions' tap cell: the lvs check takes as taps the cells of the top's own
# tap master only, and with a different one it found 1,532 of the partitions' n-wells untapped (r11).
set row_halo [expr {$halo + $row_step}]
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $row_halo

# Keep the channel register stages in the vertical channel
# The drain stages of slices 0 and 2 (u_drain_channel0, u_drain_channel2) stand against the west
# partitions' drain pins, and the fill stages of slices 1 and 3 (u_fill_channel1, u_fill_channel3)
# against the east partitions' fill pins. Each band is a quarter of the channel, so
# that the middle stays free for other cells, which the legalizer keeps out of the bands.
set band_width [snap [expr {($east_x - $west_x - $slice_width) / 4.0}] 0.054 floor]
set west_band [expr {$west_x + $slice_width + $halo}]
set east_band [expr {$east_x - $halo - $band_width}]
set channel_stages [dict create \
    north_drain [list $west_band $channel_y [expr {$north_y + $slice_height}] u_drain_channel0.*] \
    north_fill [list $east_band $channel_y [expr {$north_y + $slice_height}] u_fill_channel1.*] \
    south_drain [list $west_band $south_y $channel_y u_drain_channel2.*] \
    south_fill [list $east_band $south_y $channel_y u_fill_channel3.*]]
dict for {name stage} $channel_stages {
    lassign $stage left bottom top patterns
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu [expr {$left + $band_width}]] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach pattern $patterns {
        foreach inst [get_cells -quiet $pattern] {
            $group addInst [sta::sta_to_db_inst $inst]
            incr members
        }
    }
    if {$members == 0} {
        error "engine: no register matches $patterns for $name"
    }
    puts "engine: $members registers held in $name, $band_width um wide from x $left"
}

# Constrain and place the pins
source flow/engine/pins.tcl

# Write the checkpoint
write_db $build/lrc_engine.odb
puts "engine: floorplan written to $build/lrc_engine.odb"
