# Clock tree steps for lrc_engine

source flow/common/figures.tcl

# Give the centre of a box in database units
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}


# Move the root buffers on a clock port's net beside its pin
# The tree builder places them amid their sinks, which leaves the port's driver a
# long wire and the roots a slow input edge.
proc move_roots_to_port {port} {
    set block [ord::get_db_block]
    set clock_port [$block findBTerm $port]
    set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
    set die [$block getDieArea]
    set root_x [expr {[$pin_box xMin] - [ord::microns_to_dbu 1.0]}]
    set root_y [expr {min([$pin_box yMin], [$die yMax] - [ord::microns_to_dbu 3.0])}]
    foreach iterm [[$clock_port getNet] getITerms] {
        set root [$iterm getInst]
        if {[[$root getMaster] isBlock]} {
            continue
        }
        $root setLocation $root_x $root_y
        set root_x [expr {$root_x + [[$root getMaster] getWidth]}]
        puts "cts: root buffer [$root getName] moved beside $port"
    }
}

# Give the leaf nets below a net, through buffers only
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[is_clock_sink $inst]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Move every leaf buffer of the trees to the median of its sinks
# Leaf buffers left far from their flops slow the clock edge past sign-off's limit.
proc centre_leaf_buffers {} {
    set centred 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
                if {[is_clock_sink [$iterm getInst]]} {
                    lassign [box_centre [[$iterm getInst] getBBox]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set middle [expr {[llength $xs] / 2}]
        set x [lindex [lsort -integer $xs] $middle]
        set y [lindex [lsort -integer $ys] $middle]
        $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
        incr centred
    }
    return $centred
}

# Hang a macro clock pin on a buffer of its own beside the nearest leaf buffer
# The buffer shares that leaf buffer's input, so the pin sits at the leaf level
# without loading the leaf's flops.
proc hang_on_nearest_leaf {iterm tree_net buffer_name} {
    set block [ord::get_db_block]
    lassign [box_centre [$iterm getBBox]] x y
    set nearest ""
    set best ""
    foreach net [leaf_nets $tree_net] {
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [box_centre [$driver getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $driver
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf buffer below [$tree_net getName] for [[$iterm getInst] getName]"
    }

    # Feed the pin from the net above the leaf buffers
    # A RAM's clock pin on the leaf level arrived 25 to 30 ps after its region's flops (run r23).
    set feed [[$nearest findITerm A] getNet]
    set upper [net_driver $feed]
    if {$upper ne "" && [regexp {^(BUF|HB)} [[$upper getMaster] getName]]} {
        set feed [[$upper findITerm A] getNet]
    }
    set name [string map {. _ / _ \\ {} [ _ ] _} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s beside %s, %.1f um away" [[$iterm getInst] getName] [$buffer getName] \
        [$nearest getName] [ord::dbu_to_microns $best]]
}

# Build a trunk from a clock port to partition clock pins
# A buffer beside the port drives a buffer at the middle of the partition pins,
# which feeds one buffer beside each pin.
proc build_partition_trunk {port iterms buffer_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_name]
    set clock_port [$block findBTerm $port]
    set port_net [$clock_port getNet]
    lassign [box_centre [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
    set die [$block getDieArea]
    set port_y [expr {min($port_y, [$die yMax] - [ord::microns_to_dbu 3.0])}]

    # Buffer the port
    set root [odb::dbInst_create $block $master clkbuf_trunk_root]
    set root_net [odb::dbNet_create $block clknet_trunk_root]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    $root setLocation [expr {$port_x + [ord::microns_to_dbu 1.0]}] $port_y
    $root setPlacementStatus PLACED

    # Buffer the middle of the partition pins
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [box_centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set centre [odb::dbInst_create $block $master clkbuf_trunk_centre]
    set centre_net [odb::dbNet_create $block clknet_trunk_centre]
    $centre_net setSigType CLOCK
    [$centre findITerm A] connect $root_net
    [$centre findITerm Y] connect $centre_net
    $centre setLocation $middle_x $middle_y
    $centre setPlacementStatus PLACED

    # Buffer each partition pin
    foreach iterm $iterms x $xs y $ys {
        set name [[$iterm getInst] getName]
        set buffer [odb::dbInst_create $block $master clkbuf_trunk_$name]
        set net [odb::dbNet_create $block clknet_trunk_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $centre_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        # Stand the buffer off the partition's edge, in the channel
        set box [[$iterm getInst] getBBox]
        if {$y <= [$box yMin] + [ord::microns_to_dbu 1.0]} {
            set y [expr {[$box yMin] - [ord::microns_to_dbu 3.0]}]
        } else {
            set y [expr {[$box yMax] + [ord::microns_to_dbu 3.0]}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "cts: $name/[[$iterm getMTerm] getName] on the trunk through [$buffer getName]"
    }
}

# Give the clock port that a clock pin's net comes from, through clock gates and buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Give min, max and mean of a list
proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Write the clock arrival at the top's flops, RAMs and partition pins in one corner
proc write_tree_figures {report corner} {
    sta::worst_slack_cmd max
    set groups [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            continue
        }
        set clock [clock_source [[sta::sta_to_db_pin $pin] getNet]]
        if {$clock eq ""} {
            error "no clock port behind [get_full_name $pin]"
        }
        if {[$master getName] eq "lrc_slice"} {
            set group "$clock partition pins"
        } elseif {[$master isBlock]} {
            set group "$clock RAM pins"
        } else {
            set group "$clock flops"
        }
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            error "no propagated arrival at [get_full_name $pin] in $corner"
        }
        dict lappend groups $group [sta::time_sta_ui $arrival]
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        lassign [spread $values] low high mean
        puts $report [format "%s insertion at %s over %d %s: min %.1f ps, max %.1f ps, mean %.1f ps" \
            [lindex $group 0] $corner [llength $values] [lrange $group 1 end] $low $high $mean]
    }
}

# Write the cell count, area and utilization
proc write_cell_counts {report} {
    write_area $report
}

# Put a buffer between a net's driver and its loads, and give the new net
proc pad_net {net master_name name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set padded [odb::dbNet_create $block ${name}_net]
    $padded setSigType CLOCK
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $padded
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    # Stand the buffer amid its loads, where the rows have room
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $padded
}

# Give the clock pins of a clock's flops, or of the flops that it reaches through a pin
proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[clock_source [[sta::sta_to_db_pin $pin] getNet]] eq $clock} {
            lappend pins $pin
        }
    }
    return $pins
}

# Give min, max and mean arrival over pins in one corner, in ps
proc arrival_spread {pins corner} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            error "no propagated arrival at [get_full_name $pin] in $corner"
        }
        lappend values [sta::time_sta_ui $arrival]
    }
    return [spread $values]
}

# Delay a net's loads by buffers after its driver until a figure of theirs reaches a target
# The figure is 0, 1 or 2 for the loads' min, max or mean arrival.
proc delay_loads {net pins figure target_ps corner master_name prefix} {
    set steps 0
    while {1} {
        set value [lindex [arrival_spread $pins $corner] $figure]
        puts [format "cts: %s at %.1f ps against a target of %.1f ps" $prefix $value $target_ps]
        if {$value >= $target_ps - 10.0 || $steps >= 12} {
            return $steps
        }
        set net [pad_net $net $master_name ${prefix}_$steps]
        incr steps
    }
}

# Give the flops of one clock that capture data launched by another clock
proc transfer_flops {from to} {
    set flops {}
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set pin [get_property $path endpoint]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return [lsort -unique $flops]
}

# Move flops onto early branches of their own trees
# Each group of free flops on one leaf net gets a buffer at its middle, fed from
# the deepest net above the leaf whose arrival leaves room for that buffer before
# the target. A clock gate whose flops all take part moves as a whole; flops behind
# a gate that also clocks other flops keep their branch, so that the gate still acts.
proc move_to_early_branch {flops target_ps corner master_name prefix} {
    set block [ord::get_db_block]
    set groups [dict create]
    set gates [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set gate ""
        set walk $net
        while {[llength [$walk getBTerms]] == 0} {
            set driver [net_driver $walk]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate $driver
                break
            }
            set walk [[$driver findITerm A] getNet]
        }
        if {$gate ne ""} {
            dict lappend gates [$gate getName] $inst
            continue
        }
        dict lappend groups [$net getName] $inst
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Move whole clock gates whose every flop takes control data
    # The gate's clock pin joins the deepest net above it that is early enough for
    # the gate and the branch below it to reach the target.
    set kept 0
    set gates_moved 0
    set gated_moved 0
    dict for {name members} $gates {
        set gate [$block findInst $name]
        set below [leaf_nets [[$gate findITerm GCLK] getNet]]
        set sinks 0
        set arrivals {}
        foreach net [concat [list [[$gate findITerm GCLK] getNet]] $below] {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [is_clock_sink [$iterm getInst]]} {
                    incr sinks
                    lappend arrivals [sta::time_sta_ui [clock_arrival [get_pins [[$iterm getInst] getName]/CLK] $corner]]
                }
            }
        }
        if {$sinks != [llength $members]} {
            incr kept [llength $members]
            continue
        }
        set gate_arrival [sta::time_sta_ui [clock_arrival [get_pins $name/CLK] $corner]]
        set offset [expr {[lindex [spread $arrivals] 2] - $gate_arrival}]
        set net [[$gate findITerm CLK] getNet]
        set chosen ""
        while {[llength [$net getBTerms]] == 0} {
            set upstream [net_driver $net]
            set arrival [sta::time_sta_ui [clock_arrival [get_pins [$upstream getName]/Y] $corner]]
            if {$arrival <= $target_ps - $offset} {
                set chosen $net
                break
            }
            set net [[$upstream findITerm A] getNet]
        }
        if {$chosen eq ""} {
            set chosen $net
        }
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $chosen
        incr gates_moved
        incr gated_moved [llength $members]
    }
    puts "cts: $gated_moved flops behind $gates_moved clock gates moved with their gates"
    set moved $gated_moved
    set index 0
    dict for {leaf members} $groups {
        # Find the deepest net above the leaf that is early enough
        set chosen ""
        set net [[[lindex $members 0] findITerm CLK] getNet]
        while {[llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            set net [[$driver findITerm A] getNet]
            set upstream [net_driver $net]
            if {$upstream eq ""} {
                set chosen $net
                break
            }
            set arrival [sta::time_sta_ui [clock_arrival [get_pins [$upstream getName]/Y] $corner]]
            if {$arrival <= $target_ps - 30.0} {
                set chosen $net
                break
            }
        }
        if {$chosen eq ""} {
            error "cts: no early net above $leaf"
        }
        set xs {}
        set ys {}
        foreach inst $members {
            lassign [box_centre [$inst getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_${prefix}_$index]
        set branch [odb::dbNet_create $block clknet_${prefix}_$index]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $chosen
        [$buffer findITerm Y] connect $branch
        foreach inst $members {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $branch
        }
        lassign [spread $xs] low high x
        lassign [spread $ys] low high y
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        incr moved [llength $members]
        incr index
    }
    puts "cts: $moved flops moved early, $index new branches, $kept behind shared clock gates kept on their branches"
    return [list $moved [expr {$index + $gates_moved}] $kept]
}

# Count the hold buffers in front of a set of flops' data pins
# Repair inserts them in series at the endpoint, so each is found by walking back
# from the data pin through buffers that repair named.
proc count_hold_buffers {flops} {
    set count 0
    foreach inst $flops {
        set net [[$inst findITerm D] getNet]
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match hold* [$driver getName]]} {
                break
            }
            incr count
            set net [[$driver findITerm A] getNet]
        }
    }
    return $count
}

# Tell whether an instance is a register or latch that a clock tree ends on
proc is_clock_sink {inst} {
    return [regexp {^(SDFH|DFF|DLL|DHL|ASYNC)} [[$inst getMaster] getName]]
}

# Give the non-default rule to every clock net that feeds no register directly
# Leaf nets keep the default rule, so that the router has room at the flops' pins.
proc assign_upper_ndr {ndr_name} {
    set ndr [[ord::get_db_block] findNonDefaultRule $ndr_name]
    if {$ndr eq "NULL"} {
        error "cts: no non-default rule $ndr_name"
    }
    set assigned 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [is_clock_sink [$iterm getInst]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            $net setNonDefaultRule $ndr
            incr assigned
        }
    }
    return $assigned
}

# Give the buffers of a clock port's tree, split into upper buffers (driving another
# buffer) and leaf buffers (driving registers and macros alone)
proc tree_buffers {port} {
    set uppers {}
    set leaves {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            set buffers 0
            foreach load [$out getITerms] {
                if {[$load getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
                    incr buffers
                }
            }
            if {$buffers} {
                lappend uppers $inst
            } else {
                lappend leaves $inst
            }
            lappend pending $out
        }
    }
    return [list $uppers $leaves]
}

# Manhattan distance between two instances' centres, in um
proc inst_distance {a b} {
    lassign [box_centre [$a getBBox]] ax ay
    lassign [box_centre [$b getBBox]] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Move registers that hang on a buffer above the leaves to the nearest leaf buffer
# The builder leaves a few registers on upper nets. Such a register arrives a level
# early, and the step that centres leaf buffers would otherwise pull that upper
# buffer onto the one register, far from the buffers that it drives.
proc gather_stray_sinks {port} {
    lassign [tree_buffers $port] uppers leaves
    set moved 0
    foreach upper $uppers {
        foreach load [[[$upper findITerm Y] getNet] getITerms] {
            if {[$load getIoType] ne "INPUT" || ![is_clock_sink [$load getInst]]} {
                continue
            }
            set nearest ""
            set best ""
            foreach leaf $leaves {
                set distance [inst_distance $leaf [$load getInst]]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $leaf
                }
            }
            $load disconnect
            $load connect [[$nearest findITerm Y] getNet]
            incr moved
        }
    }
    return $moved
}

# Give the mean clock arrival at the registers on a leaf buffer's output, in ps
proc leaf_arrival {leaf corner} {
    set values {}
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && [is_clock_sink [$load getInst]]} {
            set arrival [clock_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] $corner]
            if {$arrival ne ""} {
                lappend values [sta::time_sta_ui $arrival]
            }
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [lindex [spread $values] 2]
}

# Delay the leaf buffers whose registers arrive before a floor
# A buffer goes in front of each such leaf, beside it, and more follow on fresh
# timing while the leaf stays early, up to three.
proc pad_early_leaves {port floor_ps corner master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set padded 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        lassign [tree_buffers $port] uppers leaves
        set round_padded 0
        foreach leaf $leaves {
            if {[string match clkbuf_early_* [$leaf getName]]} {
                continue
            }
            set arrival [leaf_arrival $leaf $corner]
            if {$arrival eq "" || $arrival >= $floor_ps} {
                continue
            }
            set name ${prefix}_$padded
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set iterm [$leaf findITerm A]
            set upper [$iterm getNet]
            $iterm disconnect
            [$buffer findITerm A] connect $upper
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            set location [$leaf getLocation]
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            incr padded
            incr round_padded
        }
        puts "cts: round $round padded $round_padded leaf buffers of $port arriving before $floor_ps ps"
        if {$round_padded == 0} {
            break
        }
    }
    return $padded
}

# Split clock nets whose loads spread far from their driver
# Loads within reach of the driver stay on its net. The others go in groups, each
# within the group radius of its farthest load, behind a new buffer at the group's
# median, or halfway to a lone load. In r11 upper nets of up to 19 loads ran 157 um
# and routed 1.7 times slower than their estimate, which made the tree's late end.
proc split_wide_nets {port reach_um radius_um master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set reach [ord::microns_to_dbu $reach_um]
    set radius [ord::microns_to_dbu $radius_um]
    set added 0
    lassign [tree_buffers $port] uppers leaves
    foreach driver $uppers {
        # Leave the core trunk as it was laid
        if {[string match clkbuf_*_trunk_* [$driver getName]]} {
            continue
        }
        set net [[$driver findITerm Y] getNet]
        lassign [box_centre [$driver getBBox]] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            lassign [box_centre [[$iterm getInst] getBBox]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $reach} {
                lappend far [list $distance $x $y $iterm]
            }
        }
        if {[llength [$net getITerms]] < 6 || [llength $far] == 0} {
            continue
        }
        set far [lsort -real -decreasing -index 0 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] distance seed_x seed_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry distance x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set name ${prefix}_[incr added]
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $branch setSigType CLOCK
            set xs {}
            set ys {}
            foreach entry $group {
                lassign $entry distance x y iterm
                $iterm disconnect
                $iterm connect $branch
                lappend xs $x
                lappend ys $y
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            if {[llength $group] > 1} {
                set middle [expr {[llength $xs] / 2}]
                set x [lindex [lsort -integer $xs] $middle]
                set y [lindex [lsort -integer $ys] $middle]
            } else {
                set x [expr {($driver_x + [lindex $xs 0]) / 2}]
                set y [expr {($driver_y + [lindex $ys 0]) / 2}]
            }
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
            $buffer setPlacementStatus PLACED
        }
    }
    return $added
}

# Give the region of a point around the partitions
# The strips west and east of the partitions, the rows north and south of them and
# the two channels between them each split in two along the die's middle.
proc sink_region {x y bounds} {
    lassign $bounds left right bottom top channel_bottom channel_top middle_x middle_y
    if {$x < $left} {
        return [expr {$y < $middle_y ? "west_south" : "west_north"}]
    }
    if {$x > $right} {
        return [expr {$y < $middle_y ? "east_south" : "east_north"}]
    }
    if {$y > $top} {
        return [expr {$x < $middle_x ? "north_west" : "north_east"}]
    }
    if {$y < $bottom} {
        return [expr {$x < $middle_x ? "south_west" : "south_east"}]
    }
    if {$y >= $channel_bottom && $y <= $channel_top} {
        return [expr {$x < $middle_x ? "channel_west" : "channel_east"}]
    }
    return [expr {$y < $middle_y ? "middle_south" : "middle_north"}]
}

# Put a buffer of a new net at a point, fed from a net
proc place_clock_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Give the mean point of a list of iterms
proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Split a region's registers in two at the median along its longer side, until no part
# is longer than a span
# Gives a dict from part name to its iterms. A part of fewer than min_count registers is
# not split again.
proc split_region {name iterms span min_count} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $iterms] < $min_count} {
        return [dict create $name $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms x $xs y $ys {
        lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
        lappend low [lindex $entry 1]
    }
    foreach entry [lrange $keyed $half end] {
        lappend high [lindex $entry 1]
    }
    return [dict merge [split_region ${name}_1 $low $span $min_count] [split_region ${name}_2 $high $span $min_count]]
}

# Place a chain of trunk buffers from a net's driver point toward an end point
# The buffers stand at most pitch apart along one axis, the last at the end point.
# Gives the nodes as a list of {net x y}.
proc place_trunk_arm {master prefix input_net from_x from_y to_x to_y pitch} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil(double($length) / $pitch)))}]
    set nodes {}
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$from_x + ($to_x - $from_x) * $index / $count}]
        set y [expr {$from_y + ($to_y - $from_y) * $index / $count}]
        set net [place_clock_buffer $master ${prefix}_$index $net $x $y]
        lappend nodes [list $net $x $y]
    }
    return $nodes
}

# Hang a clock port's registers on one root for each region, fed from a buffered trunk
# The trunk runs from the port down the vertical channel to the crossing of the channels,
# on to the south row, and along the horizontal channel to the west and east strips, with
# a buffer at most pitch apart. Each region's root stands at its registers' centroid and
# taps the nearest trunk buffer, so that no region is fed through another region's hub.
# Gives a dict from region to its root's net and the names of its registers' clock pins.
proc build_core_trunk {port partitions master_name pitch_um span_um min_count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set clock_port [$block findBTerm $port]
    set port_net [$clock_port getNet]
    set core [$block getCoreArea]
    set pitch [ord::microns_to_dbu $pitch_um]
    set span [ord::microns_to_dbu $span_um]

    # Find the partitions' columns, rows and channels
    set lefts {}
    set rights {}
    set bottoms {}
    set tops {}
    foreach inst $partitions {
        set box [$inst getBBox]
        lappend lefts [$box xMin]
        lappend rights [$box xMax]
        lappend bottoms [$box yMin]
        lappend tops [$box yMax]
    }
    set left [tcl::mathfunc::min {*}$lefts]
    set right [tcl::mathfunc::max {*}$rights]
    set bottom [tcl::mathfunc::min {*}$bottoms]
    set top [tcl::mathfunc::max {*}$tops]
    set channel_bottom [tcl::mathfunc::min {*}$tops]
    set channel_top [tcl::mathfunc::max {*}$bottoms]
    set column_right [tcl::mathfunc::min {*}$rights]
    set column_left [tcl::mathfunc::max {*}$lefts]
    set spine_x [expr {($column_right + $column_left) / 2}]
    set bar_y [expr {($channel_bottom + $channel_top) / 2}]
    set west_x [expr {([$core xMin] + $left) / 2}]
    set east_x [expr {($right + [$core xMax]) / 2}]
    set south_y [expr {([$core yMin] + $bottom) / 2}]
    set bounds [list $left $right $bottom $top $channel_bottom $channel_top $spine_x $bar_y]
    puts [format "cts: trunk spine at x %.1f um, bar at y %.1f um, from x %.1f to %.1f um, south end at y %.1f um" \
        [ord::dbu_to_microns $spine_x] [ord::dbu_to_microns $bar_y] [ord::dbu_to_microns $west_x] \
        [ord::dbu_to_microns $east_x] [ord::dbu_to_microns $south_y]]

    # Sort the registers by region and split the long regions
    set members [dict create]
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_clock_sink [$iterm getInst]]} {
            continue
        }
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        dict lappend members [sink_region $x $y $bounds] $iterm
    }
    set regions [dict create]
    dict for {region iterms} $members {
        set regions [dict merge $regions [split_region $region $iterms $span $min_count]]
    }

    # Buffer the port and lay the trunk
    # Legs run up and down the west and east strips from the bar's ends, and arms along
    # the north and south rows from the spine's ends, so that every region has a trunk
    # buffer close by.
    lassign [box_centre [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
    set port_y [expr {min($port_y, [$core yMax] - [ord::microns_to_dbu 2.0])}]
    set root_net [place_clock_buffer $master clkbuf_${port}_trunk_root $port_net $spine_x $port_y]
    set nodes [list [list $root_net $spine_x $port_y]]
    set north [place_trunk_arm $master clkbuf_${port}_trunk_north $root_net $spine_x $port_y $spine_x $bar_y $pitch]
    lappend nodes {*}$north
    set centre_net [lindex $north end 0]
    set ends [dict create]
    foreach {arm to_x to_y} [list west $west_x $bar_y east $east_x $bar_y south $spine_x $south_y] {
        set arm_nodes [place_trunk_arm $master clkbuf_${port}_trunk_$arm $centre_net $spine_x $bar_y $to_x $to_y $pitch]
        lappend nodes {*}$arm_nodes
        dict set ends $arm [lindex $arm_nodes end 0]
    }
    set upper_y [expr {($channel_top + [$core yMax]) / 2}]
    set lower_y [expr {([$core yMin] + $channel_bottom) / 2}]
    set row_west_x [expr {($left + $column_right) / 2}]
    set row_east_x [expr {($column_left + $right) / 2}]
    foreach {arm input from_x from_y to_x to_y} [list \
            west_up [dict get $ends west] $west_x $bar_y $west_x $upper_y \
            west_down [dict get $ends west] $west_x $bar_y $west_x $lower_y \
            east_up [dict get $ends east] $east_x $bar_y $east_x $upper_y \
            east_down [dict get $ends east] $east_x $bar_y $east_x $lower_y \
            north_row_west $root_net $spine_x $port_y $row_west_x $port_y \
            north_row_east $root_net $spine_x $port_y $row_east_x $port_y \
            south_row_west [dict get $ends south] $spine_x $south_y $row_west_x $south_y \
            south_row_east [dict get $ends south] $spine_x $south_y $row_east_x $south_y] {
        lappend nodes {*}[place_trunk_arm $master clkbuf_${port}_trunk_$arm $input $from_x $from_y $to_x $to_y $pitch]
    }
    puts "cts: [llength $nodes] trunk buffers on $port"

    # Root each region at its centroid on the nearest trunk buffer
    set roots [dict create]
    foreach region [lsort [dict keys $regions]] {
        set iterms [dict get $regions $region]
        lassign [centroid $iterms] x y
        set best ""
        foreach node $nodes {
            lassign $node node_net node_x node_y
            set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set tap $node_net
            }
        }
        set net [place_clock_buffer $master clkbuf_${port}_region_$region $tap $x $y]
        set names {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set roots $region [list $net $names]
        puts [format "cts: %d registers of %s in region %s at (%.1f, %.1f) um, tapped from %s %.1f um away" \
            [llength $names] $port $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$tap getName] \
            [ord::dbu_to_microns $best]]
    }
    return $roots
}

# Remove the clock buffers that drive nothing
# Moving registers to early branches can leave a leaf buffer without loads, and
# such a buffer still loads its net and has no parasitics of its own (r11: two).
proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                continue
            }
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            set input_net [[$inst findITerm A] getNet]
            if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} {
                continue
            }
            puts "cts: [$inst getName] drives nothing and is removed"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# Delay the regions' drivers until every region's mean arrival meets a target
# The target, unless given, is the latest region's mean in the first round and stays
# there, since a buffer's delay varies with where it lands. A region takes its lag in whole
# steps, rounded down (rounding 0.0) or to the nearest (0.5). Gives the buffers added and the target. Each round estimates once, then puts in
# front of each early region as many buffers as its lag holds at the given delay a buffer.
proc balance_regions {regions region_pins corner master_name step_ps prefix rounding {target ""}} {
    set steps 0
    set nets [dict create]
    dict for {region entry} $regions {
        dict set nets $region [lindex $entry 0]
    }
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set means [dict create]
        dict for {region pins} $region_pins {
            set values {}
            foreach pin $pins {
                lappend values [sta::time_sta_ui [clock_arrival $pin $corner]]
            }
            dict set means $region [lindex [spread $values] 2]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set added 0
        dict for {region mean} $means {
            set count [expr {max(0, int(($target - $mean) / $step_ps + $rounding))}]
            puts [format "cts: region %s at %.1f ps against %.1f ps, %d buffers" $region $mean $target $count]
            for {set index 0} {$index < $count} {incr index} {
                dict set nets $region [pad_net [dict get $nets $region] $master_name ${prefix}_${region}_${round}_$index]
                incr added
            }
        }
        incr steps $added
        if {$added == 0} {
            break
        }
    }
    return [list $steps $target]
}
