# lrc_engine repair on the routed wires

source flow/engine/session.tcl
source flow/engine/reroute.tcl
source flow/engine/trim_common.tcl
source flow/engine/trunk.tcl
set build $::env(ENGINE_BUILD)/repair
file mkdir $build
set start $::env(ENGINE_BUILD)/drt/lrc_engine
open_stage $start.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "repair: $start.odb holds no global routes"
}

# Give a master's name without its Vt
# A cell of another Vt has the same outline and pins in this kit, so a Vt swap
# leaves the cell's wires as they are.
proc footprint {master_name} {
    regsub {_(L|R|SL)$} $master_name {} stem
    return $stem
}

# Give each net's pins with their cells' footprints, places and orientations
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Give the flop clock pins under a clock buffer, through buffers and clock gates
proc sinks_below {inst} {
    set pins {}
    set pending [list $inst]
    while {[llength $pending]} {
        set driver [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set output [$driver findITerm Y]
        if {$output eq "NULL"} {
            set output [$driver findITerm GCLK]
        }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
                lappend pending $load
            } elseif {![[$load getMaster] isBlock]} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    return $pins
}

# Take the last delay buffer out of a region's chain and give its name
# Its loads move to its input net and the buffer and its output net go, so no two
# routed nets merge inside the incremental route.
proc skip_region_pad {region} {
    set block [ord::get_db_block]
    set pads {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_region_delay_${region}_* [$inst getName]]} {
            lappend pads $inst
        }
    }
    foreach pad $pads {
        set output [[$pad findITerm Y] getNet]
        set loads {}
        set last 1
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[lsearch -exact $pads [$iterm getInst]] >= 0} {
                set last 0
            }
            lappend loads $iterm
        }
        if {!$last} {
            continue
        }
        set input [[$pad findITerm A] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        set name [$pad getName]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
        return $name
    }
    error "repair: region $region has no delay buffer to take out"
}

# Estimate every net from placement and read the extraction over the estimates
# Only the nets that this stage adds or changes then carry an estimate. Left without
# wires, buffers added at a partition's edge were sized for no wire (r13: 492.8 ps of
# slew over 140 um of the partition). The repair refuses to start on nets changed
# outside it (EST-0104), so the estimate follows every change made by hand.
proc estimate_changed_nets {spef} {
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Read the detailed route's extraction at each corner
# Extracting in this session before the route would drop the detailed router's patches,
# which the route below would then report as violations all over the block.
foreach corner $corners {
    read_spef -corner $corner $start.spef
}

# Read the constraints again over the routed wires
# The port budgets count from the mean clock arrival at the port registers, taken when
# the constraints are read.
read_checked_sdc $func_sdc
set report [open $build/report.txt w]
puts $report "before repair, on the detailed route's extraction"
write_stage_figures $report
flush $report

# Record the nets and cells as routed and start the incremental route
# Every change from here on, the clock's included, is seen by the incremental route. A Vt
# swap outside it stops the session (signal 11 in GlobalRouter::addDirtyNet).
set start_pins [net_pins]
set start_cells [cell_places]
global_route -start_incremental

# Take a delay buffer out of each region that routed late
# The tree stage pads the regions to the latest one's mean on placement estimates, in
# steps of one BUFx12 (23.5 ps at SS). Routed, r12's north-west region came out 36 ps
# after the mean of all regions with seven such buffers, and it alone set the top's late
# end. A region later than the mean by one or more whole steps loses that many of its
# buffers.
set region_sinks [dict create]
set all_region_sinks {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_clk_core_region_(\w+)$} [$inst getName] -> region]} {
        set pins [sinks_below $inst]
        dict set region_sinks $region $pins
        lappend all_region_sinks {*}$pins
    }
}
if {[dict size $region_sinks] == 0} {
    puts $report "no region drivers clkbuf_clk_core_region_*, no delay buffer taken out"
} else {
    set overall [lindex [routed_spread $all_region_sinks SS] 2]
    dict for {region pins} $region_sinks {
        set mean [lindex [routed_spread $pins SS] 2]
        set count 0
        foreach inst [$block getInsts] {
            if {[string match clkbuf_region_delay_${region}_* [$inst getName]]} {
                incr count
            }
        }
        set skip [expr {max(0, min($count, int(floor(($mean - $overall) / 23.5))))}]
        puts $report [format "region %s at %.1f ps against the mean of all regions %.1f ps, %d delay buffers, %d taken out" \
            $region $mean $overall $count $skip]
        for {set index 0} {$index < $skip} {incr index} {
            puts $report "  took out [skip_region_pad $region]"
        }
    }
}

# Put a buffer beside each partition clock pin
# The trunk's global-route estimate is pessimistic: r12's trunk was estimated at 204.3 ps
# at SS and routed at 177.5 ps, so the partitions' earliest sinks came 20 ps ahead of the
# top's own. The buffer is sized on the routed wires so that the pins arrive just under
# the trunk budget, and no later than needed to bring the partitions' earliest sinks to
# the top's earliest flops. The partition's own report gives its earliest sink; the flat
# figure came 7.6 ps earlier than that in r12 (the pin's slew at the top), and 10 ps is
# allowed for it.
set trunk_budget 200.0
lassign [partition_clock_pins] partition_iterms partition_pins
set handle [open $::env(ENGINE_SLICE_REPORT)]
set partition_text [read $handle]
close $handle
if {![regexp {clk_core insertion at SS over all \d+ sinks: min ([\d.]+) ps} $partition_text -> partition_min]} {
    error "repair: $::env(ENGINE_SLICE_REPORT) gives no insertion at SS"
}
lassign [routed_spread $partition_pins SS] pin_min pin_max
lassign [routed_spread [flop_clock_pins clk_core] SS] flop_min flop_max
set target [expr {min($trunk_budget - 3.0, $flop_min - $partition_min + 10.0)}]
puts $report [format "trunk at SS: partition pins %.1f to %.1f ps, top's flops %.1f to %.1f ps, partition's own earliest sink %.1f ps, target %.1f ps" \
    $pin_min $pin_max $flop_min $flop_max $partition_min $target]
if {$target - $pin_max >= 5.0} {
    balance_partition_trunk $report $partition_iterms $partition_pins $target [list estimate_changed_nets $start.spef]
} else {
    puts $report "trunk left as it is"
}

# Balance the core clock by the Vt of its buffers
# A swap keeps the outline and pins, and the nets keep their global routes, but ending the
# incremental route drops the wires of every net on a swapped cell, so those clock nets are
# routed again in detail below. The port registers are aimed 2 ps inside sign-off's limit
# of 50 ps from their mean, as in the kit-update ECO (run e3). Hold is repaired after the
# balance, so the input ports' guard of the ECO's trim is left off.
set skew_target 85.0
set max_moves 60
set port_limit 48.0
set input_guard 0
trace_core_clock $report $::env(ENGINE_SLICE_REPORT)
set swaps [balance_core_clock $report]
set channel [open $build/swaps.txt w]
foreach swap $swaps {
    puts $channel [join $swap " "]
}
close $channel
estimate_changed_nets $start.spef
read_checked_sdc $func_sdc
puts $report "after the clock edits, before repair"
write_stage_figures $report
flush $report

# Repair slew and capacitance with the scan paths free, then setup
# Buffer removal is skipped, so that every routed cell stays.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_checked_sdc $func_sdc
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal

# Repair hold in both modes at both corners
# scan_en keeps its case analysis while the functional paths are repaired, since the
# shift constraints, once read, leave their input delay on it. The buffer share is capped
# at 10% of the cells, so that a hold miss of the tree stays a visible miss.
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
unset_case_analysis [get_ports scan_en]
read_checked_sdc $shift_sdc
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
read_checked_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_checked_sdc $func_sdc

# Lock every cell that the stage left in place with its footprint
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master location orient
        if {[list [footprint $master] $location $orient] eq $now} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
    }
    lappend changed $inst
}
puts "repair: [llength $changed] cells added or changed, [llength $locked] locked"

# Place the new and changed cells between the locked ones
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins, footprints or places changed, and of their neighbours
set rerouted {}
dict for {name places} [net_pins] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $places} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
set neighbours [drop_neighbour_wires $changed 0.6]
puts $report "after repair: [llength $changed] cells added or changed, [llength $rerouted] nets changed, $neighbours nets of changed cells and their neighbours lose their wires"

# Route the changed nets globally
# Congestion is left to the detailed router, which has the tracks that the adjustment
# holds back. Without it the incremental route of r10's 12,789 nets was still ripping up
# congested regions after 35 minutes.
global_route -end_incremental -allow_congestion
set_case_analysis 0 [get_ports scan_en]
global_connect
check_macros

# Count the nets to route in detail and check that every changed one has a global route
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts $report "$unrouted nets to route in detail"
set unguided {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "repair: [llength $unguided] changed nets have no global route, first [lindex $unguided 0]"
}

# Route the changed nets in detail
set route_iterations 10
set restarts [route_changed_nets $build $route_iterations]
set violations [drt::detailed_route_num_drvs]
puts $report "detailed route: $violations routing violations after $restarts restarts on DRT-1231"
puts "repair: $violations routing violations after the detailed route"

# Route the nets of the last violations again, twice at most
# The router's last iterations only rip up round their markers, and a violation between a
# signal net and a supply via stack can outlast them (r18: one M3 spacing to a VDD via
# stack, which sign-off's routing check reads). The signal nets of each violation in the
# router's report lose their wires and are routed again; supply and clock nets keep theirs.
for {set pass 1} {$pass <= 2 && $violations > 0} {incr pass} {
    set channel [open $build/drc.rpt]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            puts $report "  $kind"
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            puts $report "    $sources"
            foreach source $sources {
                if {![regexp {^net:(.+)$} $source -> name]} {
                    continue
                }
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    dict set nets $name $net
                }
            }
        } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
            puts $report "    $box"
        } elseif {[string trim $line] ne ""} {
            error "repair: unparsed line in $build/drc.rpt: $line"
        }
    }
    if {[dict size $nets] == 0} {
        puts $report "pass $pass: no signal net among the violations, none routed again"
        break
    }
    dict for {name net} $nets {
        if {[llength [$net getGuides]] == 0} {
            error "repair: $name has no global route to route again on"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set restarts [route_changed_nets $build $route_iterations]
    set violations [drt::detailed_route_num_drvs]
    puts $report "pass $pass: [dict size $nets] nets of the violations routed again, $violations routing violations after $restarts restarts"
    puts "repair: pass $pass, $violations routing violations"
}
flush $report

# Write the checkpoint before extraction, which drops the router's patches
# A route that leaves violations still writes the checkpoint, so that the final stage and
# sign-off run on it: the count stands in the report as a miss, and sign-off's routing
# and layout checks judge the violations themselves.
set checkpoint $build/lrc_engine.odb
write_db $checkpoint

# Report the extracted wires
read_routed_wires $build/lrc_engine.spef
read_checked_sdc $func_sdc
if {$violations > 0} {
    puts $report "miss: $violations routing violations after repair, see drc.rpt"
} else {
    puts $report "0 routing violations after repair"
}
write_stage_figures $report
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/timing.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt
if {$violations > 0} {
    puts "repair: miss: $violations routing violations left after the route, see $build/drc.rpt"
}
puts "repair: checkpoint written to $checkpoint"
