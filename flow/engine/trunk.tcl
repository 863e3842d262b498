# Partition trunk on the routed wires for lrc_engine
# Sourced after session.tcl by the repair stage and by the trunk probe.

# Give min, max and mean clock arrival over pins in one corner, in ps
proc routed_spread {pins corner} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            error "repair: no propagated arrival at [get_full_name $pin] in $corner"
        }
        lappend values [sta::time_sta_ui $arrival]
    }
    return [spread $values]
}

# Give the partitions' clock pins, as database pins and as timing pins
proc partition_clock_pins {} {
    set iterms {}
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "lrc_slice"} {
            lappend iterms [$inst findITerm clk_core]
            lappend pins [get_pins [$inst getName]/clk_core]
        }
    }
    if {[llength $iterms] != 4} {
        error "repair: [llength $iterms] partition clock pins found, 4 expected"
    }
    return [list $iterms $pins]
}

# Put a buffer beside each partition clock pin and size it against a target
# Each buffer stands on its trunk net's driver. The size whose late pin arrives nearest
# the target without passing it is kept, with the new nets on the estimate that the
# estimate command gives. When every size passes the target, a buffer would carry the pins
# over the trunk budget, so the buffers come out and each pin goes back on its trunk net
# as routed; the partitions' sinks then stay early against the top's, and the skew that
# this leaves is the clock report's to list. Gives the kept master and the late pin's
# arrival, or an empty list when the buffers came out.
proc balance_partition_trunk {report iterms pins target estimate} {
    set block [ord::get_db_block]
    set buffers {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        set name clkbuf_trunk_balance_[[$iterm getInst] getName]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        set padded [odb::dbNet_create $block ${name}_net]
        $padded setSigType CLOCK
        $iterm disconnect
        $iterm connect $padded
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $padded
        $buffer setLocation {*}[[net_driver $net] getLocation]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    puts "repair: [assign_upper_ndr clock_spacing] clock nets above the leaves at double spacing"
    {*}$estimate

    set best {}
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
        foreach buffer $buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        set arrival [lindex [routed_spread $pins SS] 1]
        puts $report [format "trunk with %s: %.1f ps" $master $arrival]
        if {$arrival <= $target && ($best eq "" || $arrival > [lindex $best 1])} {
            set best [list $master $arrival]
        }
    }
    if {$best ne ""} {
        foreach buffer $buffers {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        }
        puts $report [format "trunk balanced with %s beside each partition pin: %.1f ps at SS" {*}$best]
        return $best
    }

    foreach buffer $buffers {
        set trunk_net [[$buffer findITerm A] getNet]
        set padded [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        foreach iterm [$padded getITerms] {
            $iterm disconnect
            $iterm connect $trunk_net
        }
        odb::dbNet_destroy $padded
    }
    {*}$estimate
    lassign [routed_spread $pins SS] pin_min pin_max
    puts $report [format "no trunk buffer keeps the partition pins under the target of %.1f ps; buffers taken out, pins back at %.1f to %.1f ps at SS" \
        $target $pin_min $pin_max]
    puts [format "repair: no trunk buffer keeps the partition pins under %.1f ps, trunk left as routed" $target]
    return {}
}
