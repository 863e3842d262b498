# lrc_slice timing view for the top

source flow/engine/engine_kit.tcl
set_thread_count $::env(ENGINE_THREADS)
set views $::env(ENGINE_BUILD)/views
set checkpoint $::env(ENGINE_SLICE_ODB)
set corner $::env(ENGINE_CORNER)
file mkdir $views

# Read one corner's libraries and the partition
# A session holds one corner, so that the view gets that corner's clock-to-output delays alone.
read_cell_liberty $corner
read_liberty $::env(ENGINE_LIBS)/fakeregfile_64x64.lib
read_db $checkpoint

# Constrain it without boundary drivers or derates
# write_timing_model counts an input's driving cell into every arc of the view, and the top
# drives these pins from its own stage registers. The top's constraints derate the view's
# arcs, so the view carries no derate of its own.
set handle [open constraints/lrc_slice.func.sdc]
set constraints [read $handle]
close $handle
set handle [open $views/lrc_slice.view.sdc w]
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell*" $line] && ![string match "set_timing_derate*" $line]} {
        puts $handle $line
    }
}
close $handle

# Read the routed wires, or estimate them on a partition that is not yet routed
# A partition with its clock tree gives a view with that tree's latency, so its
# clocks are propagated from the tree stage on.
source $::env(ENGINE_PLATFORM)/setRC.tcl
set stage [file tail [file dirname $checkpoint]]
set spef [file rootname $checkpoint].spef
if {$stage in {cts grt drt eco final}} {
    set ::clock_tree_built 1
}
read_sdc $views/lrc_slice.view.sdc
if {$stage in {drt eco final}} {
    if {![file exists $spef]} {
        error "engine: the routed partition $checkpoint has no $spef"
    }
    read_spef $spef
    puts "engine: timing view from the routed partition and $spef"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "engine: timing view from placement estimates of $checkpoint, clocks [expr {$stage in {cts grt} ? "propagated" : "ideal"}]"
}

set library lrc_slice_$corner
write_timing_model -library_name $library -cell_name lrc_slice $views/$library.raw.lib

# Group the bus bits
# The model writes each bus bit as a scalar pin, which links to neither the abstract nor the netlist.
exec python3 flow/engine/bus_liberty.py $views/$library.raw.lib $views/$library.lib
puts "engine: wrote $views/$library.lib from $checkpoint"
