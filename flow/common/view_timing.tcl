# Hand-off timing model of one corner

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
set work $::env(VIEW_WORK)
set_thread_count $::env(VIEW_THREADS)
file mkdir $work
suppress_message STA 1212

# Read one corner's cells, the macros and the partition's view of that corner
# A session holds one corner, so that the model gets that corner's delays alone.
foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# Constrain the block without boundary drivers or derates
# write_timing_model counts an input's driving cell into every arc of the model, and the
# neighbour drives these pins from its own registers. The user's constraints derate the
# model's arcs, so the model carries no derate of its own.
set handle [open $::env(VIEW_SDC)]
set constraints [read $handle]
close $handle
set handle [open $work/$level.$corner.sdc w]
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell*" $line] && ![string match "set_timing_derate*" $line]} {
        puts $handle $line
    }
}
close $handle
set ::clock_tree_built 1
read_sdc $work/$level.$corner.sdc

# Read the routed wires
read_spef $::env(VIEW_SPEF)
puts "views: $corner model of $::env(VIEW_ODB) with $::env(VIEW_SPEF)"

# Write the model and group its bus bits
# The model writes each bus bit as a scalar pin, which links to neither the abstract nor the netlist.
set library ${level}_$corner
write_timing_model -library_name $library -cell_name $level $work/$library.raw.lib
exec python3 flow/engine/bus_liberty.py $work/$library.raw.lib $output
puts "views: wrote $output"
