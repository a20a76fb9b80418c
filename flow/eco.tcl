# Timing ECO on the routed database
# ECO_STEP=repair mends the timing and leaves the changed nets unrouted, flow/eco_route.tcl routes
# them in a scratch session, and ECO_STEP=splice copies their wires back.
source flow/setup.tcl
set step [setting ECO_STEP repair]
set changed_file $build_dir/eco_nets.txt
set signature_file $build_dir/eco_wires.txt

# Timing setup
proc timing_setup {} {
    set ::clock_tree_built 1
    read_sdc constraints/flow.sdc
    # The scan gates' test_mode and scan_en inputs are static in every mode, but free in these
    # constraints, so the gating checks inferred on them are false here.
    sta::set_gated_clk_checks_enabled 0
    # Under scan_clk the flops' data inputs carry nothing that the functional clocks leave
    # untimed. Shift takes the scan inputs, and capture runs only the fabric logic on scan_clk, on
    # the same paths that fabric_clk times. Their hold is left to the functional clocks in this
    # session, so that repair doesn't pad crossings that no mode clocks on one edge.
    set data_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend data_pins [sta::find_pin [$inst getName]/D]
        }
    }
    set_false_path -hold -from [get_clocks scan_clk] -to $data_pins
}

proc timing_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-12s %-4s  setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    puts [format "%-12s slew violations %d, capacitance violations %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Entry count and checksum of a net's wire encoding
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return [list [$wire length] [zlib crc32 $data]]
}

proc read_list {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $names ""]
}

proc write_list {file names} {
    set handle [open $file.part w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
    file rename -force $file.part $file
}

if {$step eq "repair"} {
    # A failed ECO must never leave an older result behind for make to take.
    foreach file {5_eco.odb eco_patched.odb eco_patched.def eco_scratch.def eco_routed.def eco_routes.tcl} {
        file delete $build_dir/$file
    }
    file delete $changed_file $signature_file

    open_stage $build_dir/5_route.odb
    timing_setup
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
    set_routing_layers -signal M2-M7 -clock M4-M7

    # The routed parasitics come from the routing stage's SPEF, because extraction in this
    # session would drop the router's patches from the database that the ECO saves.
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_route.spef
    }
    timing_summary "routed"
    set setup_slack [sta::worst_slack_cmd max]
    set hold_slack [sta::worst_slack_cmd min]

    # Nothing to mend
    # The copy gets a fresh date, or make would take it for older than its key. The empty net
    # list tells the later steps that there is nothing to route.
    proc pass_on {} {
        file copy -force $::build_dir/5_route.odb $::build_dir/5_eco.odb
        file mtime $::build_dir/5_eco.odb [clock seconds]
        write_list $::changed_file {}
    }

    # A trial run may also pass the routed database on as it is (ECO_REPAIR=0).
    set slew_misses [sta::max_slew_violation_count]
    set capacitance_misses [sta::max_capacitance_violation_count]
    # A release may also edit the routed database by a script of its own (ECO_EDIT), which runs after
    # the repair and names in eco_edit_nets the nets whose wires it removed. With an edit there is
    # always something to route.
    set edit_script [setting ECO_EDIT ""]
    if {$edit_script eq "" && $setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $capacitance_misses == 0} {
        puts "eco: no violation, database passed on"
        pass_on
        exit
    }
    set repair [setting ECO_REPAIR 1]
    if {$edit_script eq "" && !$repair} {
        puts "eco: repair skipped for a trial run, database passed on with its violations"
        pass_on
        exit
    }

    # Wires before the ECO
    set start [clock seconds]
    set handle [open $signature_file.part w]
    foreach net [[ord::get_db_block] getNets] {
        puts $handle [list [$net getName] {*}[wire_signature $net]]
    }
    close $handle
    file rename -force $signature_file.part $signature_file
    puts "eco: wire signatures of every net written in [expr {[clock seconds] - $start}] s"

    # Repair on extracted parasitics
    # Cells that exist now stay where they are, so only new and resized cells move and only the
    # nets on their pins are routed again.
    set old_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend old_cells $inst
        }
    }
    set old_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set old_masters [$inst getName] [[$inst getMaster] getName]
    }

    # The routed timing here matched sign-off's to 0.1 ps on the first full pass, so hold is
    # mended with a margin of 3 ps. The 10 ps tried there took in 580 endpoints and over a
    # thousand nets. Slew goes first, because the long routed nets over the limit are the ones
    # whose buffers change the hold paths behind them.
    global_route -start_incremental
    if {$repair} {
        repair_design
        repair_timing -setup -setup_margin 5
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
        repair_timing -hold -hold_margin 3
        detailed_placement
    }
    foreach inst $old_cells {
        $inst setPlacementStatus PLACED
    }
    set eco_edit_nets {}
    if {$edit_script ne ""} {
        source $edit_script
    }

    # Wires of every net on a new or resized cell are removed, so the router connects them afresh.
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $eco_edit_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of the edit is not in the database"
        }
        dict set touched $name $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect
    puts "eco: [dict size $touched] nets to route again"

    # The cells that the repair added, resized or removed, in the form that the patch step of a
    # functional ECO writes, for the route step's check of held wires that cross new metal
    set present {}
    set handle [open $build_dir/eco_cells.txt.part w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $old_masters $name]} {
            puts $handle [list added $name [[$inst getMaster] getName] {*}[$inst getLocation]]
        } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            puts $handle [list resized $name [dict get $old_masters $name] [[$inst getMaster] getName]]
        }
    }
    dict for {name master} $old_masters {
        if {![dict exists $present $name]} {
            puts $handle [list removed $name $master]
        }
    }
    close $handle
    file rename -force $build_dir/eco_cells.txt.part $build_dir/eco_cells.txt

    # The scratch session reads the DEF, and the splice step opens the database.
    save_stage eco_patched
    write_def $build_dir/eco_patched.def
    write_list $changed_file [dict keys $touched]
    timing_summary "repaired"
} elseif {$step eq "splice"} {
    set changed [read_list $changed_file]
    if {[llength $changed] == 0} {
        puts "eco: nothing was changed, database passed on by the repair step"
        exit
    }

    open_stage $build_dir/eco_patched.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # Routed nets
    # Each net's wire is encoded from the scratch session's DEF statements as read_def would
    # encode them. Every via must exist here already.
    source $build_dir/eco_routes.tcl
    set encoder [odb::dbWireEncoder]
    dict for {name routing} $eco_routes {
        lassign $routing rule statements
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: routed net $name is not in the patched database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set ndr [expr {$rule eq "" ? "NULL" : [$block findNonDefaultRule $rule]}]
        $encoder begin [odb::dbWire_create $net]
        foreach statement $statements {
            lassign $statement layer_name taper items
            set layer [$tech findLayer $layer_name]
            if {$ndr ne "NULL" && !$taper} {
                $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
            } else {
                $encoder newPath $layer ROUTED
            }
            foreach item $items {
                set values [lassign $item kind]
                switch $kind {
                    point {
                        $encoder addPoint {*}$values
                    }
                    via {
                        set via [$block findVia $values]
                        if {$via ne "NULL"} {
                            $encoder addVia $via
                        } elseif {[set via [$tech findVia $values]] ne "NULL"} {
                            $encoder addTechVia $via
                        } else {
                            error "eco: via $values of net $name is not in the routed database"
                        }
                    }
                    rect {
                        $encoder addRect {*}$values
                    }
                }
            }
        }
        $encoder end
    }
    puts "eco: [dict size $eco_routes] nets copied from the scratch session"

    # Every other wire is compared with its signature from before the ECO.
    set kept 0
    set differing {}
    set handle [open $signature_file]
    while {[gets $handle line] >= 0} {
        set name [lindex $line 0]
        if {[dict exists $eco_routes $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            # A net that the repair removed
            continue
        }
        if {[wire_signature $net] ne [lrange $line 1 end]} {
            lappend differing $name
        }
        incr kept
    }
    close $handle
    if {[llength $differing] > 0} {
        error "eco: [llength $differing] kept nets differ from before the ECO, first [lindex $differing 0]"
    }
    puts "eco: $kept kept nets have exactly their wires from before the ECO"
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        error "eco: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
    }

    # The routed database already breaks the one free site beside each cell at 39,787 cells of
    # the second full pass, so legality is checked without that padding.
    set_placement_padding -global -left 0 -right 0
    check_placement
    check_antennas -report_file $build_dir/eco_antenna.rpt
    save_stage 5_eco

    # Timing on the new wires
    timing_setup
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco.spef
    }
    timing_summary "after eco"
} else {
    error "ECO_STEP must be repair or splice, not $step"
}
