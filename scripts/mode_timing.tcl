# Worst setup and hold slack and TNS of every mode at both corners
# Usage: openroad -exit scripts/mode_timing.tcl with MODE_TIMING_DB and, for extracted wires,
# MODE_TIMING_SPEF_SLOW and MODE_TIMING_SPEF_FAST (or MODE_TIMING_EXTRACT=1) in the environment.
source flow/setup.tcl
source flow/scenes.tcl

set database [setting MODE_TIMING_DB $build_dir/6_final.odb]
set slow_spef [setting MODE_TIMING_SPEF_SLOW ""]
set fast_spef [setting MODE_TIMING_SPEF_FAST $slow_spef]
set table [setting MODE_TIMING_TABLE $build_dir/mode_timing.txt]
set started [clock seconds]

open_stage_scenes $database
set ::clock_tree_built 1

# Parasitics ahead of the constraints, whose port budgets read the clock arrivals
if {$slow_spef ne ""} {
    read_scene_parasitics $slow_spef $fast_spef
    set parasitics "SPEF $slow_spef, $fast_spef"
} elseif {[setting MODE_TIMING_EXTRACT 0]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set extracted $build_dir/mode_timing.spef
    write_spef $extracted
    read_scene_parasitics $extracted $extracted
    set parasitics "extracted by the flow ($extracted)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

read_mode_constraints

set handle [open $table.part w]
puts $handle "# $database, $parasitics"
puts $handle [format "%-8s %-6s %10s %12s %6s %10s %12s %6s" mode corner "setup ps" "TNS ps" ends "hold ps" "TNS ps" ends]
foreach scene [scene_names] {
    lassign [split $scene _] mode corner
    set row [list $mode [dict get $scene_corners $corner]]
    foreach side {max min} {
        set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
        set failing [llength [sta::find_timing_paths -path_delay $side -scenes [list $scene] \
            -group_path_count 100000 -slack_max 0]]
        lappend row [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing
    }
    puts $handle [format "%-8s %-6s %10.1f %12.1f %6d %10.1f %12.1f %6d" {*}$row]
}
close $handle
file rename -force $table.part $table
puts [exec cat $table]

foreach mode $modes {
    foreach side {max min} {
        report_checks -path_delay $side -scenes [list ${mode}_slow ${mode}_fast] -format end -group_path_count 3
    }
}
puts "mode timing: [expr {[clock seconds] - $started}] s"
