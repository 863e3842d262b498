# Probe of the partition trunk's buffers when no size fits, for lrc_engine
# Runs the repair stage's trunk balance on a checkpoint with global routes, inside an
# incremental global route as the repair stage does, against a target set 5 ps after
# the partition pins' late arrival, the least headroom at which the stage puts the buffers
# in. Writes, for each partition pin, its net and that net's pins before and after, the
# cells of the balance that remain, and whether the incremental route ended. The probe
# judges nothing: its report is read against the repair stage's intent.

source flow/engine/session.tcl
source flow/engine/trunk.tcl
set build $::env(ENGINE_BUILD)/trunk_probe
file mkdir $build
set checkpoint $::env(PROBE_ODB)
open_stage $checkpoint
estimate_parasitics -placement
set report [open $build/report.txt w]
puts $report "trunk probe on $checkpoint, placement estimates"

# Give each partition pin's net with that net's pins
proc trunk_nets {iterms} {
    set nets {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        set places {}
        foreach pin [$net getITerms] {
            lappend places "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
        lappend nets "[$net getName]: [lsort $places]"
    }
    return $nets
}

lassign [partition_clock_pins] iterms pins
set before [trunk_nets $iterms]
lassign [routed_spread $pins SS] pin_min pin_max
set target [expr {$pin_max + 5.0}]
puts $report [format "partition pins %.1f to %.1f ps at SS, target %.1f ps" $pin_min $pin_max $target]

global_route -start_incremental
set kept [balance_partition_trunk $report $iterms $pins $target {estimate_parasitics -placement}]
puts $report "kept: [expr {[llength $kept] ? $kept : {none}}]"
set after [trunk_nets $iterms]
foreach line $before {
    puts $report "before $line"
}
foreach line $after {
    puts $report "after  $line"
}
puts $report "nets as before: [expr {$before eq $after ? {yes} : {no}}]"
set left {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_trunk_balance_* [$inst getName]]} {
        lappend left [$inst getName]
    }
}
puts $report "balance cells left: [llength $left] $left"
flush $report
global_route -end_incremental -allow_congestion
puts $report "incremental global route ended"
close $report
puts "trunk probe: report in $build/report.txt"
