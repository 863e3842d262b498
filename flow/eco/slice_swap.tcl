# lrc_slice withdrawn cells swapped on the frozen database

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set kit_update $::env(KIT_UPDATE)
file mkdir $stage_dir

# Read the frozen routed database without timing views
# Swapping a master whose Liberty the session has dropped crashes OpenROAD, so the
# swap runs before any Liberty is read.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Remove the fill, so that the swapped cells find room
remove_fillers

# Read the kit's replacement of each withdrawn cell
set replacement [dict create]
set channel [open $kit_update/cells/withdrawn.txt]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    dict set replacement [lindex $line 0] [lindex $line end]
}
close $channel

# Replace each withdrawn cell in place
# A function that leaves the kit whole has no replacement and must be remapped
# with new nets, which this partition has never needed, so it stops the stage.
set swapped [open $stage_dir/swapped.txt w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $replacement $master]} {
        continue
    }
    set new [dict get $replacement $master]
    if {$new eq "-"} {
        error "[$inst getName] is $master, a function that the update withdraws whole, and needs a remap"
    }
    set new_master [$db findMaster $new]
    if {$new_master eq "NULL"} {
        error "the database has no master $new to replace $master"
    }
    $inst swapMaster $new_master
    puts $swapped "[$inst getName] $master $new"
    puts "swap: [$inst getName] $master to $new at [$inst getLocation]"
    incr count
}
close $swapped
puts "swap: $count withdrawn cells replaced"

# Write the database, then extract its wires with the updated rules
# Extraction drops the router's patches, so it follows the write.
write_db $stage_dir/lrc_slice.odb
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $stage_dir/lrc_slice.spef
puts "wrote $stage_dir/lrc_slice.odb and $stage_dir/lrc_slice.spef"
