# Read-back of the hand-off views, one CHECK_STEP a session: abstract (openroad), timing and model (sta), summary (tclsh)

source flow/setup.tcl
set step $::env(CHECK_STEP)
set view_dir $::env(VIEW_DIR)
set check_dir $::env(VIEWS_CHECK)
set results $check_dir/results.tsv

# Tolerances in ps
# write_timing_model lumps an output's net into the load of its clock-to-output table, so the
# wire's own delay on a long output net comes back a few ps short.
set slack_tolerance 2.0
set arc_tolerance 2.0
set output_tolerance 5.0

proc record {name verdict text} {
    set handle [open $::results a]
    puts $handle [join [list $name $verdict $text] \t]
    close $handle
    puts [format "%-30s %-5s %s" $name $verdict $text]
}

proc verdict {passed} {
    return [expr {$passed ? "pass" : "fail"}]
}

proc read_file {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Sorted {layer xMin yMin xMax yMax} of a list of odb boxes
proc boxes {shapes} {
    return [lsort [lmap box $shapes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
}

# The block's netlist with the libraries of one corner
proc read_block {corner} {
    set library_corner [dict get [list slow $::slow_corner fast $::fast_corner] $corner]
    foreach file [concat [lmap file [cell_libs $library_corner] { timer_liberty $file }] $::macro_libs] {
        read_liberty $file
    }
    read_verilog $::view_dir/kogel_xbr.v
    link_design kogel_xbr
    return $library_corner
}

proc analysis_settings {} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

if {$step eq "abstract"} {
    read_db $build_dir/6_final.odb
    read_lef -library $view_dir/kogel_xbr.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster kogel_xbr]
    if {$master eq "NULL"} {
        record lef/outline fail "no macro kogel_xbr in $view_dir/kogel_xbr.lef"
        exit 1
    }

    # Outline
    set width [[$block getDieArea] xMax]
    set height [[$block getDieArea] yMax]
    set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    record lef/outline [verdict [expr {[$master getType] eq "BLOCK" && [$master getWidth] == $width && [$master getHeight] == $height}]] \
        "[$master getType] $size, die [format "%.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]"

    # Signal pins against the layout's pins, and each on its planned edge and layer
    set edge_layers {south M5 north M5 west M6 east M6}
    set differing {}
    set misplaced {}
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        incr count
        set name [$port getName]
        set pin [$master findMTerm $name]
        if {$pin eq "NULL"} {
            lappend differing "$name missing"
            continue
        }
        set layout_shapes [boxes [concat {*}[lmap bpin [$port getBPins] { $bpin getBoxes }]]]
        set lef_shapes [boxes [concat {*}[lmap mpin [$pin getMPins] { $mpin getGeometry }]]]
        if {$lef_shapes ne $layout_shapes || [$pin getIoType] ne [$port getIoType]} {
            lappend differing "$name [$pin getIoType] $lef_shapes"
        }
        if {[regexp {^(rx_|tx_|port_clk|port_rst_n)} $name]} {
            set edge south
        } elseif {[string match trace_in_* $name]} {
            set edge west
        } elseif {[string match trace_out_* $name]} {
            set edge east
        } else {
            set edge north
        }
        foreach shape $lef_shapes {
            lassign $shape layer x0 y0 x1 y1
            set touches [dict get [list south [expr {$y0 == 0}] north [expr {$y1 == $height}] west [expr {$x0 == 0}] east [expr {$x1 == $width}]] $edge]
            if {!$touches || $layer ne [dict get $edge_layers $edge]} {
                lappend misplaced "$name on $layer at ([expr {double($x0) / $dbu}], [expr {double($y0) / $dbu}]), planned $edge"
            }
        }
    }
    set extra [lmap pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND} || [$block findBTerm [$pin getName]] ne "NULL"} continue
        $pin getName
    }]
    record lef/pins [verdict [expr {![llength $differing] && ![llength $extra]}]] \
        "$count signal pins in the layout; [llength $differing] differ in the LEF ([lrange $differing 0 3]); [llength $extra] only in the LEF ([lrange $extra 0 3])"
    record lef/edges [verdict [expr {![llength $misplaced]}]] \
        "[llength $misplaced] pins off their edge or layer (south and north on M5, west and east on M6)[expr {[llength $misplaced] ? ": [lrange $misplaced 0 3]" : ""}]"

    # Supply pins against the layout's M7 straps
    set passed 1
    set notes {}
    foreach {net use} {VDD POWER VSS GROUND} {
        set pin [$master findMTerm $net]
        if {$pin eq "NULL" || [$pin getSigType] ne $use} {
            set passed 0
            lappend notes "$net missing or not USE $use"
            continue
        }
        set lef_straps [lsort -unique [boxes [concat {*}[lmap mpin [$pin getMPins] { $mpin getGeometry }]]]]
        set layout_straps {}
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                    lappend layout_straps $box
                }
            }
        }
        set layout_straps [lsort -unique [boxes $layout_straps]]
        set layers [lsort -unique [lmap strap $lef_straps { lindex $strap 0 }]]
        if {$lef_straps ne $layout_straps} {
            set passed 0
        }
        lappend notes "$net USE $use: [llength $lef_straps] shapes on $layers, [llength $layout_straps] M7 straps in the layout"
    }
    record lef/supply [verdict $passed] [join $notes "; "]

    # Obstructions over the whole outline on every routing layer
    set covered {}
    foreach box [$master getObstructions] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    set open [lmap layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer in $covered} continue; set layer }]
    record lef/obstructions [verdict [expr {![llength $open]}]] \
        [expr {[llength $open] ? "no obstruction over the whole outline on $open" : "M1 to M7 obstructed over the whole outline"}]
    exit 0
}

if {$step eq "timing"} {
    # Netlist, SPEF and SDC of one mode and corner against the sign-off run's worst slack
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set name $mode/$corner
    set library_corner [read_block $corner]

    # Netlist and scan chains
    # Spare flops (names beginning spare_, release 1.1 on) are on no chain and are counted apart.
    set instances [sta::network_leaf_instances]
    set scan_flops 0
    set spare_flops 0
    foreach instance $instances {
        if {![string match SDFH* [[$instance cell] name]]} continue
        if {[string match spare_* [sta::get_full_name $instance]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
    set chained [regexp -all -line {^\d+\t\d+\t\S+\t[01]$} [read_file $view_dir/kogel_xbr_scan_chains.txt]]
    record netlist/$name [verdict [expr {$scan_flops > 0 && $scan_flops == $chained}]] \
        "[llength $instances] cells, $scan_flops scan flops, $chained in the chain list, $spare_flops spare flops"

    # Constraints as handed off
    read_sdc $view_dir/kogel_xbr_${mode}_$corner.sdc
    analysis_settings

    # Parasitics, read after the SDC so that the port loads reach the reduced nets
    # A port that drives nothing inside (ahb_htrans[0]) has no wire to annotate.
    read_spef $view_dir/kogel_xbr_$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> - listed partial]} {
        record parasitics/$name fail "report_parasitic_annotation not understood"
        exit 1
    }
    set unannotated {}
    set unused {}
    foreach driver [split [string trim $listed] \n] {
        set driver [string trim $driver]
        set pin [sta::get_port_pin_error pin $driver]
        set net [expr {[$pin is_top_level_port] ? [get_nets -quiet $driver] : [$pin net]}]
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - ![$pin is_top_level_port]}]
        if {$loads > 0} {
            lappend unannotated $driver
        } else {
            lappend unused $driver
        }
    }
    record parasitics/$name [verdict [expr {![llength $unannotated] && $partial == 0}]] \
        "[llength $unannotated] drivers without parasitics [lrange $unannotated 0 3], $partial in part; [llength $unused] drive nothing [lrange $unused 0 3]"

    # Worst slack against sign-off's
    package require json
    set figures [dict get [json::json2dict [read_file $::env(SIGNOFF_RUN)/report.json]] figures]
    foreach side {max min} check {setup hold} {
        set figure ${check}_slack_${mode}_${library_corner}_ns
        if {![dict exists $figures $figure]} {
            record slack/$check/$name fail "no $figure in $::env(SIGNOFF_RUN)/report.json"
            continue
        }
        set signed [expr {[dict get $figures $figure] * 1000}]
        set worst [ps [sta::worst_slack_cmd $side]]
        record slack/$check/$name [verdict [expr {abs($worst - $signed) <= $slack_tolerance}]] \
            [format "%.2f ps, sign-off %.2f ps, difference %+.2f ps" $worst $signed [expr {$worst - $signed}]]
    }
    exit 0
}

if {$step eq "model"} {
    # One Liberty model against the block's own timing under the constraints it was written with
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set name $mode/$corner
    set library $view_dir/kogel_xbr_${mode}_$corner.lib
    set output_load 4.0
    set period 10000.0

    # Model, in a wrapper of its own ports
    if {[catch { read_liberty $library } message] || [set cell [lindex [get_lib_cells -quiet */kogel_xbr] 0]] eq ""} {
        record model/read/$name fail "no cell kogel_xbr read from $library"
        exit 1
    }
    set ports {}
    set declarations {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set range ""
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            set indices {}
            while {[$bits has_next]} {
                regexp {\[(\d+)\]$} [[$bits next] name] -> index
                lappend indices $index
            }
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend ports [$port name]
        lappend declarations "  [sta::liberty_port_direction $port] $range[$port name];"
    }
    set wrapper $check_dir/model_${mode}_$corner.v
    set handle [open $wrapper w]
    puts $handle "module model_top ([join $ports {, }]);\n[join $declarations \n]"
    puts $handle "  kogel_xbr block ([join [lmap port $ports { string cat .$port ($port) }] {, }]);\nendmodule"
    close $handle
    read_verilog $wrapper
    link_design model_top

    # Every clock pin gets a period longer than any arc, and each data pin a delay of 0 from each
    # clock that it has an arc to, so the arcs come back as slack and arrival. A propagated clock
    # takes the model's clock tree arcs as its latency.
    set clock_pins [lmap pin [get_lib_pins -of_objects $cell -filter "is_clock==1"] { get_name $pin }]
    foreach clock $clock_pins {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_load $output_load [all_outputs]
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs from] eq "NULL" || [[$arcs from] name] ni $clock_pins} continue
        set pin [[$arcs to] name]
        if {[sta::liberty_port_direction [$arcs to]] eq "input"} {
            set_input_delay 0 -clock [[$arcs from] name] -add_delay [get_ports $pin]
        } else {
            set_output_delay 0 -clock [[$arcs from] name] -add_delay [get_ports $pin]
        }
    }

    # Each arc is keyed by the transition at its port, since the model gives rise and fall apart.
    # A search frees the paths of the one before, so each is read at once.
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach direction [list -${edge}_from -${edge}_to] objects [list [all_inputs -no_clocks] [all_outputs]] {
                foreach end [sta::find_timing_paths $direction $objects -path_delay $side -group_path_count 100000000] {
                    set clock [get_name [$end target_clk]]
                    set port [sta::get_full_name [[[$end path] start_path] pin]]
                    switch [$end check_role] {
                        setup - recovery {
                            set key [list setup $port $clock $edge]
                            set value [expr {$period - [ps [$end slack]]}]
                        }
                        hold - removal {
                            set key [list hold $port $clock $edge]
                            set value [expr {-[ps [$end slack]]}]
                        }
                        "output setup" - "output hold" {
                            set key [list output_$side [sta::get_full_name [$end pin]] $clock $edge]
                            set value [ps [$end data_arrival_time]]
                        }
                        default continue
                    }
                    set model($key) [expr {![info exists model($key)] ? $value : [lindex $key 0] ne "output_min" ? max($model($key), $value) : min($model($key), $value)}]
                }
            }
        }
    }
    record model/read/$name pass "[file tail $library]: [llength $ports] ports and buses, clock pins $clock_pins, [array size model] arcs"

    # Block under the model's constraints, with the same output load and without derates as in
    # the model. The SPEF is read after the load, which the timer would otherwise miss.
    read_block $corner
    read_sdc $build_dir/views_model/${mode}_$corner.sdc
    set_load $output_load [all_outputs]
    unset_timing_derate
    read_spef $view_dir/kogel_xbr_$corner.spef
    analysis_settings
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set lacking [lmap clock $clocks { if {$clock in $clock_pins} continue; set clock }]
    record model/clocks/$name [verdict [expr {![llength $lacking]}]] "clocks of the mode: $clocks; of these without a clock pin in the model: [llength $lacking] $lacking"

    # An input's setup arc is its latest data delay plus the setup time less the earliest clock
    # delay to that flop, and its hold arc the other way round. Ports that meet at one flop can
    # hide each other's worst path, so where the model differs or has an arc that was not found,
    # the port is timed alone.
    proc input_arcs {ends edge table} {
        upvar $table arcs
        foreach end $ends {
            set role [$end check_role]
            if {[$end is_path_delay] || [$end target_clk_path] eq "NULL" || $role ni {setup hold recovery removal}} continue
            set start [[$end path] start_path]
            set data [expr {[$end data_arrival_time] - [$start arrival]}]
            set capture [[$end target_clk_path] arrival]
            set clock [get_name [$end target_clk]]
            if {$role in {setup recovery}} {
                set key [list setup [sta::get_full_name [$start pin]] $clock $edge]
                set value [ps [expr {$data + [$end margin] - $capture}]]
            } else {
                set key [list hold [sta::get_full_name [$start pin]] $clock $edge]
                set value [ps [expr {$capture + [$end margin] - $data}]]
            }
            set arcs($key) [expr {[info exists arcs($key)] ? max($arcs($key), $value) : $value}]
        }
    }
    foreach edge {rise fall} {
        foreach side {max min} {
            input_arcs [sta::find_timing_paths -${edge}_from [all_inputs -no_clocks] -path_delay $side \
                -group_path_count 100000000 -endpoint_path_count 8 -unique_paths_to_endpoint] $edge block
            foreach end [sta::find_timing_paths -${edge}_to [all_outputs] -path_delay $side -group_path_count 100000000] {
                set launch [sta::get_property $end startpoint_clock]
                if {[$end is_path_delay] || $launch in {"" NULL}} continue
                set key [list output_$side [sta::get_full_name [$end pin]] [get_name $launch] $edge]
                set value [ps [$end data_arrival_time]]
                set block($key) [expr {![info exists block($key)] ? $value : $side eq "max" ? max($block($key), $value) : min($block($key), $value)}]
            }
        }
    }
    set alone {}
    foreach key [array names model] {
        lassign $key kind port clock edge
        if {$kind ni {setup hold} || [info exists block($key)] && abs($model($key) - $block($key)) <= $arc_tolerance} continue
        array unset single
        input_arcs [sta::find_timing_paths -${edge}_from [get_ports $port] -path_delay [dict get {setup max hold min} $kind] \
            -group_path_count 100000 -endpoint_path_count 4] $edge single
        if {[info exists single($key)]} {
            set block($key) $single($key)
        }
        lappend alone $port
    }

    # The model has one clock-to-output table an output, so its earliest output is its latest
    # one, and is reported but not judged.
    set handle [open $check_dir/arcs_${mode}_$corner.tsv w]
    puts $handle "# arc\tport\tclock\ttransition\tmodel\tblock (ps)"
    foreach kind {setup hold output_max output_min} {
        set compared 0
        set largest 0.0
        set largest_at ""
        set unmodelled {}
        foreach key [lsort [array names block [list $kind * * *]]] {
            if {![info exists model($key)]} {
                lappend unmodelled [lindex $key 1]
                continue
            }
            incr compared
            set difference [expr {$model($key) - $block($key)}]
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_at [lrange $key 1 3]
            }
            puts $handle [join [list {*}$key [format %.2f $model($key)] [format %.2f $block($key)]] \t]
        }
        set unmodelled [lsort -unique $unmodelled]
        set unmatched [lsort -unique [lmap key [array names model [list $kind * * *]] { if {[info exists block($key)]} continue; lindex $key 1 }]]
        set text [format "%d arcs, largest difference %+.2f ps (%s); %d block ports without a model arc %s; %d ports with model arcs not timed in the block %s" \
            $compared $largest $largest_at [llength $unmodelled] [lrange $unmodelled 0 3] [llength $unmatched] [lrange $unmatched 0 3]]
        if {$kind eq "output_min"} {
            record model/$kind/$name note $text
        } else {
            set tolerance [expr {$kind eq "output_max" ? $output_tolerance : $arc_tolerance}]
            record model/$kind/$name [verdict [expr {$compared > 0 && ![llength $unmodelled] && abs($largest) <= $tolerance}]] $text
        }
    }
    close $handle
    if {[llength $alone]} {
        record model/alone/$name note "[llength [lsort -unique $alone]] inputs timed alone: [lrange [lsort -unique $alone] 0 5]"
    }
    exit 0
}

if {$step eq "summary"} {
    set expected {lef/outline lef/pins lef/edges lef/supply lef/obstructions}
    foreach mode $::env(VIEW_MODES) {
        foreach corner $::env(VIEW_CORNERS) {
            foreach check {netlist parasitics slack/setup slack/hold model/read model/clocks model/setup model/hold model/output_max} {
                lappend expected $check/$mode/$corner
            }
        }
    }
    set found {}
    if {[file exists $results]} {
        foreach line [split [string trim [read_file $results]] \n] {
            lassign [split $line \t] name verdict text
            dict set found $name $verdict
            puts [format "%-30s %-5s %s" $name $verdict $text]
        }
    }
    set failed 0
    foreach name $expected {
        if {![dict exists $found $name]} {
            puts [format "%-30s %-5s %s" $name fail "no result; see the session's log in $check_dir"]
            incr failed
        } elseif {[dict get $found $name] ne "pass"} {
            incr failed
        }
    }
    puts "views-check: [expr {[llength $expected] - $failed}] of [llength $expected] checks pass"
    exit [expr {$failed > 0}]
}

error "CHECK_STEP must be abstract, timing, model or summary, not $step"
