# lrc_engine clock tree estimate

source flow/engine/session.tcl
set checkpoint $::env(ESTIMATE_ODB)
set output $::env(ESTIMATE_OUTPUT)
set corners {SS TT FF}

# Load the checkpoint at three corners
read_engine_corners $corners
read_db $checkpoint
set ::clock_tree_built 1
read_checked_sdc $func_sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7

# Estimate the wires from the global routes where they exist
if {[grt::have_routes]} {
    set source global_routing
} else {
    set source placement
}
estimate_parasitics -$source
sta::worst_slack_cmd max
puts "estimate: $checkpoint with wires estimated from $source"

# Read the partition's own insertion at each corner
# The flat clock report of the partition gives its sinks' earliest and latest arrival
# after its clock pin, which the top's view of the partition does not hold.
set partition [dict create]
foreach corner $corners {
    set path $::env(ESTIMATE_PARTITION)/func_$corner.clocks.txt
    if {![file exists $path]} {
        error "estimate: $path is missing"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^insertion clk_core all \d+ ([\d.]+) ([\d.]+) [\d.]+$} $text -> low high]} {
        error "estimate: $path gives no insertion of clk_core"
    }
    dict set partition $corner [list $low $high]
}

# Sort the register clock pins by clock and kind
set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        continue
    }
    set clock [clock_source [[sta::sta_to_db_pin $pin] getNet]]
    if {[$master getName] eq "lrc_slice"} {
        dict lappend groups partition $pin
    } elseif {[$master isBlock]} {
        dict lappend groups ram $pin
    } else {
        dict lappend groups $clock $pin
    }
}

# Find the registers on the top's port paths
# Each input's worst path ends at a register. An output's registers are found back
# through its cone, since the path's start point crashes the timer here (Path::prevArc).
set port_registers [dict create]
proc add_port_register {inst} {
    if {[[$inst getMaster] isBlock] || ![is_clock_sink $inst]} {
        return
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        error "estimate: [$inst getName] has no CLK pin"
    }
    dict set ::port_registers [clock_source [$clock_pin getNet]] [$inst getName]/CLK 1
}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        add_port_register [sta::sta_to_db_inst [$pin instance]]
    }
}
foreach port [get_ports -filter "direction == output"] {
    set pending [list [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_sink $inst] || [[$inst getMaster] isBlock]} {
                add_port_register $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
}

# Write the figures of each corner
set handle [open $output w]
foreach corner $corners {
    set arrivals [dict create]
    dict for {group pins} $groups {
        set values {}
        foreach pin $pins {
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq ""} {
                error "estimate: no propagated arrival at [get_full_name $pin] in $corner"
            }
            lappend values [sta::time_sta_ui $arrival]
        }
        dict set arrivals $group [spread $values]
    }
    lassign [dict get $arrivals clk_core] flop_low flop_high flop_mean
    lassign [dict get $arrivals ram] ram_low ram_high ram_mean
    lassign [dict get $arrivals partition] pin_low pin_high pin_mean
    lassign [dict get $arrivals clk_ctrl] ctrl_low ctrl_high ctrl_mean
    lassign [dict get $partition $corner] inner_low inner_high
    set sink_low [expr {$pin_low + $inner_low}]
    set sink_high [expr {$pin_high + $inner_high}]
    set core_low [tcl::mathfunc::min $flop_low $ram_low $sink_low]
    set core_high [tcl::mathfunc::max $flop_high $ram_high $sink_high]
    puts $handle [format "%s top flops %.1f to %.1f ps (mean %.1f), RAM pins %.1f to %.1f ps, partition pins %.1f to %.1f ps, partition sinks %.1f to %.1f ps" \
        $corner $flop_low $flop_high $flop_mean $ram_low $ram_high $pin_low $pin_high $sink_low $sink_high]
    puts $handle [format "%s core skew %.1f ps, insertion %.1f ps, trunk %.1f ps, control insertion %.1f ps" \
        $corner [expr {$core_high - $core_low}] $core_high $pin_high $ctrl_high]
    dict for {clock names} $port_registers {
        set values {}
        foreach name [dict keys $names] {
            lappend values [sta::time_sta_ui [clock_arrival [get_pins $name] $corner]]
        }
        lassign [spread $values] low high mean
        puts $handle [format "%s %s port registers %d, %.1f to %.1f ps, mean %.1f ps, farthest %.1f ps from the mean" \
            $corner $clock [llength $values] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
    }
}
close $handle
puts "estimate: wrote $output"
