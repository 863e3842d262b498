# Kit and partition views for lrc_engine sessions

# Read the technology, the three Vt cell sets, the RAMs and the partition abstract
proc read_engine_lefs {} {
    set platform $::env(ENGINE_PLATFORM)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $::env(ENGINE_BUILD)/views/lrc_slice.lef
}

# Read one corner's cells in all three Vt flavours
# The kit's timing groups on output pins draw one warning a cell, which says nothing here.
proc read_cell_liberty {corner} {
    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $::env(ENGINE_LIBS)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib]
        }
    }
}

# Read one corner's cells, RAM views and the partition's timing view
proc read_engine_liberty {corner} {
    read_cell_liberty $corner
    set libs $::env(ENGINE_LIBS)
    read_liberty $libs/fakeram_256x128.lib
    read_liberty $libs/fakeram_256x64.lib
    set view $::env(ENGINE_BUILD)/views/lrc_slice_$corner.lib
    if {[file exists $view]} {
        read_liberty $view
    } else {
        puts "engine: no timing view $view, partition paths are untimed"
    }
}

# Snap a length in microns to a grid, rounding, or with floor or ceil
# The small offset keeps a length that is already on the grid from moving a step.
proc snap {value grid {mode round}} {
    set steps [expr {$value / $grid}]
    switch $mode {
        floor {
            set steps [expr {floor($steps + 1e-6)}]
        }
        ceil {
            set steps [expr {ceil($steps - 1e-6)}]
        }
        default {
            set steps [expr {round($steps)}]
        }
    }
    return [format %.3f [expr {$steps * $grid}]]
}

# Read several corners' cells, RAM views and partition views, each under its corner
proc read_engine_corners {corners} {
    suppress_message STA 1212
    define_corners {*}$corners
    set libs $::env(ENGINE_LIBS)
    foreach corner $corners {
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                read_liberty -corner $corner [glob $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib]
            }
        }
        read_liberty -corner $corner $libs/fakeram_256x128.lib
        read_liberty -corner $corner $libs/fakeram_256x64.lib
        set view $::env(ENGINE_BUILD)/views/lrc_slice_$corner.lib
        if {![file exists $view]} {
            error "engine: no timing view $view"
        }
        read_liberty -corner $corner $view
    }
}
