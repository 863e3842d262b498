# lrc_engine withdrawn cells swapped and remapped on the frozen database

set_thread_count $::env(ENGINE_THREADS)
set stage_dir $::env(STAGE_DIR)
set kit_update $::env(KIT_UPDATE)
file mkdir $stage_dir

# Read the frozen routed database without timing views
# Swapping a master whose Liberty the session has dropped crashes OpenROAD, so the
# swap runs before any Liberty is read.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Check the partition's ECO abstract against the placed partitions
# The database keeps the frozen abstract, so the ECO abstract must have the same
# outline and pins for the partitions to stay where they are.
set channel [open $::env(ECO_SLICE_LEF)]
set abstract [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $abstract -> lef_width lef_height]} {
    error "$::env(ECO_SLICE_LEF) gives no SIZE"
}
set lef_pins {}
foreach {line pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $abstract] {
    lappend lef_pins $pin
}
set lef_pins [lsort $lef_pins]
set slice_master [$db findMaster lrc_slice]
if {$slice_master eq "NULL"} {
    error "the frozen database has no lrc_slice master"
}
set db_pins {}
foreach mterm [$slice_master getMTerms] {
    lappend db_pins [$mterm getName]
}
set db_pins [lsort $db_pins]
set db_width [ord::dbu_to_microns [$slice_master getWidth]]
set db_height [ord::dbu_to_microns [$slice_master getHeight]]
if {abs($db_width - $lef_width) > 0.001 || abs($db_height - $lef_height) > 0.001} {
    error "the ECO abstract is $lef_width x $lef_height um, the placed partition $db_width x $db_height um"
}
if {$lef_pins ne $db_pins} {
    error "the ECO abstract's [llength $lef_pins] pins differ from the placed partition's [llength $db_pins]"
}
puts "swap: ECO abstract matches the placed partition, $lef_width x $lef_height um, [llength $lef_pins] pins"

# Remove the fill, so that the swapped and remapped cells find room
remove_fillers

# Read each withdrawn cell's function and its replacement in place
set replacement [dict create]
set function [dict create]
set channel [open $kit_update/cells/withdrawn.txt]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    dict set replacement [lindex $line 0] [lindex $line end]
    dict set function [lindex $line 0] [lindex $line 2]
}
close $channel

# Remap of each function that leaves the kit
# A remap is a body cell and an output cell. Each pin list maps a pin of the new cell
# to the withdrawn cell's pin that feeds it, or to "body", the net between the two.
# A pin given twice in a body list is wired to one net, which keeps the function.
set remaps {
    AOI222 {AO222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} INVx1 {A body}}
    AOI311 {AO31x2 {A1 A1 A2 A2 A3 A3 B B} NOR2x1 {A body B C}}
    AOI32 {AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2} INVx1 {A body}}
    AOI321 {AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2} NOR2x1 {A body B C}}
    AOI322 {AO322x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C1 C2 C2} INVx1 {A body}}
    AOI33 {AO33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3} INVx1 {A body}}
    AOI331 {AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1} INVx1 {A body}}
    AOI332 {AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} INVx1 {A body}}
    AOI333 {AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVx1 {A body}}
    OAI211 {OA211x2 {A1 A1 A2 A2 B B C C} INVx1 {A body}}
    OAI221 {OA221x2 {A1 A1 A2 A2 B1 B1 B2 B2 C C} INVx1 {A body}}
    OAI222 {OA222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} INVx1 {A body}}
    OAI311 {OA31x2 {A1 A1 A2 A2 A3 A3 B1 B1} NAND2x1 {A body B C1}}
    OAI32 {OR3x1 {A A1 B A2 C A3} OAI21x1 {A1 B1 A2 B2 B body}}
    OAI321 {OA31x2 {A1 A1 A2 A2 A3 A3 B1 C} OAI21x1 {A1 B1 A2 B2 B body}}
    OAI322 {OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2} OAI21x1 {A1 C1 A2 C2 B body}}
    OAI33 {OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3} INVx1 {A body}}
    OAI331 {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1} INVx1 {A body}}
    OAI332 {OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} INVx1 {A body}}
    OAI333 {OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVx1 {A body}}
}

# Find a kept master of the withdrawn cell's Vt
proc kept_master {base withdrawn} {
    regexp {_ASAP7_75t_\w+$} $withdrawn suffix
    set master [[ord::get_db] findMaster $base$suffix]
    if {$master eq "NULL"} {
        error "the database has no master $base$suffix to remap $withdrawn"
    }
    return $master
}

# Connect a new cell's pins to the nets of the withdrawn cell's pins
proc connect_pins {inst pin_map nets body_net} {
    foreach {pin source} $pin_map {
        set net [expr {$source eq "body" ? $body_net : [dict get $nets $source]}]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[[$inst getMaster] getName] has no pin $pin"
        }
        $iterm connect $net
    }
}

# Replace the withdrawn cell by a body and an output cell
# The output cell keeps the withdrawn cell's name, place and output net, and the
# body cell stands beside it until the repair stage legalizes both.
proc remap {inst recipe changes} {
    upvar $changes changed
    set block [ord::get_db_block]
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    lassign $recipe body_base body_pins output_base output_pins
    set body_master [kept_master $body_base $old]
    set output_master [kept_master $output_base $old]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    foreach {pin source} [concat $body_pins $output_pins] {
        if {$source ne "body" && ![dict exists $nets $source]} {
            error "$name ($old) has no net on pin $source"
        }
    }
    if {![dict exists $nets Y]} {
        error "$name ($old) drives no net"
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set output [odb::dbInst_create $block $output_master $name]
    set body [odb::dbInst_create $block $body_master ${name}_body]
    set body_net [odb::dbNet_create $block ${name}_body_out]
    if {$output eq "NULL" || $body eq "NULL" || $body_net eq "NULL"} {
        error "could not create the remap of $name"
    }
    $output setOrient $orient
    $output setLocation $x $y
    $output setPlacementStatus PLACED
    $body setOrient $orient
    $body setLocation [expr {$x + [$output_master getWidth]}] $y
    $body setPlacementStatus PLACED
    [$body findITerm Y] connect $body_net
    connect_pins $body $body_pins $nets $body_net
    connect_pins $output $output_pins $nets $body_net
    [$output findITerm Y] connect [dict get $nets Y]
    lappend changed [list $name $old [$output_master getName] remapped]
    lappend changed [list ${name}_body - [$body_master getName] remapped]
    puts "remap: $name $old to [$body_master getName] and [$output_master getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Replace each withdrawn cell in place, or remap it
set changed {}
set resized 0
set remapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $replacement $master]} {
        continue
    }
    set new [dict get $replacement $master]
    if {$new eq "-"} {
        set base [dict get $function $master]
        if {![dict exists $remaps $base]} {
            error "[$inst getName] is $master, whose function $base has no remap"
        }
        remap $inst [dict get $remaps $base] changed
        dict incr remapped $base
        continue
    }
    set new_master [$db findMaster $new]
    if {$new_master eq "NULL"} {
        error "the database has no master $new to replace $master"
    }
    $inst swapMaster $new_master
    lappend changed [list [$inst getName] $master $new resized]
    puts "swap: [$inst getName] $master to $new at [$inst getLocation]"
    incr resized
}

# Drop the wires of every net on a changed cell
# The frozen wires end on the old pin shapes, where they can short to a pin of a
# remapped cell and stop extraction. The repair stage routes these nets again.
set dropped [dict create]
foreach entry $changed {
    set inst [$block findInst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $dropped [$net getName]]} {
            continue
        }
        dict set dropped [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "swap: [dict size $dropped] nets on changed cells lose their wires"

# Write the changes and count them by kind
set channel [open $stage_dir/swapped.txt w]
foreach entry $changed {
    puts $channel $entry
}
close $channel
set summary [open $stage_dir/report.txt w]
puts $summary "$resized withdrawn cells resized in place"
set total 0
dict for {base count} $remapped {
    puts $summary "$count $base cells remapped to two kept cells"
    incr total $count
}
puts $summary "$total withdrawn cells remapped, [llength $changed] cells changed or added, [dict size $dropped] nets to route again"
close $summary
puts "swap: $resized resized, $total remapped"

# Check that no withdrawn master remains
foreach inst [$block getInsts] {
    if {[dict exists $replacement [[$inst getMaster] getName]]} {
        error "[$inst getName] is still [[$inst getMaster] getName]"
    }
}

# Write the database and its netlist, then extract the frozen wires with the updated rules
# Extraction drops the router's patches, so it follows the write.
global_connect
write_db $stage_dir/lrc_engine.odb
write_verilog $stage_dir/lrc_engine.v
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $stage_dir/lrc_engine.spef
puts "wrote $stage_dir/lrc_engine.odb and $stage_dir/lrc_engine.spef"
