# Worst setup and hold of one mode at both corners, as sign-off times it
# One session per mode: the port budgets' mean-arrival helper reads the arrivals of every scene
# in a session, so two modes loaded together would mix their clocks.
source flow/setup.tcl

set mode [setting MODE func]
set database [setting MODE_TIMING_DB $build_dir/6_final.odb]
set slow_spef [setting MODE_TIMING_SPEF_SLOW ""]
set fast_spef [setting MODE_TIMING_SPEF_FAST $slow_spef]
set table [setting MODE_TIMING_TABLE $build_dir/mode_timing_$mode.txt]
if {$mode ni {func shift capture}} {
    error "MODE must be func, shift or capture, not $mode"
}
if {$slow_spef eq "" || ![file exists $slow_spef] || ![file exists $fast_spef]} {
    error "mode timing needs extracted parasitics: MODE_TIMING_SPEF_SLOW '$slow_spef'"
}

open_stage $database
set ::clock_tree_built 1
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
read_sdc constraints/$mode.sdc

# Analysis settings of sign-off
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set handle [open $table.part w]
puts $handle "# $database, SPEF $slow_spef (slow) and $fast_spef (fast)"
puts $handle [format "%-8s %-6s %10s %12s %6s %10s %12s %6s" mode corner "setup ps" "TNS ps" ends "hold ps" "TNS ps" ends]
foreach corner {slow fast} library_corner [list $slow_corner $fast_corner] {
    set scene [sta::find_scene $corner]
    set row [list $mode $library_corner]
    foreach side {max min} {
        set failing [llength [sta::find_timing_paths -path_delay $side -scenes [list $corner] \
            -group_path_count 100000 -slack_max 0]]
        lappend row [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}] $failing
    }
    puts $handle [format "%-8s %-6s %10.1f %12.1f %6d %10.1f %12.1f %6d" {*}$row]
}
close $handle
file rename -force $table.part $table
puts [exec cat $table]

foreach side {max min} {
    report_checks -path_delay $side -format end -group_path_count 3
    report_checks -path_delay $side
}
