# Fill, final database and hand-off views
source flow/setup.tcl
set step [setting FINISH_STEP final]
set fill_masters {}
foreach flavour $vt_flavours {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters [cell_name $base $flavour]
    }
}

if {$step eq "final"} {
    open_stage $build_dir/5_eco.odb

    # Fill
    # Decap and filler cells close every row, as the kit's well rules need. They have no pins
    # above M1, so they can follow routing.
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    report_design_area

    save_stage 6_final
    write_def $build_dir/6_final.def
    write_verilog -remove_cells [concat $fill_masters [cell_name TAPCELL LVT]] $build_dir/6_final.v
} elseif {$step eq "parasitics"} {
    # The kit has one set of extraction rules, so both corners' SPEF come from the same wires.
    # setRC.tcl gives the vias the resistance that the rules lack, as sign-off does.
    set view_dir $build_dir/views
    file mkdir $view_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach file [cell_libs $slow_corner] {
        read_liberty $file
    }
    read_db $build_dir/6_final.odb
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/kogel_xbr_slow.spef
    file copy -force $view_dir/kogel_xbr_slow.spef $view_dir/kogel_xbr_fast.spef
} elseif {$step in {constraints model}} {
    # One mode and one corner a session
    set mode [setting VIEW_MODE func]
    set corner [setting VIEW_CORNER slow]
    set library_corner [dict get [list slow $slow_corner fast $fast_corner] $corner]
    set view_dir $build_dir/views
    set_thread_count $thread_count
    source $platform_dir/liberty_suppressions.tcl
    foreach file [concat [lmap file [cell_libs $library_corner] { timer_liberty $file }] $macro_libs] {
        read_liberty $file
    }
    read_db $build_dir/6_final.odb
    read_spef $view_dir/kogel_xbr_$corner.spef
    set mode_sdc $view_dir/kogel_xbr_${mode}_$corner.sdc

    if {$step eq "constraints"} {
        # The mode's SDC as the timer holds it on this layout at this corner, so that the port
        # budgets name the registers that sign-off counts from there and a reader needs no
        # sign-off helper
        set ::clock_tree_built 1
        read_sdc constraints/$mode.sdc
        foreach clock [all_clocks] {
            set_propagated_clock $clock
        }
        write_sdc -no_timestamp $mode_sdc.part
        file rename -force $mode_sdc.part $mode_sdc
    } else {
        # Model constraints
        # The mode's SDC without the clock ports' driving cell, which write_timing_model would count
        # into every arc, and without the output loads, which the model's output tables add again.
        set handle [open $mode_sdc]
        set lines [split [read $handle] \n]
        close $handle
        set clock_ports {}
        foreach line $lines {
            if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
                lappend clock_ports $port
            }
        }
        set model_sdc $build_dir/views_model/${mode}_$corner.sdc
        file mkdir [file dirname $model_sdc]
        set handle [open $model_sdc w]
        set dropped {}
        foreach line $lines {
            if {[regexp {^set_load } $line]} continue
            if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
                lappend dropped $port
                continue
            }
            puts $handle $line
        }
        close $handle
        if {![llength $clock_ports] || [lsort $dropped] ne [lsort $clock_ports]} {
            error "$mode_sdc: clock ports '$clock_ports', driving cells taken off '$dropped'"
        }

        read_sdc $model_sdc
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
        write_timing_model -library_name kogel_xbr_${mode}_$corner $view_dir/kogel_xbr_${mode}_$corner.lib
    }
} elseif {$step eq "abstract"} {
    set view_dir $build_dir/views
    file mkdir $view_dir
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/kogel_xbr.lef

    # Netlists without fill and tap cells, one with the supply pins for LVS
    set physical [concat $fill_masters [cell_name TAPCELL LVT]]
    write_verilog -remove_cells $physical $view_dir/kogel_xbr.v
    write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/kogel_xbr.pg.v
    file copy -force $build_dir/scan_chains.txt $view_dir/kogel_xbr_scan_chains.txt
} elseif {$step eq "pictures"} {
    # Run under openroad -gui. The congestion map needs the router's own data, so global routing
    # runs again here on the routed database's cells.
    set_thread_count $thread_count
    read_db $build_dir/[setting PICTURE_DATABASE 6_final].odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area [list 0 0 [expr {double([[$block getDieArea] xMax]) / $dbu}] [expr {double([[$block getDieArea] yMax]) / $dbu}]]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -area $area -resolution 0.2 $build_dir/[setting PICTURE_NAME layout].png
    if {[setting PICTURE_CONGESTION 0]} {
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2 0.6
        set_global_routing_layer_adjustment M3 0.45
        set_global_routing_layer_adjustment M4-M7 0.2
        global_route -allow_congestion
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Instances/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
        gui::set_heatmap Routing rebuild
        save_image -area $area -resolution 0.2 $build_dir/congestion.png
    }
} else {
    error "FINISH_STEP must be final, parasitics, constraints, model, abstract or pictures, not $step"
}
