# Scan chain stitching on the placed design
source flow/setup.tcl
open_stage $build_dir/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_total 16

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Clock domains
# A flop belongs to the domain whose clock root reaches its clock pin, directly or through the
# clock gates. No chain crosses a domain, so none needs a lockup latch.
set domain_roots {
    core u_core_clock_controller.u_clock_or
    port u_port_clock_controller.u_clock_or
    fabric u_fabric_clock_mux.u_clock_select
}
foreach {domain root} $domain_roots {
    set flops($domain) {}
    set pending [list [[[$block findInst $root] findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[string match SDFH* $master]} {
                set location [$inst getLocation]
                lappend flops($domain) [list $inst [microns [lindex $location 0]] [microns [lindex $location 1]]]
            }
        }
    }
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "[$inst getName] already has its scan input connected, so this database is stitched"
        }
    }
}
set found [expr {[llength $flops(core)] + [llength $flops(port)] + [llength $flops(fabric)]}]
if {$found != $scan_count} {
    error "$scan_count scan flops, but only $found lie behind the three clock roots"
}

# Chains per domain
# Each domain starts with one chain, and every further chain goes to the domain whose chains are
# then the longest, which gives the shortest longest chain for the shift time.
foreach domain [dict keys $domain_roots] {
    set chains($domain) 1
}
for {set index 3} {$index < $chain_total} {incr index} {
    set longest ""
    foreach domain [dict keys $domain_roots] {
        set length [expr {([llength $flops($domain)] + $chains($domain) - 1) / $chains($domain)}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    incr chains($longest)
}

# Serpentine order over a group of flops, in bands across the group's width. A band height of
# sqrt(3A/n) gives the shortest expected wire for n flops spread over an area A.
proc serpentine {group downward} {
    set xs [lmap entry $group { lindex $entry 1 }]
    set ys [lmap entry $group { lindex $entry 2 }]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ($top - $bottom))}]
    set band [expr {max(0.54, round(sqrt(3.0 * $area / [llength $group]) / 0.27) * 0.27)}]
    set keyed {}
    foreach entry $group {
        lassign $entry inst x y
        set row [expr {int($downward ? ($top - $y) / $band : ($y - $bottom) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# Synchronizer first stages
# A first stage is chained right before its own second stage, so its output reaches only that
# flop (data and scan input) and no chain can end on it.
proc second_stage {name} {
    foreach {first second} {sync_stage1 sync_stage2 retime_stage1 retime_stage2} {
        if {[string first $first $name] >= 0} {
            return [string map [list $first $second] $name]
        }
    }
    return ""
}

# Chain order
# A domain is cut by x into strips of equal flop count, one per chain. Each strip is split again at
# its median x, and the chain runs down the west half and back up the east half, so that both ends
# lie near the north edge with the scan pins.
set chain_list {}
foreach domain [dict keys $domain_roots] {
    set followers {}
    set members {}
    set names {}
    foreach entry $flops($domain) {
        dict set names [[lindex $entry 0] getName] 1
    }
    foreach entry $flops($domain) {
        set name [[lindex $entry 0] getName]
        set partner [second_stage $name]
        if {$partner ne "" && [dict exists $names $partner]} {
            dict lappend followers $partner [lindex $entry 0]
        } else {
            lappend members $entry
        }
    }
    set sorted [lsort -real -index 1 $members]
    set total [llength $flops($domain)]
    set strips $chains($domain)
    set group {}
    set taken 0
    set strip 0
    foreach entry $sorted {
        set name [[lindex $entry 0] getName]
        set weight [expr {1 + ([dict exists $followers $name] ? [llength [dict get $followers $name]] : 0)}]
        lappend group $entry
        incr taken $weight
        set last_entry [expr {$entry eq [lindex $sorted end]}]
        if {!$last_entry && $taken < round(double($strip + 1) * $total / $strips)} {
            continue
        }
        set half [expr {[llength $group] / 2}]
        set ordered [concat [serpentine [lrange $group 0 [expr {$half - 1}]] 1] \
            [serpentine [lrange $group $half end] 0]]
        set chain {}
        foreach member $ordered {
            set inst [lindex $member 0]
            if {[dict exists $followers [$inst getName]]} {
                lappend chain {*}[dict get $followers [$inst getName]]
            }
            lappend chain $inst
        }
        lappend chain_list [list [lindex $ordered 0 1] $domain $chain]
        set group {}
        incr strip
    }
    if {$strip != $strips} {
        error "domain $domain gave $strip chains instead of $strips"
    }
}

# Lengths within a domain
foreach domain [dict keys $domain_roots] {
    set lengths {}
    foreach item $chain_list {
        if {[lindex $item 1] eq $domain} {
            lappend lengths [llength [lindex $item 2]]
        }
    }
    set spread($domain) [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread($domain) > 2} {
        error "chain lengths in domain $domain spread over $spread($domain) flops: $lengths"
    }
}

# Stitching
# Chains are numbered by the x of their first flop, from west to east, like the scan pins. SDFH has
# QN only, so each step inverts the shifted bit. A chain of odd length gets an inverter before its
# scan_out buffer, so that scan_out[k] repeats scan_in[k] exactly L shift cycles later.
set buffer_master [$db findMaster [cell_name BUFx2 LVT]]
set inverter_master [$db findMaster [cell_name INVx2 LVT]]
set core_top [microns [[$block getCoreArea] yMax]]
set description [open $build_dir/scan_chains_placed.txt.part w]
puts $description "# chain position instance inverted"
set chain_index 0
foreach item [lsort -real -index 0 $chain_list] {
    lassign $item head_x domain chain
    set length [llength $chain]

    set input_port [$block findBTerm "scan_in\[$chain_index\]"]
    set output_port [$block findBTerm "scan_out\[$chain_index\]"]

    # Input buffer beside the pin
    set pin_box [[lindex [$input_port getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain_index]
    $input_buffer setLocation $pin_x [expr {round(($core_top - 1.08) * $dbu)}]
    $input_buffer setPlacementStatus PLACED
    [$input_buffer findITerm A] connect [$input_port getNet]
    set net [odb::dbNet_create $block scan_in_$chain_index]
    [$input_buffer findITerm Y] connect $net

    # Scan inputs in chain order
    set position 0
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName] is already on a chain"
        }
        $scan_input connect $net
        puts $description "$chain_index\t$position\t[$inst getName]\t[expr {$position % 2}]"
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
        incr position
    }

    # Output buffer, placed by buffer_ports, now fed from the chain
    set output_buffer ""
    foreach iterm [[$output_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set output_buffer [$iterm getInst]
        }
    }
    if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
        error "scan_out\[$chain_index\] has no port buffer"
    }
    set buffer_input [$output_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain_index\] was driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    if {$length % 2} {
        set last_location [[lindex $chain end] getLocation]
        set inverter [odb::dbInst_create $block $inverter_master scan_out_inverter_$chain_index]
        $inverter setLocation {*}$last_location
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block scan_out_$chain_index]
        [$inverter findITerm Y] connect $net
    }
    $buffer_input connect $net

    puts [format "chain %2d  %-6s  length %5d  from x %6.1f um%s" $chain_index $domain $length $head_x \
        [expr {$length % 2 ? "  (output inverter)" : ""}]]
    incr chain_index
}
close $description
file rename -force $build_dir/scan_chains_placed.txt.part $build_dir/scan_chains_placed.txt

foreach domain [dict keys $domain_roots] {
    puts "domain $domain: $chains($domain) chains, [llength $flops($domain)] flops, lengths spread $spread($domain)"
}

# Legalization and repair
# The new buffers stand at the pins and the inverters on their flops until legalized. repair_design
# then buffers the long wires from the scan pins to the chain ends. Without the clocks it would
# buffer the clock nets as well, ahead of the tree.
detailed_placement
read_sdc constraints/flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

save_stage 3_stitch
