# Flat timing across the hierarchy

# Stop with a FAIL line
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc require_file {kind path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$kind $path is missing or empty"
    }
}

# Read a file and stop on any warning it draws
# OpenSTA only warns on a name it can't find, so a parasitics or netlist mismatch
# would otherwise leave wires or pins out of the timing without an error.
proc read_quietly {kind command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set log [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
    if {$failed || [llength $warnings]} {
        foreach line [lrange $warnings 0 9] {
            puts $line
        }
        if {$failed} {
            puts $message
        }
        fail "$kind: [llength $warnings] warnings or errors"
    }
}

# Name the kit's libraries
# The kit's list loops over the corners, so it is read before the session's own corner is set.
foreach name {FLOW_HOME KIT_COPY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
source flow/common/kit.tcl

# Read the session's settings
foreach name {FLAT_TOP FLAT_NETLISTS FLAT_SPEF FLAT_MODE FLAT_SDC FLAT_CORNER FLAT_MACROS FLAT_CHECK FLAT_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set session "$top $mode $corner"
file mkdir [file dirname $::env(FLAT_RESULT)]
set result [open $::env(FLAT_RESULT).partial w]
puts $result "session $session $check"
puts "flat_sta: $session, $check"

# Check every input before reading
if {![info exists cell_libs($corner)]} {
    fail "no cell libraries for corner $corner"
}
foreach lib $cell_libs($corner) {
    require_file "$corner library" $lib
}
set macro_libs {}
foreach macro $::env(FLAT_MACROS) {
    lappend macro_libs [macro_lib $macro]
    require_file "$macro library" [macro_lib $macro]
}
foreach netlist $::env(FLAT_NETLISTS) {
    require_file netlist $netlist
}
set spef $::env(FLAT_SPEF)
if {$spef ne "none"} {
    require_file parasitics $spef
}
if {$block ne ""} {
    require_file "$block parasitics" $::env(FLAT_BLOCK_SPEF)
    require_file "$block constraints" $::env(FLAT_BLOCK_SDC)
}
require_file constraints $::env(FLAT_SDC)

# Read the corner's cells and the macros' typical views
# The kit's timing groups on output pins draw one warning a cell, which says nothing here.
suppress_msg 1212
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_quietly "library [file tail $lib]" [list read_liberty $lib]
}
puts $result "libraries $corner [llength $cell_libs($corner)] [llength $macro_libs]"
puts "flat_sta: read [llength $cell_libs($corner)] $corner cell libraries and [llength $macro_libs] macro views"

# Read and link the netlists
# Taps have no Liberty view and become empty black boxes, which are counted below.
suppress_msg 198
suppress_msg 199
foreach netlist $::env(FLAT_NETLISTS) {
    read_quietly "netlist $netlist" [list read_verilog $netlist]
    puts $result "netlist $netlist"
}
read_quietly "link $top" [list link_design $top]

# Count cells without a timing view
# An unknown cell with connected pins would drop its arcs from the timing.
set leaves 0
set physical 0
set unknown {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    incr leaves
    if {[$instance liberty_cell] ne "NULL"} {
        continue
    }
    set pins [$instance pin_iterator]
    if {[$pins has_next]} {
        dict lappend unknown [get_property $instance ref_name] [get_full_name $instance]
    } else {
        incr physical
    }
    $pins finish
}
dict for {cell instances} $unknown {
    puts "flat_sta: no timing view for $cell ([llength $instances] instances, [lindex $instances 0] first)"
}
if {[dict size $unknown]} {
    fail "[dict size $unknown] cells with connected pins have no timing view"
}
set blocks {}
if {$block ne ""} {
    set blocks [lmap instance [get_cells -hierarchical -filter "ref_name == $block" *] {get_full_name $instance}]
    if {[llength $blocks] != $::env(FLAT_BLOCK_COUNT)} {
        fail "[llength $blocks] instances of $block, not $::env(FLAT_BLOCK_COUNT)"
    }
}
puts $result "instances $leaves $physical [llength $blocks]"
puts "flat_sta: linked $top, $leaves leaf cells ($physical physical only), [llength $blocks] partition instances"

# Read each level's parasitics
if {$spef eq "none"} {
    puts $result "parasitics none"
    puts "flat_sta: the top's wires are not extracted in this session"
} else {
    read_quietly "parasitics $spef" [list read_spef $spef]
    puts $result "parasitics $spef $top"
}
foreach instance $blocks {
    read_quietly "parasitics of $instance" [list read_spef -path $instance $::env(FLAT_BLOCK_SPEF)]
    puts $result "parasitics $::env(FLAT_BLOCK_SPEF) $instance"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Parse the annotation report
# Each unannotated driver is listed under its count, and each partly annotated one is
# followed by the loads that its parasitics miss.
set section ""
set counts {}
set drivers {}
set missed {}
foreach line [split [string trimright $annotation "\n"] "\n"] {
    if {$section eq "" && [regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section none
        dict set counts none $count
    } elseif {$section eq "none" && [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set counts partial $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend drivers [list $name $section]
    } elseif {[lindex $drivers end 1] eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
        dict lappend missed [lindex $drivers end 0] $name
    } else {
        fail "unparsed line in the parasitic annotation report: '$line'"
    }
}
if {$section ne "partial"} {
    fail "the parasitic annotation report has no [expr {$section eq "" ? "unannotated" : "partially unannotated"}] count"
}
set unannotated [dict get $counts none]
set partial [dict get $counts partial]
foreach kind {none partial} {
    set listed [llength [lsearch -all -index 1 $drivers $kind]]
    if {$listed != [dict get $counts $kind]} {
        fail "the parasitic annotation report counts [dict get $counts $kind] $kind drivers and lists $listed"
    }
}
puts $result "annotation $unannotated $partial"
puts "flat_sta: $unannotated drivers without parasitics, $partial partly without"

# Classify each driver by its loads
# A driver whose net has no load has nothing to extract, such as an unread input port,
# an unused macro output or an idle buffer, and is listed by name. A driver with a load
# and no parasitics, or only part of them, fails in the summary.
if {$spef ne "none"} {
    set loadless 0
    set loaded 0
    foreach entry $drivers {
        lassign $entry name kind
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "driver $name of the parasitic annotation report is not in the netlist"
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} {
                incr loads
            }
        }
        $connected finish
        if {$loads} {
            incr loaded
            puts $result "unextracted $name $kind $loads"
            if {[dict exists $missed $name]} {
                puts "flat_sta: $name drives $loads loads, with no parasitics to [join [dict get $missed $name] {, }]"
            } else {
                puts "flat_sta: $name drives $loads loads without parasitics"
            }
        } else {
            incr loadless
            if {[$pin is_top_level_port]} {
                set cell port
            } else {
                set cell [get_property [$pin instance] ref_name]
            }
            puts $result "loadless $name $cell"
        }
    }
    puts $result "classified $loadless $loaded"
    puts "flat_sta: $loadless of them drive no load, $loaded drive loads"
}

# Read the mode's constraints with the tree built
# Each clock-path slew limit that the constraints set is kept for the clock report.
set ::clock_tree_built 1
set ::clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_kept
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        lappend ::clock_slew_limits [list [sta::get_name $clock] $transition $slew]
    }
    ::sta::set_slew_limit_clk_kept $clock $transition $path_type $min_max $slew
}
read_quietly "constraints $::env(FLAT_SDC)" [list read_sdc $::env(FLAT_SDC)]
puts $result "constraints $::env(FLAT_SDC)"
puts "flat_sta: read $::env(FLAT_SDC)"

# Release clock gates that case analysis holds open
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1 (scan_en in
# shift mode), which would leave its registers without a clock. The gate is then
# transparent, so the held pin is made a don't-care and the clock passes as it does
# in the sign-off.
set released 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach name {SE ENA} {
        set pin [get_pins -quiet [get_full_name $gate]/$name]
        if {[llength $pin] && [sta::pin_sim_logic_value $pin] eq "1"} {
            set_logic_dc $pin
            incr released
        }
    }
}
puts $result "released $released"
puts "flat_sta: $released clock gate enables held at 1 made don't-care"

# Carry over the partition's derates of its typical-only macros
# The top's constraints can't name cells that only the partition holds, so the
# partition's own derate lines for them are applied to every copy.
if {$block ne ""} {
    set derates 0
    set channel [open $::env(FLAT_BLOCK_SDC)]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
            read_quietly "derate from $::env(FLAT_BLOCK_SDC)" $line
            incr derates
        }
    }
    if {!$derates} {
        fail "$::env(FLAT_BLOCK_SDC) sets no derate on a library cell"
    }
    puts $result "derates $derates $::env(FLAT_BLOCK_SDC)"
}

# List the clocks
foreach clock [sta::all_clocks] {
    puts $result [format "clock %s %.1f" [sta::get_name $clock] [expr {[$clock period] * 1e12}]]
}

if {$check eq "clocks"} {
    source scripts/clock_report.tcl
} else {
    # Find the worst slack on each side
    foreach {side name} {max setup min hold} {
        set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
        set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
        set violations [sta::endpoint_violation_count $side]
        puts $result [format "%s %.1f %.1f %d" $name $worst $total $violations]
        puts [format "flat_sta: %s WNS %.1f ps, TNS %.1f ps, %d endpoints violating" $name $worst $total $violations]
    }

    # Find the worst slack between each pair of clocks
    # Control-to-core transfers start with the core clock's later insertion as hold skew.
    foreach launch [sta::all_clocks] {
        foreach capture [sta::all_clocks] {
            if {$launch eq $capture} {
                continue
            }
            foreach {side name} {max setup min hold} {
                set ends [sta::find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    continue
                }
                set slack [expr {[[lindex $ends 0] slack] * 1e12}]
                set from [sta::get_name $launch]
                set to [sta::get_name $capture]
                puts $result [format "crossing %s %s %s %.1f" $from $to $name $slack]
                puts [format "flat_sta: %s from %s to %s, worst slack %.1f ps" $name $from $to $slack]
            }
        }
    }

    # Count register clock pins that miss either edge of a propagated clock
    set unclocked 0
    foreach pin [sta::all_registers -clock_pins] {
        set edges {}
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition max]
                while {[$paths has_next]} {
                    if {[regexp {^\S+ \S+ \S+ \S+ ([v^]) \(clock prop\)} [[$paths next] tag] -> mark]} {
                        dict set edges $mark 1
                    }
                }
                $paths finish
            }
        }
        if {[dict size $edges] < 2} {
            incr unclocked
            if {$unclocked <= 10} {
                puts "flat_sta: no clock at [get_full_name $pin]"
            }
        }
    }
    puts $result "unclocked $unclocked"
    puts "flat_sta: $unclocked register clock pins without a clock"

    # Write the worst paths
    set paths [file rootname $::env(FLAT_RESULT)].rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths
    puts "flat_sta: worst paths in $paths"
}

# Close the result
puts $result "end"
close $result
file rename -force $::env(FLAT_RESULT).partial $::env(FLAT_RESULT)
puts "flat_sta: wrote $::env(FLAT_RESULT)"
