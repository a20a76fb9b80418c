# Holds the placed design to the floorplan and scan plan; run with openroad -exit from the project root
source flow/setup.tcl

set failures 0
proc verdict {name passed detail} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc open_database {path} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

set floorplan [open_database [setting FLOORPLAN_DATABASE $build_dir/2_floorplan.odb]]
set block [open_database $build_dir/[setting PLACED_DATABASE 3_place].odb]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Outline
set die [$block getDieArea]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
verdict outline [expr {abs($die_width - 2 * $die_height) < 0.01}] \
    [format "die %.2f x %.2f um, width over height %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

# Starting utilization
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start [expr {$used / [box_area [$floorplan getCoreArea]]}]
# A later release on the same outline with fewer cells starts below the plan, so it asks only
# that the plan's utilization is not exceeded.
set bound [setting UTILIZATION_BOUND band]
if {$bound eq "band"} {
    verdict utilization [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%% at the floorplan (plan %.0f%% +- %.0f)" [expr {100 * $start}] \
            [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} elseif {$bound eq "ceiling"} {
    verdict utilization [expr {$start <= $target_utilization + $utilization_tolerance}] \
        [format "%.2f%% at the floorplan (plan at most %.0f%% + %.0f)" [expr {100 * $start}] \
            [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
    error "UTILIZATION_BOUND must be band or ceiling, not $bound"
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [box_area [$inst getBBox]]}]
}
puts [format "      placed utilization %.2f%% with taps and buffers" [expr {100 * $placed_area / [box_area [$block getCoreArea]]}]]

# Macros
# A queue belongs to the slice of its port and to the south band, a route table to the upper half,
# centred over its four inputs at a quarter or three quarters of the width.
set slice_width [expr {$die_width / 8}]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
        lappend macro_faults "$name is turned ($orientation)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 {
            if {![regexp {g_port\\?\[(\d)} $name -> port]} {
                lappend macro_faults "$name names no port"
            } elseif {$left < $port * $slice_width || $right > ($port + 1) * $slice_width} {
                lappend macro_faults [format "%s spans x %.1f to %.1f, outside slice %d" $name $left $right $port]
            }
            if {$top > 0.4 * $die_height} {
                lappend macro_faults [format "%s reaches y %.1f, above the south band" $name $top]
            }
        }
        fakeram_256x64 {
            if {![regexp {route_lookup(\d)} $name -> copy]} {
                lappend macro_faults "$name names no copy"
                continue
            }
            set centre [expr {($left + $right) / 2}]
            set planned [expr {(2 * $copy + 1) * $die_width / 4}]
            if {abs($centre - $planned) > $die_width / 16} {
                lappend macro_faults [format "%s centred at x %.1f, planned %.1f" $name $centre $planned]
            }
            if {$bottom < $die_height / 2} {
                lappend macro_faults [format "%s starts at y %.1f, below the upper half" $name $bottom]
            }
        }
        default {
            lappend macro_faults "$name is not a planned macro"
        }
    }
}
verdict macros [expr {[llength $macros] == 10 && ![llength $macro_faults]}] \
    "[llength $macros] macros[expr {[llength $macro_faults] ? ": [join $macro_faults {; }]" : ", all upright and in their regions"}]"

# Keep-outs
# Each macro needs its halo, and no cell may stand inside it.
set halo [expr {round($macro_halo * $dbu)}]
set keepout_faults {}
set zones {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set own [$inst getHalo]
    if {$own eq "NULL" || [$own xMin] < $halo || [$own yMin] < $halo || [$own xMax] < $halo || [$own yMax] < $halo} {
        lappend keepout_faults "$name has no halo of $macro_halo um"
    }
    lappend zones [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_zone {box zone} {
    lassign $zone name left bottom right top
    return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}

# Global placement overlaps cells and ignores rows, so on its database the rows, which the
# legalizer keeps to, must stay out of the keep-outs. A legalized database is held to its cells.
set global_placement [expr {[setting PLACED_DATABASE 3_place] eq "3_gpl"}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach zone $zones {
        if {[in_zone [$inst getBBox] $zone]} {
            incr intruders
            if {!$global_placement && $intruders <= 5} {
                lappend keepout_faults "[$inst getName] inside the keep-out of [lindex $zone 0]"
            }
        }
    }
}
set row_faults 0
foreach row [$block getRows] {
    foreach zone $zones {
        if {[in_zone [$row getBBox] $zone]} {
            if {[incr row_faults] <= 5} {
                lappend keepout_faults "row [$row getName] inside the keep-out of [lindex $zone 0]"
            }
        }
    }
}
if {$global_placement} {
    set clear "a $macro_halo um halo around every macro, no row inside, $intruders cells left for the legalizer to move out"
} else {
    set clear "a $macro_halo um halo around every macro, no row inside, clear of cells"
}
verdict keep-outs [expr {![llength $keepout_faults]}] \
    [expr {[llength $keepout_faults] ? "$intruders cells and $row_faults rows intrude: [join $keepout_faults {; }]" : $clear}]

# Pins
# rx and tx bits of port p sit on the south edge within its slice, as do port_clk and port_rst_n.
# The trace bus enters on the upper west edge and leaves on the upper east edge. Every other pin is
# on the north edge.
proc planned_edge {name} {
    if {[regexp {^(rx|tx)_} $name] || $name in {port_clk port_rst_n}} {
        return south
    }
    if {[string match trace_in_* $name]} {
        return west
    }
    if {[string match trace_out_* $name]} {
        return east
    }
    return north
}

set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend pin_faults "$name is not placed"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set edges {}
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    set planned [planned_edge $name]
    if {$edges ne [list $planned]} {
        lappend pin_faults "$name on [expr {[llength $edges] ? [join $edges] : "no edge"}], planned $planned"
        continue
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(rx|tx)_(data|valid)\[(\d+)\]$} $name -> side kind bit]} {
        set port [expr {$kind eq "data" ? $bit / 64 : $bit}]
        if {$x < $port * $slice_width || $x > ($port + 1) * $slice_width} {
            lappend pin_faults [format "%s at x %.2f, outside slice %d" $name $x $port]
        }
    }
    if {[string match trace_* $name] && $y < $die_height / 2} {
        lappend pin_faults [format "%s at y %.2f, below the north band" $name $y]
    }
}
verdict pins [expr {$pin_count > 0 && ![llength $pin_faults]}] \
    "$pin_count signal pins[expr {[llength $pin_faults] ? ", [llength $pin_faults] misplaced: [join [lrange $pin_faults 0 9] {; }]" : " on their planned edges and slices"}]"

# Scan
# Every flop is a scan flop except the reset synchronizers' asynchronous-clear stages and the
# controllers' flops on a raw clock pin. The clock is traced back through buffers and inverters.
# Spare flops (spare_gNNN_flop) are scan flops on no chain, with every input but the clock tied
# to their group's tie net, and are counted apart.
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count 0
set spare_count 0
set kept {}
set scan_faults {}
set open_scan_inputs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [regexp {^(spare_g\d+)_flop$} [$inst getName] -> group]} {
        incr spare_count
        foreach pin {D SE SI} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
                lappend scan_faults "spare [$inst getName] $pin is not on ${group}_low"
            }
        }
        continue
    }
    if {[regexp {^SDF} $master]} {
        incr scan_count
        set enable_net [[$inst findITerm SE] getNet]
        if {$enable_net eq "NULL" || ($enable_net ne $scan_enable && [clock_source $enable_net] ne "scan_en")} {
            lappend scan_faults "[$inst getName] SE is not on scan_en"
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_scan_inputs
        }
        continue
    }
    if {![regexp {^(DFF|DHL|DLL)} $master]} {
        continue
    }
    if {[string match DFFASRHQN* $master]} {
        lappend kept "[$inst getName] (asynchronous clear)"
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source in {core_clk port_clk}} {
        lappend kept "[$inst getName] (raw $source)"
        continue
    }
    lappend scan_faults "[$inst getName] ($master) is not a scan flop"
}
verdict scan [expr {$scan_count > 0 && ![llength $scan_faults]}] \
    "$scan_count scan flops, [llength $kept] kept as planned, $spare_count spare flops[expr {[llength $scan_faults] ? ", [llength $scan_faults] faults: [join [lrange $scan_faults 0 9] {; }]" : ""}]"
foreach entry [lsort $kept] {
    puts "      kept $entry"
}
if {$open_scan_inputs} {
    puts "      $open_scan_inputs scan inputs wait for chain stitching"
}

# Routing layers
set tech [[$block getDataBase] getTech]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set bottom_level [[$tech findLayer M1] getRoutingLevel]
set top_level [[$tech findLayer M7] getRoutingLevel]
set lowest_name [expr {$lowest > 0 ? [[$tech findRoutingLayer $lowest] getName] : "unset"}]
set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "unset"}]
verdict routing-layers [expr {$lowest >= $bottom_level && $lowest <= $top_level && $highest == $top_level}] \
    "signal routing from $lowest_name to $highest_name (M1 to M7 at most, top M7)"

# Supply connections
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply [expr {![llength $unpowered]}] \
    [expr {[llength $unpowered] ? "[llength $unpowered] supply pins open: [join [lrange $unpowered 0 9] {; }]" : "every supply pin is on a net"}]

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
