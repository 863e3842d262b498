# lrc_slice kit-update ECO on the routed database

source flow/common/open.tcl
source flow/common/figures.tcl

set block [ord::get_db_block]
set kit_update $::env(KIT_UPDATE)
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
unset_dont_use [get_lib_cells */SDFH*]
set ::clock_tree_built 1
read_checked_sdc $flow_sdc

# Estimate new wires with the updated layer RC
source $kit_update/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers $signal_wire_layers

# Give each net's pins with their cells and places, to find the nets that the ECO touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Give each cell's master and place
proc cell_places {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Read the frozen wires, extracted with the updated rules, at each corner
if {![grt::have_routes]} {
    error "$stage_input holds no global routes"
}
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Record the nets and cells as the swap left them
# The swapped cells count as changed, with their frozen masters, and their nets are routed again.
set start_pins [net_pins]
set start_cells [cell_places]
set swapped {}
set channel [open $::env(ECO_SWAPPED)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $new} {
        error "$name is not the swapped $new in $stage_input"
    }
    dict set start_cells $name [lreplace [dict get $start_cells $name] 0 0 $old]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set start_pins [[$iterm getNet] getName] swapped
        }
    }
    lappend swapped $line
}
close $channel

# Report timing before repair, with the swapped cells and the updated parasitics
set report [open $stage_dir/report.txt w]
puts $report "[llength $swapped] withdrawn cells replaced in place"
foreach entry $swapped {
    puts $report "  swapped $entry"
}
puts $report "before repair, frozen wires at the updated capacitance"
foreach corner $corners {
    write_insertion $report clk_core $corner $macro_clock_pins
}
write_clock_slew $report "$corners" $clock_slew_limit
write_slew_violations $report
write_mode_slack $report $flow_sdc $shift_sdc

# Repair slew and capacitance with the scan paths free
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
read_checked_sdc $flow_sdc

# Repair setup, then hold in both modes at every corner
# Buffer removal is skipped, because the ECO may add and resize cells but keeps the frozen ones.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
unset_case_analysis [get_ports scan_en]
read_checked_sdc $shift_sdc
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
read_checked_sdc $flow_sdc

# Lock every cell that the ECO left as it was
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $changed] cells added or resized, [llength $locked] locked"

# Place the new and resized cells between the locked ones
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins, cells or places changed
set end_pins [net_pins]
set rerouted {}
dict for {name places} $end_pins {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $places} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental
global_connect
check_supplies $supply_nets
check_macros

# Route the changed nets in detail
# The router can stop on DRT-1231, a pin without an access point, on a net that the
# ECO never touched. That net's wires are dropped too and the route runs again.
set attempt 0
while {1} {
    set log $stage_dir/detailed_route_$attempt.log
    set route [list detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1]
    if {![catch {tee -file $log $route} message]} {
        break
    }
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 3 || ![llength $pins]} {
        error "detailed route failed on attempt $attempt: $message"
    }
    global_route -start_incremental
    foreach {line pin} $pins {
        set pin [string map {\\ ""} $pin]
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin, whose cell is not in the block"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted [$net getName]
        puts "eco: DRT-1231 on $pin, net [$net getName] routed again"
    }
    global_route -end_incremental
    incr attempt
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations left after $attempt retries"

# Write the checkpoint before extraction, which drops the router's patches
write_db $stage_dir/$level.odb

# Report the repaired wires
set channel [open $stage_dir/changed_cells.txt w]
foreach name [lsort $changed] {
    set before [expr {[dict exists $start_cells $name] ? [lindex [dict get $start_cells $name] 0] : "-"}]
    set inst [$block findInst $name]
    puts $channel "$name $before [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $start_cells]] {
    if {[$block findInst $name] eq "NULL"} {
        puts $channel "$name [lindex [dict get $start_cells $name] 0] -"
    }
}
close $channel
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $stage_dir/$level.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/$level.spef
}
puts $report "after repair: [llength $changed] cells added or changed, [llength [lsort -unique $rerouted]] nets routed again, $violations routing violations"
foreach corner $corners {
    write_insertion $report clk_core $corner $macro_clock_pins
}
write_clock_slew $report "$corners" $clock_slew_limit
write_slew_violations $report
write_mode_slack $report $flow_sdc $shift_sdc
write_area $report
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $stage_dir/timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $stage_dir/timing.rpt
puts "wrote $stage_dir/$level.odb"
