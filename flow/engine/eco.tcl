# lrc_engine electrical repair on the routed database

source flow/engine/session.tcl
set build $::env(ENGINE_BUILD)/eco
file mkdir $build
open_stage $::env(ENGINE_BUILD)/drt/lrc_engine.odb
set block [ord::get_db_block]

# Give each net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Read the routed wires at each corner from the detailed route's extraction
# Extracting here would drop the router's patches, which the router then reports
# as violations all over the block.
if {![grt::have_routes]} {
    error "the detailed route checkpoint holds no global routes"
}
foreach corner $corners {
    read_spef -corner $corner $::env(ENGINE_BUILD)/drt/lrc_engine.spef
}
set report [open $build/report.txt w]
puts $report "routed, before repair"
write_clock_slew $report $corners 60
write_slew_violations $report

# Repair slew and capacitance on the extracted wires, then setup
# scan_en is released from its case analysis, so that its tree is repaired too.
# Hold stays with the tree stage. Nets that the repair changes lose their extracted
# wires, and on r11's database a hold repair read them from wire load models and
# left hold 22 ps worse after 1,175 buffers.
set before [net_pins]
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {70 70}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set after [net_pins]
set rerouted 0
dict for {name places} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
# Leave the little congestion of the moved cells to the detailed router
# Without this the incremental route of r10's 12,789 nets was still ripping up
# congested regions after 35 minutes.
global_route -end_incremental -allow_congestion
set_case_analysis 0 [get_ports scan_en]
global_connect

# Route the changed nets in detail
# The router can stop on DRT-1231, a pin without an access point, also on a net
# that the repair left alone (r11). Every net on that pin's instance then loses
# its wires and the route starts again, up to three times.
proc route_changed_nets {build} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $build/drc.rpt -droute_end_iter 5 -verbose 1} message]} {
            return
        }
        if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $message -> inst_name]} {
            error "eco: detailed route stopped: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: detailed route stopped on $inst_name, which is not in the database"
        }
        set dropped 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr dropped
            }
        }
        puts "eco: DRT-1231 at [$inst getName], $dropped of its nets lose their wires, route again"
    }
    error "eco: detailed route still stops on DRT-1231 after three attempts"
}

set violations 0
if {$rerouted > 0} {
    route_changed_nets $build
    set violations [drt::detailed_route_num_drvs]
    puts "eco: $violations violations left"
}
write_db $build/lrc_engine.odb

# Report the repaired wires
read_routed_wires $build/lrc_engine.spef
puts $report "after repair: $rerouted nets routed again, $violations routing violations"
write_stage_figures $report
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/timing.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt
puts "eco: checkpoint written to $build/lrc_engine.odb"
