# Hand-off abstract

set level $::env(VIEW_LEVEL)
set output $::env(VIEW_OUTPUT)
set work $::env(VIEW_WORK)
set_thread_count $::env(VIEW_THREADS)
file mkdir $work

# Write the abstract of the final database
read_db $::env(VIEW_ODB)
puts "views: abstract of $::env(VIEW_ODB)"
write_abstract_lef -bloat_occupied_layers $work/$level.raw.lef

# Block whole the layers that the top must not route through
# The partition's abstract blocks M1 to M5 over its whole area, as the top's own view does.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set handle [open $work/$level.raw.lef]
set abstract [read $handle]
close $handle
set blocked ""
regexp {\n  OBS\n(.*?)\n  END\n} $abstract -> blocked
set obstructions ""
foreach layer $::env(VIEW_BLOCK_LAYERS) {
    if {![string match "*LAYER $layer ;*" $blocked]} {
        append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
        puts "views: added a whole-area $layer obstruction"
    }
}
if {$obstructions ne ""} {
    regsub {(\n  OBS\n)} $abstract "\\1$obstructions" abstract
}

# Write bus bits plainly
# The writer escapes the brackets of bus bits, which then no longer match the Liberty's bus pins.
set abstract [string map {"\\\[" "\[" "\\\]" "\]"} $abstract]
set handle [open $output w]
puts -nonewline $handle $abstract
close $handle
puts "views: wrote $output"
