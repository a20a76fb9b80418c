# Timing scenes: each mode's own constraints at the slow and fast corners

set modes {func shift capture}
set scene_corners [list slow $slow_corner fast $fast_corner]

proc scene_names {} {
    set names {}
    foreach mode $::modes {
        foreach corner [dict keys $::scene_corners] {
            lappend names ${mode}_$corner
        }
    }
    return $names
}

# Libraries
# Each file is read once. The macros have one view, which both corners share.
proc read_scene_libraries {} {
    source $::platform_dir/liberty_suppressions.tcl
    dict for {corner library_corner} $::scene_corners {
        set ::scene_libraries($corner) {}
        foreach file [cell_libs $library_corner] {
            set file [timer_liberty $file]
            read_liberty $file
            lappend ::scene_libraries($corner) $file
        }
    }
    foreach file $::macro_libs {
        read_liberty $file
        dict for {corner library_corner} $::scene_corners {
            lappend ::scene_libraries($corner) $file
        }
    }
}

# Modes and scenes
# A scene needs its mode to exist, and sta::set_mode_cmd creates one. Switching back to a mode
# that exists has no effect in this OpenSTA (set_mode and read_sdc -mode stay in the last mode
# made), so every mode is entered through one of its scenes with sta::set_cmd_scene.
proc define_mode_scenes {} {
    foreach mode $::modes {
        sta::set_mode_cmd $mode
    }
    foreach mode $::modes {
        foreach corner [dict keys $::scene_corners] {
            define_scene ${mode}_$corner -mode $mode -liberty $::scene_libraries($corner)
        }
    }
}

proc enter_mode {mode} {
    sta::set_cmd_scene [sta::find_scene ${mode}_[lindex [dict keys $::scene_corners] 0]]
}

proc open_stage_scenes {database} {
    set_thread_count $::thread_count
    read_scene_libraries
    read_db $database
    define_mode_scenes
    # Wire RC is kept for each scene, so it is set once the scenes exist. Set before them, it
    # covered the default scene only, and estimate_parasitics stopped on an assertion.
    source $::platform_dir/setRC.tcl
    # The platform's clock wire estimate is far above the upper layers that clock nets use.
    set_wire_rc -clock -layer M5
}

# Mode constraints
# Each mode reads its own SDC, from the repository root, once. The port budgets in it ask the
# sign-off helper for the mean clock arrival, and the helper reads the arrival tags of every
# scene. A tag of another mode names a clock that this mode may lack, and the helper then stops
# (invalid command name "NULL"), or it mixes that mode's arrivals into this one's mean. While a
# mode's SDC is read, the helper's tag reader therefore skips tags of other modes' scenes, so the
# budgets come out as in sign-off's session of that mode.
proc read_mode_constraints {} {
    foreach mode $::modes {
        enter_mode $mode
        set ::mode_scenes [lmap corner [dict keys $::scene_corners] { string cat ${mode}_$corner }]
        # The helper refuses a second input delay with a reference pin on a port, because OpenSTA
        # can't replace one. Another mode's delay is no replacement, so its record is cleared.
        if {[namespace exists ::clock_arrival]} {
            set ::clock_arrival::referenced {}
        }
        trace add execution source leave own_mode_arrivals
        try {
            source constraints/$mode.sdc
            puts "constraints: $mode read at [clock format [clock seconds] -format %T]"
        } finally {
            trace remove execution source leave own_mode_arrivals
        }
    }

    # As in sign-off
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

proc own_mode_arrivals {command code result operation} {
    if {[info procs ::clock_arrival::edges] eq ""} {
        return
    }
    set body [info body ::clock_arrival::edges]
    if {[string first mode_scenes $body] >= 0} {
        return
    }
    set at [string first "-> corner clock mark" $body]
    if {$at < 0} {
        error "the clock arrival helper no longer reads a scene from each path tag"
    }
    set at [string first "\n" $body $at]
    set check "\n        if {\$corner ni \$::mode_scenes} continue"
    proc ::clock_arrival::edges {vertex edge side} [string replace $body $at $at "$check\n"]
}

# Parasitics
# The three scenes of a corner read the same SPEF, each for itself.
proc read_scene_parasitics {slow_spef fast_spef} {
    foreach scene [scene_names] {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene [expr {$corner eq "slow" ? $slow_spef : $fast_spef}]
    }
}

# Summary
proc scene_summary {label} {
    foreach scene [scene_names] {
        set handle [sta::find_scene $scene]
        puts [format "%-14s %-13s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $label $scene \
            [expr {[sta::worst_slack_scene $handle max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}] \
            [expr {[sta::worst_slack_scene $handle min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]]
    }
}
