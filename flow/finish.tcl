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
} elseif {$step eq "views"} {
    # One corner a session
    set corner [setting VIEW_CORNER slow]
    set library_corner [dict get [list slow $slow_corner fast $fast_corner] $corner]
    set view_dir $build_dir/views
    file mkdir $view_dir
    set_thread_count $thread_count
    source $platform_dir/liberty_suppressions.tcl
    foreach file [concat [lmap file [cell_libs $library_corner] { timer_liberty $file }] $macro_libs] {
        read_liberty $file
    }
    read_db $build_dir/6_final.odb
    source $platform_dir/setRC.tcl

    # Parasitics
    # The kit has one set of extraction rules, so both corners' SPEF come from the same wires.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/kogel_xbr_$corner.spef
    read_spef $view_dir/kogel_xbr_$corner.spef

    # Functional timing model
    # Inputs are driven ideally here, because write_timing_model would otherwise add the driving
    # cell of each clock port to every arc of the model.
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_drive 0 [all_inputs]
    write_timing_model -library_name kogel_xbr_$corner $view_dir/kogel_xbr_$corner.lib

    # Constraints as read on the final layout
    if {$corner eq "slow"} {
        write_sdc -no_timestamp $view_dir/kogel_xbr_func.sdc
    }
} elseif {$step eq "abstract"} {
    set view_dir $build_dir/views
    file mkdir $view_dir
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/kogel_xbr.lef
    write_verilog $view_dir/kogel_xbr.v
    foreach mode {func shift capture} {
        file copy -force constraints/$mode.sdc $view_dir/kogel_xbr_$mode.source.sdc
    }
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
    error "FINISH_STEP must be final, views, abstract or pictures, not $step"
}
