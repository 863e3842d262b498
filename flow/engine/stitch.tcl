# lrc_engine scan stitching

source flow/engine/engine_kit.tcl
set_thread_count $::env(ENGINE_THREADS)
set build $::env(ENGINE_BUILD)/stitch
file mkdir $build

# Load the placed checkpoint at the slow corner
read_engine_liberty SS
read_db $::env(ENGINE_BUILD)/place/lrc_engine.odb
read_sdc constraints/lrc_engine.func.sdc
source $::env(ENGINE_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}]
set block [ord::get_db_block]
set chain_count 8
set partitions {u_slice0 u_slice1 u_slice2 u_slice3}
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Give a pin's net, creating one if the pin has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Move an input pin onto another net
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Give the clock port that a clock pin's net comes from, through clock gates and buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Give the centre of an instance or a pin in database units
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set domains [dict create clk_core {} clk_ctrl {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        error "stitch: [$inst getName] is clocked from '$source', neither clk_core nor clk_ctrl"
    }
    dict lappend domains $source [concat [list $inst] [centre [$inst getBBox]]]
}
dict for {clock flops} $domains {
    puts "stitch: [llength $flops] scan flops on $clock"
}

# Cut a domain's flops into strips of equal count from west to east
# Each strip runs north along its west half and back south along its east half.
proc strips {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set result {}
    set first 0
    for {set strip 0} {$strip < $count} {incr strip} {
        set length [expr {$total / $count + ($strip < $total % $count)}]
        set members [lrange $flops $first [expr {$first + $length - 1}]]
        incr first $length
        set half [expr {($length + 1) / 2}]
        set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
        set order {}
        foreach entry [concat $north $south] {
            lappend order [lindex $entry 0]
        }
        lappend result $order
    }
    return $result
}
set core_strips [strips [dict get $domains clk_core] $chain_count]
set ctrl_strips [strips [dict get $domains clk_ctrl] $chain_count]

# Find the net behind a port's input buffer, or the port's own net
proc port_load_net {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Stitch each chain
# Core flops come first, then chain i of each partition in turn, then a lockup
# latch on the core clock and the control flops. The latch is open while the core
# clock is low, so the control flops take data that changed half a shift cycle
# after the core edge, whatever the skew between the two trees.
set chains {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input_port [$block findBTerm [format {scan_in[%d]} $chain]]
    set output_port [$block findBTerm [format {scan_out[%d]} $chain]]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        error "stitch: no scan_in or scan_out port for chain $chain"
    }
    set elements {}

    # Join the core flops from the input port
    set net [port_load_net $input_port]
    foreach inst [lindex $core_strips $chain] {
        move_pin [$inst findITerm SI] $net
        set net [net_of [$inst findITerm QN] scan_chain_net_[$inst getId]]
        lappend elements [list flop [$inst getName]]
    }

    # Pass through chain i of each partition
    foreach name $partitions {
        set partition [$block findInst $name]
        set scan_input [$partition findITerm [format {scan_in[%d]} $chain]]
        set scan_output [$partition findITerm [format {scan_out[%d]} $chain]]
        if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
            error "stitch: $name has no scan pins for chain $chain"
        }
        move_pin $scan_input $net
        set net [net_of $scan_output scan_chain_${name}_$chain]
        lappend elements [list partition $name $chain]
    }

    # Hold the core data through the core clock's high phase
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect [[$block findBTerm clk_core] getNet]
    set net [net_of [$lockup findITerm Q] scan_lockup_net_$chain]
    # Stand the latch beside the flop that it feeds
    # The latch opens half a core cycle late, so in func mode its path to that flop's
    # scan input has half a cycle; in r11 it stood at the partition's pin and missed by 27 ps.
    set receivers [lindex $ctrl_strips $chain]
    if {[llength $receivers]} {
        lassign [centre [[lindex $receivers 0] getBBox]] x y
    } else {
        lassign [centre [[lindex [$output_port getBPins] 0] getBBox]] x y
    }
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    lappend elements [list lockup [$lockup getName]]
    incr lockups

    # Join the control flops
    foreach inst [lindex $ctrl_strips $chain] {
        move_pin [$inst findITerm SI] $net
        set net [net_of [$inst findITerm QN] scan_chain_net_[$inst getId]]
        lappend elements [list flop [$inst getName]]
    }

    # Move the output port's buffer off its tie onto the last flop
    set driver ""
    foreach iterm [[$output_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] has no output buffer"
    }
    move_pin [$driver findITerm A] $net
    lappend chains $elements
}

# Drive each clock gate's test enable from the scan enable net of its nearest flop
# The gate then opens whenever the chains shift.
set all_flops [concat [dict get $domains clk_core] [dict get $domains clk_ctrl]]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre [$inst getBBox]] x y
    set nearest ""
    set best ""
    foreach entry $all_flops {
        lassign $entry flop flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $flop
        }
    }
    move_pin [$inst findITerm SE] [[$nearest findITerm SE] getNet]
    incr gates
}

# Remove the tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "stitch: $lockups lockup latches, $gates clock gates on scan_en, $removed idle tie cells removed"

# Buffer the new nets and legalize
# scan_en is released from its case analysis so that the scan paths are timed too.
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set displacement {70 70}
detailed_placement -max_displacement $displacement
check_placement -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement -max_displacement $displacement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect

# Write the chain order
set handle [open $build/chains.txt w]
puts $handle "# lrc_engine scan chains, written by flow/engine/stitch.tcl"
puts $handle "# chain i runs from scan_in\[i\] to scan_out\[i\]; each line: chain, kind (flop, partition or lockup), instance, partition chain"
set lengths {}
set chain 0
foreach elements $chains {
    set length 0
    foreach element $elements {
        lassign $element kind name partition_chain
        puts $handle [string trim "$chain $kind [string map {\\ {}} $name] $partition_chain"]
        if {$kind eq "flop"} {
            incr length
        }
    }
    lappend lengths $length
    incr chain
}
close $handle

# Report timing at the slow corner
estimate_parasitics -placement
set report $build/timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
set setup [format %.1f [sta::worst_slack -max]]
set handle [open $build/report.txt w]
puts $handle "$chain_count chains with [join $lengths {, }] top flops each, then chain i of [join $partitions {, }]"
puts $handle "$lockups lockup latches, $gates clock gates on scan_en, $removed idle tie cells removed"
puts $handle "setup WNS $setup ps at SS with ideal clocks"
close $handle
puts "stitch: setup WNS $setup ps at SS with ideal clocks"

# Write the checkpoint
write_db $build/lrc_engine.odb
write_def $build/lrc_engine.def
write_verilog $build/lrc_engine.v
puts "stitch: checkpoint written to $build/lrc_engine.odb"
