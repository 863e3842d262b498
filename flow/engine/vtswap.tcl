# lrc_engine: the routed top's last setup and slew misses mended by Vt swaps
#
# Starts from the repair stage's routed database and its extraction. A cell of another Vt
# has the same outline and pins in this kit, so a swap changes no wire and the extraction
# stands. The repair stage repairs the nets it changes on placement estimates; once routed
# and extracted, its last paths and pins can land a few ps past their limits (r25: setup
# -3.3 ps at SS on input-port and egress paths, 7 pins 0.8 to 3.8 ps over the 320 ps slew
# limit). A swap is kept only if the functional hold at SS and FF stays at or above its
# start or 2 ps, whichever is lower, and the input ports' hold as flat timing reads it
# stays as the ECO's trim keeps it; the shift mode is read at the end. What the swaps
# leave failing is written as "miss:" and the stage goes on, for sign-off to judge.
#
# The frozen top runs it on the repair stage's database; the kit-update ECO on its trim
# stage's, named by VTSWAP_START and VTSWAP_DIR.

source flow/engine/session.tcl
source flow/engine/trim_common.tcl
set build $::env(ENGINE_BUILD)/vtswap
set start $::env(ENGINE_BUILD)/repair/lrc_engine
if {[info exists ::env(VTSWAP_START)]} {
    set start $::env(VTSWAP_START)
    set build $::env(VTSWAP_DIR)
}
file mkdir $build
open_stage $start.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "vtswap: $start.odb holds no global routes"
}
foreach corner $corners {
    read_spef -corner $corner $start.spef
}

# Read the constraints again over the routed wires
# The port budgets count from the mean clock arrival at the port registers, taken when
# the constraints are read.
read_checked_sdc $func_sdc
set_case_analysis 0 [get_ports scan_en]
set report [open $build/report.txt w]
puts $report "before the swaps, on the repair stage's extraction"
write_stage_figures $report
set start_counts [slacks]
puts $report "start: $start_counts"
flush $report

# Keep the detailed wires through the swaps
# A swap of a data cell outside an incremental global route stops the session (signal 11
# in GlobalRouter::addDirtyNet), and ending that route drops the wires of every net on a
# swapped cell; so the route is started and never ended, as the trim of run r18 did.
global_route -start_incremental

# The functional hold at SS and FF, and the floor that a swap must keep
# The floor keeps the same 2 ps aim as setup (below), for the difference between this
# stage's extraction and sign-off's.
proc func_hold {} {
    set worst 1e9
    foreach corner $::corners {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $corner min]])}]
    }
    return $worst
}
set hold_floor [expr {min(2.0, [func_hold])}]
puts $report [format "hold floor %.1f ps (functional mode, SS and FF)" $hold_floor]

# The input ports' hold as flat timing reads it
# The port budgets count from the mean clock arrival at the top's port registers in this
# session and in sign-off, and over the partitions' flops too in the project's flat
# timing, whose input ports' hold is less by the difference of the two means (e3: 18.8 ps
# at FF). A setup swap on an input port's path lowers that path's hold, so a swap that
# takes the input ports' hold below that difference plus 2 ps, or below its start where
# that is lower, is refused, as in the ECO's trim (trim_common.tcl).
set port_limit ""
set input_guard 1
trace_core_clock $report $::env(ENGINE_SLICE_REPORT)
set input_start [input_hold]
set flat_start [flat_offsets]
foreach corner $corners {
    puts $report [format "input ports' hold at %s %.1f ps, flat mean %.1f ps earlier" \
        $corner [dict get $input_start $corner] [dict get $flat_start $corner]]
}

# Give a cell's next faster Vt, or "" for a clock driver, a register, a cell without a Vt
# suffix or one already at SLVT
proc faster_vt {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DLL|ICG)} $master] || ![regexp {_(L|R)$} $master]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return ""
        }
    }
    return [next_vt $inst faster]
}

proc endpoint_slack {pin} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    }
    return $worst
}

# Give the pins over their slew limit as a list of {pin slack}
# Every line of the report is read; one that is not understood stops the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1 -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin slack]} {
            lappend pins [list $pin $slack]
            continue
        }
        error "vtswap: unparsed line in the slew report: $line"
    }
    return $pins
}

set swaps {}

# ---------------------------------------------------------------- setup
# Each failing endpoint's path is read, and of its cells the one whose faster Vt gains the
# endpoint most, with the hold floor kept, is swapped; an endpoint that no swap gains is
# left. Endpoints under the aim of 2 ps count as failing: sign-off read r25's worst path
# 0.8 ps worse than this stage's extraction (-4.1 against -3.3 ps). The shift mode has over
# 1.6 ns of setup.
set setup_aim 2.0
proc path_cells {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        # A port has no cell
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} {
            continue
        }
        if {[faster_vt $inst] ne ""} {
            lappend cells $inst
        }
    }
    return $cells
}
set stuck {}
for {set round 0} {$round < 60} {incr round} {
    set target ""
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_aim -sort_by_slack] {
        set name [get_full_name [[$end path] pin]]
        if {[sta::time_sta_ui [$end slack]] < $setup_aim && [lsearch -exact $stuck $name] < 0} {
            set target $end
            break
        }
    }
    if {$target eq ""} {
        break
    }
    # A search frees the path ends of the one before, so the path is read first
    set pin [[$target path] pin]
    set cells [path_cells $target]
    set now [endpoint_slack $pin]
    set best ""
    set best_slack $now
    foreach inst $cells {
        set vt [vt_of $inst]
        set to [faster_vt $inst]
        swap_vt $inst $to
        # Hold is read only for a swap that would be kept, which halves the timing updates
        set trial [endpoint_slack $pin]
        set hold [expr {$trial > $best_slack + 0.05 ? [func_hold] : -1e9}]
        swap_vt $inst $vt
        if {$trial > $best_slack + 0.05 && $hold >= $hold_floor} {
            set best [list $inst $vt $to]
            set best_slack $trial
        }
    }
    if {$best eq ""} {
        lappend stuck [get_full_name $pin]
        continue
    }
    lassign $best inst vt to
    swap_vt $inst $to
    set input_reason [input_hold_refused {}]
    if {$input_reason ne ""} {
        swap_vt $inst $vt
        lappend stuck [get_full_name $pin]
        puts $report [format "setup: %s %s -> %s for %s refused, %s" [$inst getName] $vt $to [get_full_name $pin] $input_reason]
        continue
    }
    lappend swaps [list [$inst getName] $vt $to setup]
    puts $report [format "setup: %s %s -> %s, %s from %.1f to %.1f ps" [$inst getName] $vt $to [get_full_name $pin] $now $best_slack]
}
puts $report [format "%d cells changed Vt for setup, %d endpoints left under the aim of %.1f ps" [llength $swaps] [llength $stuck] $setup_aim]

# ---------------------------------------------------------------- slew
# The driver of each pin over its limit goes to its next faster Vt, whose stronger output
# sharpens the edge, if that lowers the count of pins over their limit and keeps the
# hold floor and the setup of the functional mode at or above its value before the swap.
set slew_swaps 0
set tried [dict create]
foreach item [slew_violators] {
    lassign $item pin_name slack
    # A name without a hierarchy separator is a port of the top
    if {[string first / $pin_name] < 0} {
        set bterm [$block findBTerm $pin_name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            error "vtswap: the slew report's pin $pin_name is not found"
        }
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
        error "vtswap: no net on $pin_name"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        puts $report "slew: $pin_name, its net is driven by a port"
        continue
    }
    if {[dict exists $tried [$driver getName]]} {
        continue
    }
    dict set tried [$driver getName] 1
    set to [faster_vt $driver]
    if {$to eq ""} {
        puts $report "slew: $pin_name, driver [$driver getName] has no faster Vt"
        continue
    }
    set vt [vt_of $driver]
    set count [sta::max_slew_violation_count]
    set setup [sta::time_sta_ui [sta::worst_slack_scene SS max]]
    swap_vt $driver $to
    set after [sta::max_slew_violation_count]
    set hold [func_hold]
    set setup_after [sta::time_sta_ui [sta::worst_slack_scene SS max]]
    set input_reason [input_hold_refused {}]
    if {$after < $count && $hold >= $hold_floor && $setup_after >= min($setup, 0.0) && $input_reason eq ""} {
        lappend swaps [list [$driver getName] $vt $to slew]
        incr slew_swaps
        puts $report [format "slew: %s %s -> %s for %s, pins over the limit %d -> %d" [$driver getName] $vt $to $pin_name $count $after]
    } else {
        swap_vt $driver $vt
        puts $report [format "slew: %s %s -> %s for %s refused: pins over %d -> %d, hold %.1f ps, setup %.1f ps%s" \
            [$driver getName] $vt $to $pin_name $count $after $hold $setup_after \
            [expr {$input_reason eq "" ? "" : ", $input_reason"}]]
    }
}
puts $report "$slew_swaps drivers changed Vt for slew"

set channel [open $build/swaps.txt w]
foreach swap $swaps {
    puts $channel [join $swap " "]
}
close $channel

# Write the checkpoint and its extraction, which the swaps leave as it was
write_db $build/lrc_engine.odb
file copy -force $start.spef $build/lrc_engine.spef

# Figures after the swaps, with the misses that stand
set counts [slacks]
puts $report "after the swaps: $counts"
foreach kind {setup hold} {
    set worst [worst_of $counts $kind]
    if {$worst < 0.0} {
        puts $report [format "miss: %s %.1f ps after the swaps" $kind $worst]
        puts [format "vtswap: miss: %s %.1f ps after the swaps" $kind $worst]
    }
}
set slew_left [dict get $counts slew]
if {$slew_left > 0} {
    puts $report "miss: $slew_left pins over their slew limit after the swaps"
    puts "vtswap: miss: $slew_left pins over their slew limit after the swaps"
}
write_stage_figures $report
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/timing.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/timing.rpt
puts "vtswap: [llength $swaps] cells changed Vt, checkpoint written to $build/lrc_engine.odb"
