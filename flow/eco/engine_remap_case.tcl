# lrc_engine start with withdrawn cells of every kind

set_thread_count $::env(ENGINE_THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Cells that stand in for each withdrawn function
# Each function is built from a kept cell of the frozen netlist by wiring the extra
# pins to nets of that cell, so the start computes what the frozen netlist computes.
# Each pin list maps a pin of the withdrawn cell to the kept cell's pin whose net it takes.
set stand_ins {
    AOI222xp33 {AOI21x1 {A1 A1 A2 A2 B1 B B2 B C1 B C2 B}}
    AOI311xp33 {AOI21x1 {A1 A1 A2 A2 A3 A2 B B C B}}
    AOI32xp33 {AOI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B}}
    AOI321xp33 {AOI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B C B}}
    AOI322xp5 {AOI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B C1 B C2 B}}
    AOI33xp33 {AOI22x1 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2 B3 B2}}
    AOI331xp33 {AOI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B B3 B C1 B}}
    AOI332xp33 {AOI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B B3 B C1 B C2 B}}
    AOI333xp33 {AOI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B B3 B C1 B C2 B C3 B}}
    OAI211xp5 {OAI21x1 {A1 A1 A2 A2 B B C B}}
    OAI221xp5 {OAI21x1 {A1 A1 A2 A2 B1 B B2 B C B}}
    OAI222xp33 {OAI21x1 {A1 A1 A2 A2 B1 B B2 B C1 B C2 B}}
    OAI311xp33 {OAI21x1 {A1 A1 A2 A2 A3 A2 B1 B C1 B}}
    OAI32xp33 {OAI22x1 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2}}
    OAI321xp33 {OAI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B C B}}
    OAI322xp33 {OAI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B C1 B C2 B}}
    OAI33xp33 {OAI22x1 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2 B3 B2}}
    OAI331xp33 {OAI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B B3 B C1 B}}
    OAI332xp33 {OAI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B B3 B C1 B C2 B}}
    OAI333xp33 {OAI21x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B B3 B C1 B C2 B C3 B}}
    AOI211xp5 {AOI211x1 {A1 A1 A2 A2 B B C C}}
    AOI21xp33 {AOI21x1 {A1 A1 A2 A2 B B}}
    AOI221xp5 {AOI221x1 {A1 A1 A2 A2 B1 B1 B2 B2 C C}}
    AOI22xp33 {AOI22x1 {A1 A1 A2 A2 B1 B1 B2 B2}}
    OAI21xp33 {OAI21x1 {A1 A1 A2 A2 B B}}
    OAI22xp33 {OAI22x1 {A1 A1 A2 A2 B1 B1 B2 B2}}
}

# Sort the kept cells of the frozen netlist by master, in name order
set candidates [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    dict lappend candidates [[$inst getMaster] getName] $inst
}

# Replace one kept cell of each Vt in use by each withdrawn cell
set channel [open $stage_dir/case.txt w]
set count 0
foreach vt {R SL} {
    dict for {withdrawn recipe} $stand_ins {
        lassign $recipe kept pins
        set kept_name ${kept}_ASAP7_75t_$vt
        if {![dict exists $candidates $kept_name] || ![llength [dict get $candidates $kept_name]]} {
            puts "case: no $kept_name left for $withdrawn in Vt $vt"
            continue
        }
        set inst [lindex [dict get $candidates $kept_name] 0]
        dict set candidates $kept_name [lrange [dict get $candidates $kept_name] 1 end]
        set master [$db findMaster ${withdrawn}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "the database has no master ${withdrawn}_ASAP7_75t_$vt"
        }
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $master $name]
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus PLACED
        foreach {pin source} $pins {
            [$new findITerm $pin] connect [dict get $nets $source]
        }
        [$new findITerm Y] connect [dict get $nets Y]
        puts $channel "$name $kept_name [$master getName]"
        puts "case: $name $kept_name to [$master getName]"
        incr count
    }
}
close $channel
global_connect
write_db $stage_dir/lrc_engine.odb
puts "case: $count withdrawn cells in $stage_dir/lrc_engine.odb"
