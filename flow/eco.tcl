# Timing ECO on the routed database
source flow/setup.tcl
open_stage $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
# The scan gates' test_mode and scan_en inputs are static in every mode, but free in these
# constraints, so the gating checks inferred on them are false here.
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

define_process_corner -ext_model_index 0 X
proc extracted {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/eco.spef
    }
}

proc timing_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-12s %-4s  setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

# The routed parasitics come from the routing stage's SPEF, because extraction in this session
# would drop the router's patches from the database that the ECO saves.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_route.spef
}
timing_summary "routed"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# Nothing to mend
# The copy gets a fresh date, or make would take it for older than its key.
proc pass_on {} {
    file copy -force $::build_dir/5_route.odb $::build_dir/5_eco.odb
    file mtime $::build_dir/5_eco.odb [clock seconds]
}

# A trial run may also pass the routed database on as it is (ECO_REPAIR=0), because the ECO's
# router takes about as long as the routing itself.
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "routed: $slew_misses slew and $capacitance_misses capacitance violations"
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $capacitance_misses == 0} {
    puts "eco: no violation, database passed on"
    pass_on
    exit
}
if {![setting ECO_REPAIR 1]} {
    puts "eco: repair skipped for a trial run, database passed on with its violations"
    pass_on
    exit
}

# Repair on extracted parasitics
# Cells that exist now stay where they are, so only new and resized cells move and only the nets
# on their pins are routed again.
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

# The routed timing here matched sign-off's to 0.1 ps on the first full pass, so hold is mended
# with a margin of 3 ps. The 10 ps tried there took in 580 endpoints and over a thousand nets,
# which the router would have needed about an hour for. Slew goes first, because the long
# routed nets over the limit are the ones whose buffers change the hold paths behind them.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 3
detailed_placement
foreach inst $old_cells {
    $inst setPlacementStatus PLACED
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
global_connect

# The router can stop on a pin that lost its access point to a new neighbour, on a net whose
# wires were left in place. That net's wires are removed as well, and the router runs again.
set attempt 1
while {[catch {detailed_route -droute_end_iter [setting ROUTE_END_ITERATION 64] \
                   -output_drc $build_dir/eco_drc.rpt -verbose 1} message]} {
    puts "eco: router stopped in attempt $attempt: $message"
    set freed 0
    foreach {whole inst_name term_name} [regexp -all -inline {([^\s/()]+)/([^\s/().,]+)} $message] {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
        }
    }
    if {$freed == 0} {
        error "eco: the router stopped and no pin of its message could be freed"
    }
    if {$attempt == 3} {
        error "eco: the router stopped three times"
    }
    incr attempt
}
save_stage 5_eco

extracted
timing_summary "after eco"
