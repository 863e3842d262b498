# Clock balance by threshold voltage on the routed top

# Give setup and hold at SS and FF in both modes, and the slew and capacitance counts
proc slacks {} {
    set counts [dict create]
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            unset_case_analysis [get_ports scan_en]
            read_checked_sdc $::shift_sdc
        }
        foreach corner $::corners {
            dict set counts "$mode $corner setup" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
            dict set counts "$mode $corner hold" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
        }
        if {$mode eq "shift"} {
            read_checked_sdc $::func_sdc
        }
    }
    dict set counts slew [sta::max_slew_violation_count]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    return $counts
}

proc worst_of {counts kind} {
    set worst 1e9
    dict for {name value} $counts {
        if {[string match "* $kind" $name] && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc sta_pin {iterm} {
    return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# Swap a cell to the same function and size in another Vt: L, R or SL
proc swap_vt {inst vt} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem]} {
        error "trim: $name has no Vt suffix"
    }
    set master [[ord::get_db] findMaster $stem$vt]
    if {$master eq "NULL"} {
        error "trim: no master $stem$vt"
    }
    $inst swapMaster $master
}

proc vt_of {inst} {
    regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> vt
    return $vt
}

# Trace the core clock and read its sinks' arrivals
# The core sinks are the top's flops and macros, and each partition's flops behind its
# clock pin. A partition's own sinks are its pin's arrival plus its own insertion, whose
# earliest and latest the partition's report gives at SS and FF. In r13 the flat clock
# report read them 8.1 ps earlier at SS and 3.7 ps at FF than that, from the slew at
# the pin, which the aim of 85 ps against the budget of 100 allows for. With a port aim
# the core clock's registers on port paths are found too.
proc trace_core_clock {report slice_report} {
    global corners port_limit offsets partition_means partition_sinks parent sinks chains below descendants
    global all_sinks arrival port_indexes
    set block [ord::get_db_block]
    set offsets [dict create]
    set handle [open $slice_report]
    set partition_text [read $handle]
    close $handle
    set partition_means [dict create]
    foreach corner $corners {
        if {![regexp "clk_core insertion at $corner over all (\\d+) sinks: min (\[\\d.\]+) ps, max (\[\\d.\]+) ps, mean (\[\\d.\]+) ps" \
                $partition_text -> partition_sinks low high partition_mean]} {
            error "trim: $slice_report gives no insertion at $corner"
        }
        dict set offsets $corner [list $low $high]
        dict set partition_means $corner $partition_mean
    }

    # The tree from the core clock port: each buffer's parent, and each sink's chain of buffers
    set parent [dict create]
    set sinks {}
    set pending [list [list [[$block findBTerm clk_core] getNet] ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net up
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    dict set parent [$inst getName] $up
                    lappend pending [list $out [$inst getName]]
                    continue
                }
            }
            lappend sinks [list [sta_pin $iterm] [expr {[[$inst getMaster] getName] eq "lrc_slice"}] $up]
        }
    }
    set chains {}
    foreach sink $sinks {
        set chain {}
        set up [lindex $sink 2]
        while {$up ne ""} {
            lappend chain $up
            set up [dict get $parent $up]
        }
        lappend chains $chain
    }
    # Each buffer's sinks, and the buffers below it
    set below [dict create]
    set descendants [dict create]
    set index 0
    foreach chain $chains {
        foreach name $chain {
            dict lappend below $name $index
        }
        incr index
    }
    dict for {name up} $parent {
        while {$up ne ""} {
            dict lappend descendants $up $name
            set up [dict get $parent $up]
        }
    }
    puts $report "core clock tree: [dict size $parent] buffers, [llength $sinks] sinks"
    set all_sinks {}
    for {set index 0} {$index < [llength $sinks]} {incr index} {
        lappend all_sinks $index
    }
    set arrival [dict create]
    foreach corner $corners {
        dict set arrival $corner [lrepeat [llength $sinks] 0.0]
    }
    read_arrivals $all_sinks

    # The core clock's registers on port paths, found by the timer as sign-off finds them
    # Scan ports are left out, since the functional mode holds the chains at their case value.
    set port_indexes {}
    if {$port_limit ne ""} {
        set port_inputs {}
        foreach port [all_inputs -no_clocks] {
            if {![string match scan_* [get_name $port]]} {
                lappend port_inputs $port
            }
        }
        set port_outputs {}
        foreach port [all_outputs] {
            if {![string match scan_* [get_name $port]]} {
                lappend port_outputs $port
            }
        }
        set port_names [dict create]
        foreach end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            dict set port_names [[sta::sta_to_db_inst [[[$end path] pin] instance]] getName] 1
        }
        foreach end [find_timing_paths -to $port_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            dict set port_names [[sta::sta_to_db_inst [[[[$end path] start_path] pin] instance]] getName] 1
        }
        set index 0
        foreach sink $sinks {
            if {![lindex $sink 1] && [dict exists $port_names [[[sta::sta_to_db_pin [lindex $sink 0]] getInst] getName]]} {
                lappend port_indexes $index
            }
            incr index
        }
        puts $report "[llength $port_indexes] core clock registers on port paths"
    }
}

# Read the arrival of every sink, or of some, in ps
proc read_arrivals {indexes} {
    sta::worst_slack_cmd max
    foreach corner $::corners {
        set values [dict get $::arrival $corner]
        foreach index $indexes {
            set value [clock_arrival [lindex $::sinks $index 0] $corner]
            if {$value eq ""} {
                error "trim: no arrival at [get_full_name [lindex $::sinks $index 0]] in $corner"
            }
            lset values $index [sta::time_sta_ui $value]
        }
        dict set ::arrival $corner $values
    }
}

# Give the port registers' spread at a corner as {worst_distance mean late_index early_index}
proc port_spread {corner} {
    if {[llength $::port_indexes] == 0} {
        return {0.0 0.0 0 0}
    }
    set values [dict get $::arrival $corner]
    set sum 0.0
    set high -1e9
    set low 1e9
    foreach index $::port_indexes {
        set value [lindex $values $index]
        set sum [expr {$sum + $value}]
        if {$value > $high} {
            set high $value
            set late_index $index
        }
        if {$value < $low} {
            set low $value
            set early_index $index
        }
    }
    set mean [expr {$sum / [llength $::port_indexes]}]
    return [list [expr {max($high - $mean, $mean - $low)}] $mean $late_index $early_index]
}

# Give the skew at a corner as {skew latest earliest late_index early_index partition_pin_max}
proc corner_skew {corner} {
    lassign [dict get $::offsets $corner] off_low off_high
    set high -1e9
    set low 1e9
    set pin_max 0.0
    set index 0
    foreach value [dict get $::arrival $corner] sink $::sinks {
        if {[lindex $sink 1]} {
            set late [expr {$value + $off_high}]
            set early [expr {$value + $off_low}]
            set pin_max [expr {max($pin_max, $value)}]
        } else {
            set late $value
            set early $value
        }
        if {$late > $high} {
            set high $late
            set late_index $index
        }
        if {$early < $low} {
            set low $early
            set early_index $index
        }
        incr index
    }
    return [list [expr {$high - $low}] $high $low $late_index $early_index $pin_max]
}

# The cost: the worst corner's skew, ten times any partition pin over the trunk budget
# less 2 ps at SS, and ten times the worst port register's distance over its aim
proc cost {} {
    set worst 0.0
    set over 0.0
    set port_over 0.0
    foreach corner $::corners {
        set figures [corner_skew $corner]
        set worst [expr {max($worst, [lindex $figures 0])}]
        if {$corner eq "SS"} {
            set over [expr {max(0.0, [lindex $figures 5] - ($::trunk_budget - 2.0))}]
        }
        if {$::port_limit ne ""} {
            set port_over [expr {max($port_over, [lindex [port_spread $corner] 0] - $::port_limit)}]
        }
    }
    return [expr {$worst + 10.0 * $over + 10.0 * max(0.0, $port_over)}]
}

# Give a buffer's next Vt, faster or slower, or "" at the end of the range
proc next_vt {inst way} {
    set vt [vt_of $inst]
    if {$way eq "faster"} {
        return [dict get {R L L SL SL {}} $vt]
    }
    return [dict get {SL L L R R {}} $vt]
}

proc flat_offsets {} {
    set offsets [dict create]
    foreach corner $::corners {
        set top_sum 0.0
        set top_count 0
        set flat_sum 0.0
        set flat_count 0
        foreach value [dict get $::arrival $corner] sink $::sinks {
            if {[lindex $sink 1]} {
                set flat_sum [expr {$flat_sum + $::partition_sinks * ($value + [dict get $::partition_means $corner])}]
                incr flat_count $::partition_sinks
            } else {
                set top_sum [expr {$top_sum + $value}]
                incr top_count
                set flat_sum [expr {$flat_sum + $value}]
                incr flat_count
            }
        }
        dict set offsets $corner [expr {$top_sum / $top_count - $flat_sum / $flat_count}]
    }
    return $offsets
}
proc input_hold {} {
    sta::worst_slack_cmd min
    set found [dict create]
    foreach corner $::corners {
        set worst 1e9
        foreach end [find_timing_paths -from $::core_inputs -path_delay min -corner $corner \
                -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
        }
        if {$worst == 1e9} {
            error "trim: no hold path from the core input ports at $corner"
        }
        dict set found $corner $worst
    }
    return $found
}
# Give "" if the input ports' hold stands at every corner with the change in place, else
# the first failing corner's figures. The difference of the means moves with the clock:
# the sinks below the changed buffers (indexes) are read again for it.
proc input_hold_refused {indexes} {
    if {!$::input_guard} {
        return ""
    }
    set saved $::arrival
    read_arrivals $indexes
    set offsets [flat_offsets]
    set ::arrival $saved
    set now [input_hold]
    foreach corner $::corners {
        set floor [expr {min([dict get $::input_start $corner], [dict get $offsets $corner] + 2.0)}]
        if {[dict get $now $corner] < $floor - 0.05} {
            return [format "input ports' hold %.1f ps at %s against %.1f ps" [dict get $now $corner] $corner $floor]
        }
    }
    return ""
}

# Balance the core clock by the Vt of its buffers and give the swaps made
# Each move changes the Vt of one buffer, or of one buffer and every buffer below it, on
# the chain of the worst corner's late end (faster) or early end (slower), where the
# two chains part. Each candidate is timed, its own sinks read again, and the move that
# lowers the cost most is kept; every fourth move all sinks are read again.
# Hold guard: hold is read in both modes at every corner before each move is kept, and a
# move that takes the worst hold below its start or 0 ps, whichever is lower, is undone and
# the next best move is tried. With the port registers' aim of 48 ps on the ECO's routed
# database (run e2) and no guard, three moves met the aim and left hold at SS at -1.9 ps,
# which stopped the stage at its end. After twelve refusals the balance ends.
proc balance_core_clock {report} {
    global corners port_limit trunk_budget skew_target max_moves input_guard input_start
    global arrival sinks chains below descendants all_sinks
    set block [ord::get_db_block]
    set current [cost]
    foreach corner $corners {
        lassign [corner_skew $corner] skew high low
        set line [format "balance start at %s: core sinks %.1f to %.1f ps, skew %.1f ps" $corner $low $high $skew]
        if {$port_limit ne ""} {
            lassign [port_spread $corner] distance mean
            append line [format "; port registers at most %.1f ps from their mean of %.1f ps" $distance $mean]
        }
        puts $report $line
    }
    set hold_floor [expr {min(0.0, [worst_of [slacks] hold])}]
    puts $report [format "balance: hold floor %.1f ps" $hold_floor]
    if {$input_guard} {
        if {![info exists ::core_inputs]} {
            error "trim: the constraints define no core_inputs for the input ports' hold guard"
        }
        set flat_start [flat_offsets]
        set input_start [input_hold]
        foreach corner $corners {
            puts $report [format "balance: input ports' hold at %s %.1f ps, flat mean %.1f ps earlier" \
                $corner [dict get $input_start $corner] [dict get $flat_start $corner]]
        }
    }
    set refused 0
    set max_refused 12
    set moves 0
    set swaps {}
    while {$moves < $max_moves && $current > $skew_target} {
        set worst -1.0
        foreach corner $corners {
            set figures [corner_skew $corner]
            if {[lindex $figures 0] > $worst} {
                set worst [lindex $figures 0]
                set worst_corner $corner
            }
        }
        lassign [corner_skew $worst_corner] skew high low late_index early_index pin_max
        set late_chain [lindex $chains $late_index]
        set early_chain [lindex $chains $early_index]
        set candidates {}
        if {$pin_max > $trunk_budget - 2.0} {
            foreach chain $chains sink $sinks {
                if {[lindex $sink 1]} {
                    foreach name $chain {
                        lappend candidates [list $name faster]
                    }
                }
            }
        }
        foreach name $late_chain {
            if {[lsearch -exact $early_chain $name] < 0} {
                lappend candidates [list $name faster]
            }
        }
        foreach name $early_chain {
            if {[lsearch -exact $late_chain $name] < 0} {
                lappend candidates [list $name slower]
            }
        }

        # Move the port registers' late end earlier or their early end later, where the two parted
        set port_worst -1.0
        foreach corner $corners {
            set figures [port_spread $corner]
            if {[lindex $figures 0] > $port_worst} {
                set port_worst [lindex $figures 0]
                set port_figures $figures
            }
        }
        if {$port_limit ne "" && $port_worst > $port_limit} {
            set port_late_chain [lindex $chains [lindex $port_figures 2]]
            set port_early_chain [lindex $chains [lindex $port_figures 3]]
            foreach name $port_late_chain {
                if {[lsearch -exact $port_early_chain $name] < 0} {
                    lappend candidates [list $name faster]
                }
            }
            foreach name $port_early_chain {
                if {[lsearch -exact $port_late_chain $name] < 0} {
                    lappend candidates [list $name slower]
                }
            }
        }
        set trials {}
        set tried [dict create]
        foreach candidate $candidates {
            lassign $candidate name way
            if {[dict exists $tried $name,$way]} {
                continue
            }
            dict set tried $name,$way 1
            set groups [list [list $name]]
            if {[dict exists $descendants $name]} {
                lappend groups [concat [list $name] [dict get $descendants $name]]
            }
            foreach group $groups {
                set changes {}
                foreach member $group {
                    set inst [$block findInst $member]
                    set to [next_vt $inst $way]
                    if {$to ne ""} {
                        lappend changes [list $inst [vt_of $inst] $to]
                    }
                }
                if {[llength $changes] == 0} {
                    continue
                }
                foreach change $changes {
                    swap_vt [lindex $change 0] [lindex $change 2]
                }
                set saved $arrival
                read_arrivals [dict get $below $name]
                set trial [cost]
                set arrival $saved
                foreach change $changes {
                    swap_vt [lindex $change 0] [lindex $change 1]
                }
                if {$trial < $current - 0.3} {
                    lappend trials [list $trial $name $way $changes]
                }
            }
        }
        # Take the move that lowers the cost most and keeps hold in both modes at every corner
        # at least at its start or 0 ps, whichever is lower; lsort keeps the order of equal costs.
        set best ""
        foreach entry [lsort -real -index 0 $trials] {
            lassign $entry trial name way changes
            foreach change $changes {
                swap_vt [lindex $change 0] [lindex $change 2]
            }
            set hold [worst_of [slacks] hold]
            set input_reason ""
            if {$hold >= $hold_floor} {
                set input_reason [input_hold_refused [dict get $below $name]]
                if {$input_reason eq ""} {
                    set best [list $name $way $changes]
                    break
                }
            }
            foreach change $changes {
                swap_vt [lindex $change 0] [lindex $change 1]
            }
            incr refused
            if {$input_reason ne ""} {
                puts $report [format "balance: %s and %d buffers %s refused, %s" $name \
                    [expr {[llength $changes] - 1}] $way $input_reason]
            } else {
                puts $report [format "balance: %s and %d buffers %s refused, hold %.1f ps against %.1f ps" $name \
                    [expr {[llength $changes] - 1}] $way $hold $hold_floor]
            }
            if {$refused >= $max_refused} {
                break
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best name way changes
        foreach change $changes {
            lappend swaps [list [[lindex $change 0] getName] [lindex $change 1] [lindex $change 2]]
        }
        incr moves
        if {$moves % 4 == 0} {
            read_arrivals $all_sinks
        } else {
            read_arrivals [dict get $below $name]
        }
        set current [cost]
        puts $report [format "balance %d: %s and %d buffers %s (%s), cost %.1f ps" $moves $name \
            [expr {[llength $changes] - 1}] $way [lindex $changes 0 1]->[lindex $changes 0 2] $current]
        flush $report
    }
    read_arrivals $all_sinks
    foreach corner $corners {
        lassign [corner_skew $corner] skew high low late_index early_index pin_max
        set line [format "balance end at %s: core sinks %.1f to %.1f ps, skew %.1f ps (partitions from their own report), partition pins up to %.1f ps" \
            $corner $low $high $skew $pin_max]
        if {$port_limit ne ""} {
            lassign [port_spread $corner] distance mean
            append line [format "; port registers at most %.1f ps from their mean of %.1f ps" $distance $mean]
        }
        puts $report $line
    }
    puts $report "[llength $swaps] clock buffers changed Vt"
    return $swaps
}
