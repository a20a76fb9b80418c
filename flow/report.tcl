# Slow-corner timing of the placed design under one mode's constraints
source flow/setup.tcl
set mode [setting MODE func]
open_stage $build_dir/3_place.odb
read_sdc constraints/$mode.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
estimate_parasitics -placement

set report [open $build_dir/timing_$mode.txt w]
puts $report "# $mode mode, slow corner, placement parasitics, ideal clocks"

proc captured {text} {
    sta::redirect_string_begin
    uplevel 1 $text
    return [sta::redirect_string_end]
}

# One line per path: slack, logic depth after the launching flop, cell and wire shares and the
# largest step, read from the full report of that path. A line with a fanout is a driver and gives
# a cell delay, a line without one is a load pin and gives the wire delay into it.
proc summary {path_text} {
    set cells 0.0
    set wires 0.0
    set depth 0
    set largest {0 ""}
    regexp -line {^Startpoint: (\S+)} $path_text -> start
    regexp -line {^Endpoint: (\S+)} $path_text -> end
    regexp -line {^\s*(-?[0-9.]+)\s+slack} $path_text -> slack
    set started 0
    foreach line [split $path_text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {![regexp {^\s*(\d+\s+)?(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> fanout delay pin cell]} {
            continue
        }
        if {!$started} {
            set started [expr {[string first $start $pin] == 0}]
            continue
        }
        if {$fanout ne ""} {
            set cells [expr {$cells + $delay}]
            if {[string first $start $pin] != 0} {
                incr depth
            }
            set kind cell
        } else {
            set wires [expr {$wires + $delay}]
            set kind wire
        }
        if {$delay > [lindex $largest 0]} {
            set largest [list $delay "$kind at $pin ($cell)"]
        }
    }
    return [format "%8s  depth %2d  cells %6.1f  wires %6.1f  largest %6.1f %s\n          from %s\n          to   %s" \
        $slack $depth $cells $wires [lindex $largest 0] [lindex $largest 1] $start $end]
}

# Per clock
# Paths are ranked by slack over all path groups, so the crossings bounded by set_max_delay compete
# with the paths inside the clock.
sta::set_report_path_format full
sta::set_report_path_fields 1 0 0 0 0 1 0 0
sta::set_report_path_digits 1
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    # A path end lives only until the next search, so each one is reported at once.
    set worst [find_timing_paths -to [get_clocks $clock] -path_delay max -corner slow \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set worst_slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    set paths($clock) {}
    foreach path_end [lrange $worst 0 9] {
        lappend paths($clock) [captured {sta::report_path_ends [list $path_end]}]
    }

    set violators [find_timing_paths -to [get_clocks $clock] -path_delay max -corner slow \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $violators {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    puts $report [format "clock %-10s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" \
        $clock $worst_slack $total [llength $violators]]
}

foreach clock $clocks {
    puts $report "\n## Ten worst paths to $clock"
    foreach text $paths($clock) {
        puts $report [summary $text]
    }
    puts $report "\n[join $paths($clock) \n]"
}

puts $report "\n## Constraint checks"
puts $report [captured {check_setup -verbose}]
close $report
puts "Wrote $build_dir/timing_$mode.txt"
