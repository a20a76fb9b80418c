# Hold slack at every endpoint and slew at every signal pin of one database, as a TSV; run with openroad -exit
source flow/setup.tcl

set database [setting DATABASE $build_dir/4_cts.odb]
set parasitics [setting PARASITICS placement]
set spef_file [setting SPEF ""]
set sdc_file [setting SDC constraints/flow.sdc]
set corners [setting CORNERS "slow fast"]
set slew_corners [setting SLEW_CORNERS slow]
set detail_slew [setting DETAIL_SLEW 200]
set output [setting OUTPUT $build_dir/timing_correlation.tsv]
set library_corners {slow SS fast FF typical TT}

proc fail {message} {
    puts "FAIL timing correlation: $message"
    exit 1
}

foreach file [list $database $sdc_file] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
if {$parasitics ni {placement global_route spef}} {
    fail "PARASITICS must be placement, global_route or spef, not $parasitics"
}
if {$parasitics eq "spef" && ![file exists $spef_file]} {
    fail "SPEF '$spef_file' is missing"
}

# Libraries and database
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    # The layer settings of the route stage
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.6
    set_global_routing_layer_adjustment M3 0.45
    set_global_routing_layer_adjustment M4-M7 0.2
    # The global router runs again because guides read from a file give no parasitics (GRT-0008).
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
} else {
    # The SPEF's own hierarchy divider, as sign-off reads it
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
    sta::set_path_divider /
}

# Constraints
# They are read once the parasitics stand, as sign-off reads them, because every port delay counts
# from a register chosen by its clock arrival at that moment. With the merged flow constraints the
# session is set up as the tree and route stages set it up.
set ::clock_tree_built 1
read_sdc $sdc_file
if {[file tail $sdc_file] eq "flow.sdc"} {
    sta::set_gated_clk_checks_enabled 0
    set data_pins {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend data_pins [sta::find_pin [$inst getName]/D]
        }
    }
    set_false_path -hold -from [get_clocks scan_clk] -to $data_pins
} else {
    set_propagated_clock [all_clocks]
}

set_cmd_units -time ps -capacitance fF
set handle [open $output.part w]
puts $handle [join {kind corner value name from detail} \t]

# Hold slack at each endpoint
# One line for each endpoint and clock group: the worst path into it and where it starts.
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set count 0
    foreach end [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 100000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set launch [sta::get_property $end startpoint_clock]
        set capture [$end target_clk]
        puts $handle [join [list hold $corner [format %.2f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]] \
            [get_full_name $start] "[expr {$launch eq "NULL" ? "" : [get_name $launch]}]>[expr {$capture eq "NULL" ? "" : [get_name $capture]}]"] \t]
        incr count
    }
    puts "$corner: $count hold endpoints"
}

# Slew at every signal pin
# The larger of the rise and fall slews at each pin, with the net's fanout, pin box and wire.
proc net_detail {net} {
    set fanout [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set box 0.0
    if {[llength $xs]} {
        set box [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    }
    set wire ""
    if {[$net getWire] ne "NULL"} {
        set wire routed
    } else {
        set layers {}
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            set length [expr {max([$rect dx], [$rect dy])}]
            dict incr layers [[$guide getLayer] getName] $length
        }
        if {[dict size $layers]} {
            set wire guides
            foreach layer [lsort [dict keys $layers]] {
                append wire [format " %s %.1f" $layer [expr {double([dict get $layers $layer]) / $::dbu}]]
            }
        }
    }
    return [format "fanout %d box %.1f %s" $fanout $box $wire]
}

foreach corner $slew_corners {
    if {$corner ni $corners} continue
    set scene [sta::find_scene $corner]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL}} continue
        set detail ""
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} continue
            set worst 0.0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 2]
                    if {[string is double -strict $slew] && $slew > $worst} {
                        set worst $slew
                    }
                }
            }
            if {$worst > $detail_slew && $detail eq ""} {
                set detail [net_detail $net]
            }
            puts $handle [join [list slew $corner [format %.2f $worst] [get_full_name $pin] [$net getName] \
                [expr {[$iterm isOutputSignal] ? "driver" : "load"}]] \t]
            incr count
        }
        if {$detail ne ""} {
            puts $handle [join [list net $corner "" [$net getName] "" $detail] \t]
        }
    }
    puts "$corner: $count signal pins"
}

close $handle
file rename -force $output.part $output
puts "wrote $output"
