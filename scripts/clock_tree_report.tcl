# Clock insertion, skew and slew of the core and port trees in one mode; run with openroad -exit
source flow/setup.tcl

set mode [setting MODE func]
set database [setting DATABASE build/flow/6_final.odb]
set corners [setting CORNERS "slow fast typical"]
set library_corners {slow SS fast FF typical TT}
set spef_files [setting SPEF ""]
set sdc_file [setting SDC constraints/$mode.sdc]

# The specification's targets for the core and port clocks in every mode
set insertion_limit 420.0
set skew_limit 80.0

# In shift mode scan_clk reaches both controller outputs through their scan side, so its arrival
# at the sinks counts from the scan_clk pin on the north edge.
set domains {
    core {root u_core_clock_controller.u_clock_or/Y func core_clk shift scan_clk capture core_clk}
    port {root u_port_clock_controller.u_clock_or/Y func port_clk shift scan_clk capture port_clk}
}

proc fail {message} {
    puts "FAIL clock tree, $::mode mode: $message"
    exit 1
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

if {![file exists $database]} {
    fail "$database is missing"
}
if {![file exists $sdc_file]} {
    fail "$sdc_file is missing"
}

# Libraries and database
# Read as the flow reads them, with the ICG copies that keep the enabled clock arc.
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach file [cell_libs [dict get $library_corners $corner]] {
        read_liberty -corner $corner [timer_liberty $file]
    }
    foreach file $macro_libs {
        read_liberty -corner $corner $file
    }
}
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Clock-path slew limits
# The SDC is read through a wrapper that notes each set_max_transition on clocks, because the
# timer keeps those limits but gives no command to read them back.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    lassign $values limit objects
    if {"-data_path" ni $flags || "-clock_path" in $flags} {
        sta::parse_clk_cell_port_args $objects clocks cells ports
        foreach clock $clocks {
            set name [sta::get_name $clock]
            if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
                dict set ::slew_limits $name $limit
            }
        }
    }
    sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
# Either every corner reads its extracted SPEF or every corner takes placement estimates, so that
# corners are never compared on different wires.
set parasitics {}
foreach entry $spef_files {
    lassign [split $entry =] corner file
    if {$corner in $corners && [file exists $file]} {
        dict set parasitics $corner $file
    }
}
if {[dict size $parasitics] == [llength $corners]} {
    dict for {corner file} $parasitics {
        read_spef -corner $corner $file
    }
    set parasitics_note [join [lmap corner $corners { string cat "$corner " [dict get $parasitics $corner] }] ", "]
} elseif {[dict size $parasitics]} {
    fail "SPEF for [dict keys $parasitics] but not for every corner of $corners"
} else {
    estimate_parasitics -placement
    set parasitics_note "placement estimates, no SPEF given or found"
}
sta::worst_slack_cmd max

puts "Clock tree in $mode mode on $database"
puts "Parasitics: $parasitics_note"

# Clock network
# A walk from a driver follows its net to every load. Register and macro clock pins end the walk
# as sinks, and every other cell, clock gates included, passes it on through each output that
# still carries a clock in this mode. A clock gate's own clock pin is a node of the tree, not a
# sink, because no data is launched or captured there.
proc output_pins {inst} {
    set found {}
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] eq "output"} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

proc is_macro {inst} {
    set master [sta::sta_to_db_master [$inst liberty_cell]]
    return [expr {$master ne "NULL" && [$master isBlock]}]
}

proc walk {start_pins} {
    set tree {}
    set sinks {}
    set pending $start_pins
    foreach pin $start_pins {
        dict set tree $pin 1
    }
    while {[llength $pending]} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [$driver net]
        if {$net eq "NULL" && [$driver is_top_level_port]} {
            set net [[$driver term] net]
        }
        if {$net eq "NULL"} continue
        foreach load [sta::net_load_pins $net] {
            if {[dict exists $tree $load]} continue
            dict set tree $load 1
            set inst [$load instance]
            set cell [$inst liberty_cell]
            if {[is_macro $inst] || [get_property $load is_register_clock]} {
                dict set sinks $load 1
                continue
            }
            foreach output [output_pins $inst] {
                if {[sta::is_clock $output] && ![dict exists $tree $output]} {
                    dict set tree $output 1
                    lappend pending $output
                }
            }
        }
    }
    return [list [dict keys $tree] [dict keys $sinks]]
}

# Arrival of the clock's rising source edge as a rise at the pin, late, by corner
proc arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set time [ps [$path arrival]]
            if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
                dict set found $clock $corner $time
            }
        }
        $paths finish
    }
    return $found
}

set failures {}
set results {}
puts [format "\n%-6s %-9s %-8s %6s %9s %9s %8s  %s" domain clock corner sinks "min ps" "max ps" "skew ps" result]
foreach {domain settings} $domains {
    set clock [dict get $settings $mode]
    if {[sta::find_clock $clock] eq "NULL"} {
        fail "$sdc_file defines no clock $clock"
    }
    set root [sta::find_pin [dict get $settings root]]
    if {$root eq "NULL"} {
        fail "no pin [dict get $settings root] in the database"
    }
    lassign [walk [list $root]] tree sinks
    if {![llength $sinks]} {
        fail "$domain domain: no sink behind [dict get $settings root]"
    }
    foreach corner $corners {
        set times {}
        set missing 0
        foreach sink $sinks {
            set found [arrivals $sink]
            if {![dict exists $found $clock $corner]} {
                incr missing
                continue
            }
            lappend times [list [dict get $found $clock $corner] [get_full_name $sink]]
        }
        if {$missing} {
            lappend failures "$domain $clock $corner: $missing of [llength $sinks] sinks have no arrival of $clock"
        }
        if {![llength $times]} continue
        set times [lsort -real -index 0 $times]
        set earliest [lindex $times 0 0]
        set latest [lindex $times end 0]
        set skew [expr {$latest - $earliest}]
        set verdict PASS
        if {$latest > $insertion_limit} {
            set verdict FAIL
            lappend failures [format "%s %s %s: insertion %.1f ps over %.0f" $domain $clock $corner $latest $insertion_limit]
        }
        if {$skew > $skew_limit} {
            set verdict FAIL
            lappend failures [format "%s %s %s: skew %.1f ps over %.0f" $domain $clock $corner $skew $skew_limit]
        }
        puts [format "%-6s %-9s %-8s %6d %9.1f %9.1f %8.1f  %s" $domain $clock $corner [llength $times] $earliest $latest \
            $skew $verdict]
        dict set results $domain $corner [list [lrange $times 0 2] [lreverse [lrange $times end-2 end]]]
    }
}

# Worst sinks
foreach {domain settings} $domains {
    if {![dict exists $results $domain]} continue
    foreach corner $corners {
        if {![dict exists $results $domain $corner]} continue
        lassign [dict get $results $domain $corner] early late
        puts "\n$domain [dict get $settings $mode] $corner, latest sinks"
        foreach entry $late {
            puts [format "  %8.1f ps  %s" {*}$entry]
        }
        puts "$domain [dict get $settings $mode] $corner, earliest sinks"
        foreach entry $early {
            puts [format "  %8.1f ps  %s" {*}$entry]
        }
    }
}

# Slew over the whole network
# Every pin from the clock port through the controllers and the tree to the sinks counts, and so
# do the raw-clock flops of the burst logic in the modes that clock them.
set clocks [lsort -unique [lmap {domain settings} $domains { dict get $settings $mode }]]
puts [format "\n%-9s %-8s %6s %9s  %-6s %-6s %s" clock corner pins "slew ps" "limit" result "worst pin"]
foreach clock $clocks {
    set source_pins [sta::Clock_sources [sta::find_clock $clock]]
    lassign [walk $source_pins] tree sinks
    if {[llength $tree] < 2} {
        lappend failures "$clock reaches nothing from its source"
        continue
    }
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set worst {-1 ""}
        foreach pin $tree {
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set text [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 2]]
                    if {![string is double -strict $text]} {
                        fail "slew at [get_full_name $pin] reads '$text'"
                    }
                    if {$text > [lindex $worst 0]} {
                        set worst [list $text [get_full_name $pin]]
                    }
                }
            }
        }
        set limit "none"
        set verdict ""
        if {[dict exists $slew_limits $clock]} {
            set limit [dict get $slew_limits $clock]
            set verdict PASS
            if {[lindex $worst 0] > $limit} {
                set verdict FAIL
                lappend failures [format "%s %s: clock slew %.1f ps at %s over the SDC's %s" $clock $corner {*}$worst $limit]
            }
        }
        puts [format "%-9s %-8s %6d %9.1f  %-6s %-6s %s" $clock $corner [llength $tree] [lindex $worst 0] $limit $verdict [lindex $worst 1]]
    }
    if {![dict exists $slew_limits $clock]} {
        puts "$clock: $sdc_file sets no set_max_transition -clock_path, so the slew is reported only"
    }
}

if {[llength $failures]} {
    puts ""
    foreach failure $failures {
        puts "  $failure"
    }
    fail "[llength $failures] failures"
}
puts "PASS clock tree, $mode mode"
