# Functional ECO on the signed database: patch cones, spare cells, repair of the patched nets
# The result feeds the scratch routing of flow/eco_route.tcl and the splice step of flow/eco.tcl,
# which read the same files as for the timing ECO.
source flow/setup.tcl
# ECO_ROUND=timing repairs a routed ECO database instead, on its own extraction, with only the
# nets that the first round routed open to repair (ECO_OPEN_NETS).
set round [setting ECO_ROUND patch]
set start_database [setting ECO_START $build_dir/start.odb]
set start_spef [setting ECO_START_SPEF build/flow/views/kogel_xbr_slow.spef]
set changed_file $build_dir/eco_nets.txt
set signature_file $build_dir/eco_wires.txt

foreach file {5_eco.odb eco_patched.odb eco_patched.def eco_scratch.def eco_routed.def eco_routes.tcl eco_nets.txt eco_wires.txt} {
    file delete $build_dir/$file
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

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

open_stage $start_database
set block [ord::get_db_block]
set db [ord::get_db]

# Timing as the timing ECO sets it up
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
sta::set_gated_clk_checks_enabled 0
set data_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend data_pins [sta::find_pin [$inst getName]/D]
    }
}
set_false_path -hold -from [get_clocks scan_clk] -to $data_pins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The views' SPEF of the start is the same extraction as sign-off's, date line aside.
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}
timing_summary "start"

# A routed ECO database that meets timing and the electrical limits is passed on as it is.
if {$round eq "timing" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    file copy -force $start_database $build_dir/5_eco.odb
    file mtime $build_dir/5_eco.odb [clock seconds]
    close [open $changed_file w]
    puts "eco: no violation, database passed on"
    exit
}

# Start state
set handle [open $signature_file.part w]
set start_pins {}
foreach net [$block getNets] {
    puts $handle [list [$net getName] {*}[wire_signature $net]]
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
close $handle
file rename -force $signature_file.part $signature_file
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

if {$round eq "patch"} {
    # Patch cones
    source [setting ECO_PATCH $build_dir/eco_patch.tcl]
    foreach {name master x y} $eco_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    foreach name $eco_nets {
        odb::dbNet_create $block $name
    }
    foreach {inst_name pin net_name} [concat $eco_connections $eco_reconnections] {
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [$block findNet $net_name]
    }
    foreach name $eco_removed {
        odb::dbInst_destroy [$block findInst $name]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "eco: [expr {[llength $eco_cells] / 4}] patch cells added, [llength $eco_removed] start cells removed"

}

# Every start cell is locked, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Spare cells
if {$round eq "patch"} {
    source flow/eco_spares.tcl
}

global_connect
detailed_placement

# Repair
# Nets that the patch left alone are dont_touch, so repair works on the patched nets alone. Start
# cells may only be resized within their footprint, because they are locked in place.
set open_nets {}
if {$round eq "timing"} {
    foreach file [split [setting ECO_OPEN_NETS ""]] {
        set handle [open $file]
        foreach name [split [read $handle] "\n"] {
            dict set open_nets [string map {\\ {}} $name] 1
        }
        close $handle
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {$round eq "timing"} {
        set held [expr {![dict exists $open_nets [string map {\\ {}} $name]]}]
    } else {
        set held [expr {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]}]
    }
    if {$held} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco: [llength $held_nets] nets held, the rest open to repair"

# New nets get placement estimates and every other net keeps the start's extraction.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}
timing_summary "patched"
source flow/hold_margins.tcl
set_hold_margins
repair_design -slew_margin 15 -match_cell_footprint
repair_timing -setup -setup_margin 10 -match_cell_footprint
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
timing_summary "repaired"

# Start cells stay where they were
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[lrange [dict get $start_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# Nets to route again: every net whose pins changed, and every new net
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect

set handle [open $build_dir/eco_cells.txt.part w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts $handle [list added $name [[$inst getMaster] getName] {*}[$inst getLocation]]
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        puts $handle [list resized $name [lindex [dict get $start_cells $name] 0] [[$inst getMaster] getName]]
    }
}
foreach name [expr {$round eq "patch" ? $eco_removed : {}}] {
    puts $handle [list removed $name [lindex [dict get $start_cells $name] 0]]
}
close $handle
file rename -force $build_dir/eco_cells.txt.part $build_dir/eco_cells.txt
puts "eco: [dict size $touched] nets to route again"

save_stage eco_patched
write_def $build_dir/eco_patched.def
set handle [open $changed_file.part w]
puts $handle [join [dict keys $touched] \n]
close $handle
file rename -force $changed_file.part $changed_file
