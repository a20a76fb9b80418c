# Global and detailed routing on M2 to M7
source flow/setup.tcl
set step [setting ROUTE_STEP global]

proc timing_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-12s %-4s  setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

if {$step eq "global"} {
    open_stage $build_dir/4_cts.odb
    set ::clock_tree_built 1
    read_sdc constraints/flow.sdc
    # The scan gates' test_mode and scan_en inputs are static in every mode, but free in these
    # constraints, so the gating checks inferred on them are false here.
    sta::set_gated_clk_checks_enabled 0
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

    # Under scan_clk the flops' data inputs carry nothing that the functional clocks leave untimed.
    # Shift takes the scan inputs, and capture runs only the fabric logic on scan_clk, on the same
    # paths that fabric_clk times. Their hold is left to the functional clocks in this session, so
    # that repair doesn't pad crossings that no mode clocks on one edge.
    set data_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend data_pins [sta::find_pin [$inst getName]/D]
        }
    }
    set_false_path -hold -from [get_clocks scan_clk] -to $data_pins

    # Layers and capacity
    # With a quarter of every layer held back, global routing used 39% of M2, 37% of M3, 29% of M4
    # and under 20% above, with no overflow, but detailed routing ended its first pass with 40,722
    # violations, two thirds of them on M2 next to cell pins, and would have taken hours. M2 and M3
    # are therefore held back more, which moves wires onto M4 to M6 where half the room is free.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.6
    set_global_routing_layer_adjustment M3 0.45
    set_global_routing_layer_adjustment M4-M7 0.2

    global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose
    estimate_parasitics -global_routing
    timing_summary "global route"

    # Repair
    # On the three 100 um nets that broke the slew limit in the second full pass, routed slew came
    # out 10 to 16% over the global route's estimate, so slew is repaired with a 15% margin. Hold
    # keeps the margins by class that the same pass measured.
    source flow/hold_margins.tcl
    set_hold_margins
    repair_design -slew_margin 15
    repair_timing -setup -setup_margin 10 -repair_tns 100
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
    global_connect
    estimate_parasitics -global_routing
    timing_summary "after repair"

    # Antennas
    # The ASAP7 technology LEF states no antenna rules and the kit has no diode cell, so there is
    # nothing to repair here. check_antennas runs on the routed wires.

    write_guides $build_dir/route.guide
    save_stage 5_1_grt
} elseif {$step eq "detailed"} {
    open_stage $build_dir/5_1_grt.odb
    set ::clock_tree_built 1
    read_sdc constraints/flow.sdc
    sta::set_gated_clk_checks_enabled 0

    # Under scan_clk the flops' data inputs carry nothing that the functional clocks leave untimed.
    # Shift takes the scan inputs, and capture runs only the fabric logic on scan_clk, on the same
    # paths that fabric_clk times. Their hold is left to the functional clocks in this session, so
    # that repair doesn't pad crossings that no mode clocks on one edge.
    set data_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend data_pins [sta::find_pin [$inst getName]/D]
        }
    }
    set_false_path -hold -from [get_clocks scan_clk] -to $data_pins
    set_routing_layers -signal M2-M7 -clock M4-M7
    read_guides $build_dir/route.guide

    # A trial run may stop the router after fewer passes, with its violations left in.
    detailed_route -droute_end_iter [setting ROUTE_END_ITERATION 64] \
        -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
    check_antennas -report_file $build_dir/antenna.rpt

    # Extraction drops the router's patches from the database, so it is saved first.
    save_stage 5_route

    # Timing on the router's wires
    # The kit has one set of extraction rules, which both corners read.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_route.spef
    }
    timing_summary "detailed route"
} else {
    error "ROUTE_STEP must be global or detailed, not $step"
}
