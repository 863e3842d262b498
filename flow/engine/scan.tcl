# lrc_engine scan flops

source flow/engine/engine_kit.tcl
set_thread_count $::env(ENGINE_THREADS)
set build $::env(ENGINE_BUILD)/scan
file mkdir $build

# Load the netlist
read_engine_lefs
read_engine_liberty SS
read_verilog $::env(ENGINE_BUILD)/synth/lrc_engine.v
link_design lrc_engine

# Swap the flops for their scan twins
source flow/common/scan_swap.tcl

# Write the checkpoint and its counts
write_db $build/lrc_engine.odb
set report [open $build/report.txt w]
puts $report [format "%d flops swapped, %d synchronizer stages left out, SE on %s, SI on %s" \
    $swapped [llength $synchronizers] $scan_enable_name "[llength $tie_cells] tie cells"]
foreach {heading counts} [list before $counts_before after $counts_after] {
    dict for {master count} $counts {
        puts $report [format "%-7s %-28s %6d" $heading $master $count]
    }
}
close $report
puts "engine: scan checkpoint written to $build/lrc_engine.odb"
