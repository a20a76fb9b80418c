# Global placement, repair and legalization
# CI stops after global placement, so the stage is split in two databases.
source flow/setup.tcl
set step [setting PLACE_STEP global]

if {$step eq "global"} {
    open_stage $build_dir/2_pdn.odb

    # Timing setup
    read_sdc constraints/flow.sdc
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

    # Tie cells and port buffers
    repair_tie_fanout -separation 0 [cell_name TIELOx1 LVT]/L
    repair_tie_fanout -separation 0 [cell_name TIEHIx1 LVT]/H
    buffer_ports -inputs -outputs

    # Global placement
    global_placement -timing_driven -density 0.60 -pad_left $cell_padding -pad_right $cell_padding

    # Tie cells, port buffers and the placer's timing buffers came after the taps were connected
    global_connect
    save_stage 3_gpl
} elseif {$step eq "detailed"} {
    open_stage $build_dir/3_gpl.odb
    read_sdc constraints/flow.sdc
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

    # Repair
    estimate_parasitics -placement
    repair_design

    # Legalization
    detailed_placement
    check_placement -verbose

    # Supply connections
    # Repair adds cells after the taps were connected, so every supply pin is connected again here.
    global_connect
    check_power_grid -net VDD
    check_power_grid -net VSS

    estimate_parasitics -placement
    report_design_area
    report_worst_slack -max -digits 1
    report_tns -digits 1

    save_stage 3_place
} else {
    error "PLACE_STEP must be global or detailed, not $step"
}
