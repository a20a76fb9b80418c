# Workload power of a flow database at TT, by group and by instance
source flow/setup.tcl
package require json
set design [json::json2dict [read [open [setting DESIGN_JSON design.json]]]]
set report_dir [setting POWER_REPORT $build_dir]
file mkdir $report_dir

# Libraries
# The flow's sequential copies keep the clock gates' rising arc, so the clock slew reaches the flops
# behind them as it does in timing.
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach file [concat [lmap file [cell_libs TT] { timer_liberty $file }] $macro_libs] {
    read_liberty $file
}
read_db $::env(POWER_DATABASE)

# Constraints
# The clock tree builder names its nets clknet_*. Without them the clocks stay ideal.
set tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
}
foreach sdc [dict get $design flow sdc] {
    read_sdc $sdc
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    # Before the tree the clock nets are unbuffered, with slews of several nanoseconds, and
    # OpenSTA limits a pin's activity to what its slew allows. Every pin on a clock net is given
    # the mean slew of the release 1.2 tree's sinks at TT instead, as the clock pins will see
    # behind a tree. This must come before any activity is read.
    set tree_sink_slew 14.2
    set clock_nets [get_nets -of_objects [get_pins -hierarchical -filter "is_clock==1" *]]
    set_assigned_transition $tree_sink_slew [get_pins -of_objects $clock_nets]
    set clocks "ideal, clock net pins at $tree_sink_slew ps"
}

# Parasitics
set spef [setting POWER_SPEF ""]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Activity
read_saif -scope [dict get $design top] $::env(POWER_ACTIVITY)
report_activity_annotation > $report_dir/annotation.txt
report_activity_annotation -report_unannotated > $report_dir/unannotated.txt

# Reports
report_power -digits 6 > $report_dir/power.txt
report_power -format json -digits 6 > $report_dir/power.json
report_power -instances [get_cells *] -digits 6 > $report_dir/instances.txt
set masters [open $report_dir/masters.tsv w]
foreach cell [get_cells *] {
    puts $masters "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $masters

set settings [open $report_dir/settings.txt w]
puts $settings "database $::env(POWER_DATABASE)"
puts $settings "parasitics $parasitics"
puts $settings "clocks $clocks"
puts $settings "constraints [dict get $design flow sdc]"
close $settings
