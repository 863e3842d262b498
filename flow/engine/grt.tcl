# lrc_engine global route

source flow/engine/session.tcl
set build $::env(ENGINE_BUILD)/grt
file mkdir $build
open_stage $::env(ENGINE_BUILD)/cts/lrc_engine.odb

# Route every net globally and read the largest overflow of an edge and the total
proc route_globally {arguments} {
    tee -variable messages -quiet [list global_route {*}$arguments]
    puts -nonewline $messages
    if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $messages -> horizontal vertical total]} {
        error "global_route printed no total overflow"
    }
    return [list [expr {max($horizontal, $vertical)}] $total]
}

# Trim the partitions' trunk toward its budget
# The tree stage's coarse steps left the trunk at 189.3 ps at SS against 200 ps (r12), and each
# ps there moves the partitions' sinks toward the top's own. On r12's tree a BUFx2 after the
# trunk's root added 16.6 ps and BUFx6f beside the partition pins in place of BUFx12 took 9.1 ps
# back, so the pair goes in when it keeps the trunk 3 ps under its budget. If the pair
# carries the trunk over its budget, it comes out again and the trunk stays as it was.
set trunk_budget 200.0
set partition_pins [get_pins u_slice*/clk_core]
set trunk [lindex [arrival_spread $partition_pins SS] 2]
if {$trunk + 16.6 - 9.1 <= $trunk_budget - 3.0} {
    set root_net [[ord::get_db_block] findNet clknet_trunk_root]
    set padded [pad_net $root_net BUFx2_ASAP7_75t_L clkbuf_trunk_trim]
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_trunk_u_slice* [$inst getName]]} {
            lappend swapped [list $inst [[$inst getMaster] getName]]
            $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
        }
    }
    puts "grt: [assign_upper_ndr clock_spacing] clock nets above the leaves at double spacing"
    detailed_placement -max_displacement {70 70}
    global_connect
    set trimmed [lindex [arrival_spread $partition_pins SS] 2]
    puts [format "grt: partition trunk trimmed from %.1f to %.1f ps at SS" $trunk $trimmed]
    if {$trimmed > $trunk_budget} {
        odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_trunk_trim]
        foreach iterm [$padded getITerms] {
            $iterm disconnect
            $iterm connect $root_net
        }
        odb::dbNet_destroy $padded
        foreach pair $swapped {
            [lindex $pair 0] swapMaster [[ord::get_db] findMaster [lindex $pair 1]]
        }
        puts [format "grt: over the trunk budget of %.1f ps, so the trim is taken out: trunk back at %.1f ps at SS" \
            $trunk_budget [lindex [arrival_spread $partition_pins SS] 2]]
    }
} else {
    puts [format "grt: partition trunk at %.1f ps at SS, left as it is" $trunk]
}

# Rebuild the scan enable's buffers as a tree
# Placement's repair by slew strings scan_en's buffers into chains across the die: in r12
# 212 buffers, up to 3.3 ns from the pin, and shift setup -1708.4 ps at SS after routing
# against the 45% input budget. A trial on r12's global route with the chains removed
# and at most 40 loads a buffer gave +233 ps. The chains go before the first route,
# since removing buffers inside an incremental route merges routed nets and stopped
# r12's repair stage with GRT-0703.
set scan_buffers {}
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend scan_buffers [$inst getName]
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $scan_buffers] == 0} {
    error "grt: scan_en drives no buffer; the tree to rebuild was not found"
}
remove_buffers {*}$scan_buffers
unset_case_analysis [get_ports scan_en]
set_max_fanout 40 [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {70 70}
check_placement -verbose
set scan_tree 0
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
            incr scan_tree
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "grt: scan_en's [llength $scan_buffers] chained buffers replaced by a tree of $scan_tree buffers"

# Let the clock nets above the leaves take M4 to M7
# Held to M6 and M7 (r12's tree stage), their global route had not finished its first pass
# after 80 minutes, since the channels' M6 and M7 also carry the partitions' buses; on M4
# to M7 it took 2 minutes.
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave a quarter of each lower layer's tracks to the detailed router
# Over the partitions only M6 and M7 are free, and the fill buses of the east
# partitions cross the west ones on M6 to the vertical channel. With a quarter
# held back there too, a trial route left 440 overflow on M6 at the channel
# after three congestion rounds, and the full route ran 45 minutes unfinished.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# Route once with bounded congestion rounds
# The route keeps the guides of congestion that it can't remove. Overflow of a
# few tracks on an edge is left to the detailed router, which has the tracks
# that the adjustment holds back; more stops the stage after its report.
# The router's timing-driven rounds, which estimate parasitics again and again,
# are switched off: the repairs below work on the routes' own estimate.
set edge_limit 5
lassign [route_globally [list -congestion_report_file $build/congestion.rpt -verbose -allow_congestion -congestion_iterations 20 -critical_nets_percentage 0]] \
    edge_overflow overflow
puts "grt: overflow $overflow after the first route, at most $edge_overflow on an edge"
# Keep the first route, so that repair can start again without it
write_db $build/first_route.odb
estimate_parasitics -global_routing
set report [open $build/report.txt w]
puts $report "first route, overflow $overflow, at most $edge_overflow tracks on an edge"
if {$edge_overflow > $edge_limit} {
    close $report
    error "global route left $edge_overflow tracks of overflow on an edge, over $edge_limit, see $build/congestion.rpt"
}
write_slack $report func

# Repair slew and capacitance on the global routes, then route what changed
# The incremental routes keep the first route's guides for the nets that repair
# leaves alone; a whole second route took as long as the first here.
# scan_en is released from its case analysis so that the scan paths are repaired too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement -max_displacement {70 70}
global_route -end_incremental

# Repair setup, then hold in both modes, and route the few nets that changed
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
read_checked_sdc $shift_sdc
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
read_checked_sdc $func_sdc
global_route -start_incremental
detailed_placement -max_displacement {70 70}
check_placement -verbose
global_route -end_incremental
global_connect

# Report the repaired routes
estimate_parasitics -global_routing
puts $report "after repair"
write_stage_figures $report
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build/timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt

# Write the checkpoint with its guides
write_db $build/lrc_engine.odb
puts "grt: checkpoint written to $build/lrc_engine.odb"
