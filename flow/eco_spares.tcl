# Spare cell groups for metal-only changes
set block [ord::get_db_block]

# Group contents
# Largest first, so that the flop gets the widest gap near the grid point. The kit has no MUX2
# cell, so a 2:1 mux is an AO22 with one of the two inverters on its select.
set group_cells {
    flop  SDFHx1
    ao22  AO22x1
    aoi21 AOI21x1
    oai21 OAI21x1
    nand2 NAND2x1
    nor2  NOR2x1
    buf   BUFx2
    inv0  INVx1
    inv1  INVx1
    tie   TIELOx1
}
set group_size [expr {[llength $group_cells] / 2}]
foreach {kind base} $group_cells {
    if {[[ord::get_db] findMaster [cell_name $base LVT]] eq "NULL"} {
        error "spares: no master [cell_name $base LVT]"
    }
}

# Keep-outs
# Macros with their halos, and the soft blockages at the macro pin edges, which are held for the
# hold buffers of the macro inputs.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows and occupied stretches
# Each stretch is a cell widened by the placement padding on both sides, as the detailed placer
# sees it. Padded cells may abut, so a spare needs its own padding clear of its neighbors'.
# Overlapping stretches are merged, so that each row's list is sorted and disjoint. The tables
# are global because the ECO stage may source this file inside a proc.
set ::spare_padding [expr {$::cell_padding * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set ::spare_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] \
        [$row getSpacing] [$row getOrient]]
    set ::spare_taken([$box yMin]) {}
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr standard_cells
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[info exists ::spare_taken($y)]} {
            lappend ::spare_taken($y) [list [expr {[$box xMin] - $::spare_padding}] [expr {[$box xMax] + $::spare_padding}]]
        }
    }
}
foreach box $keepouts {
    lassign $box x_min y_min x_max y_max
    foreach y [array names ::spare_taken] {
        if {$y + $row_height > $y_min && $y < $y_max} {
            lappend ::spare_taken($y) [list $x_min $x_max]
        }
    }
}
foreach y [array names ::spare_taken] {
    set merged {}
    foreach stretch [lsort -integer -index 0 $::spare_taken($y)] {
        lassign $stretch taken_min taken_max
        if {[llength $merged] && $taken_min <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $taken_max)}]
        } else {
            lappend merged $stretch
        }
    }
    set ::spare_taken($y) $merged
}

proc in_microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Nearest legal spot
# The free site closest to the target within reach, searched row by row outward from it. The
# cell is placed there and its padded stretch is marked taken.
proc place_spare {inst x_target y_target reach rows} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set padding $::spare_padding
    set best_cost [expr {2 * $reach}]
    set best {}
    foreach y $rows {
        set dy [expr {abs($y + $height / 2 - $y_target)}]
        if {$dy >= $best_cost} break
        set taken $::spare_taken($y)
        set first [expr {max(0, [lsearch -bisect -integer -index 0 $taken [expr {$x_target - $reach}]])}]
        set before [expr {$first > 0 ? [lindex $taken $first-1 1] : 0}]
        foreach segment [dict get $::spare_segments $y] {
            lassign $segment row_min row_max origin step orient
            set left [expr {max($row_min, $before)}]
            foreach stretch [concat [lrange $taken $first end] [list [list $row_max $row_max]]] {
                lassign $stretch taken_min taken_max
                if {$taken_max <= $left} continue
                set right [expr {min($taken_min, $row_max)}]
                set low [expr {int(ceil(double($left + $padding - $origin) / $step))}]
                set high [expr {int(floor(double($right - $padding - $width - $origin) / $step))}]
                if {$low <= $high} {
                    set site [expr {round(double($x_target - $width / 2 - $origin) / $step)}]
                    set site [expr {min(max($site, $low), $high)}]
                    set x [expr {$origin + $site * $step}]
                    set cost [expr {abs($x + $width / 2 - $x_target) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $x $y $orient]
                    }
                }
                set left [expr {max($left, $taken_max)}]
                if {$left >= $row_max || $left > $x_target + $reach} break
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName] within [in_microns $reach] um"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::spare_taken($y) [list [expr {$x - $padding}] [expr {$x + $width + $padding}]]
    set ::spare_taken($y) [lsort -integer -index 0 $::spare_taken($y)]
}

# Grid
# The pitch gives about one spare in a hundred standard cells over the area left free by the
# keep-outs. Grid points that fall in a keep-out get no group.
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach box $keepouts {
    lassign $box x_min y_min x_max y_max
    set width [expr {min($x_max, [$core xMax]) - max($x_min, [$core xMin])}]
    set height [expr {min($y_max, [$core yMax]) - max($y_min, [$core yMin])}]
    set free_area [expr {$free_area - double(max(0, $width)) * max(0, $height)}]
}
set group_target [expr {max(1, round(0.01 * $standard_cells / $group_size))}]
set pitch [expr {sqrt($free_area / $group_target)}]
set columns [expr {max(1, round([$core dx] / $pitch))}]
set rows [expr {max(1, round([$core dy] / $pitch))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $rows}]
set reach [expr {min($pitch_x, $pitch_y) / 2}]
set row_ys [lsort -integer [dict keys $::spare_segments]]

# Groups
set groups {}
set kind_counts [dict create]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x_target [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
        set y_target [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
        set blocked 0
        foreach box $keepouts {
            lassign $box x_min y_min x_max y_max
            if {$x_target >= $x_min && $x_target < $x_max && $y_target >= $y_min && $y_target < $y_max} {
                set blocked 1
            }
        }
        if {$blocked} continue

        set group [format spare_g%03d [llength $groups]]
        set nearby {}
        foreach y $row_ys {
            if {abs($y + $row_height / 2 - $y_target) < $reach} {
                lappend nearby [list $y [expr {abs($y + $row_height / 2 - $y_target)}]]
            }
        }
        set nearby [lmap entry [lsort -integer -index 1 $nearby] { lindex $entry 0 }]

        # Cells, placed and tied
        set tie_net [odb::dbNet_create $block ${group}_low]
        set members {}
        foreach {kind base} $group_cells {
            set master [[ord::get_db] findMaster [cell_name $base LVT]]
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            place_spare $inst $x_target $y_target $reach $nearby
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                if {$kind eq "flop" && [$mterm getSigType] eq "CLOCK"} continue
                if {[$mterm getIoType] eq "INPUT" || $kind eq "tie"} {
                    $iterm connect $tie_net
                }
            }
            dict incr kind_counts [$master getName]
            lappend members $inst
        }
        lappend groups [list $group $column $row $x_target $y_target $members]
    }
}

# Spare flop clocks
# Sign-off wants every register clocked, so each spare flop hangs on a nearby core clock leaf. The
# extra load delays that leaf a little, so only leaves whose flops have 10 ps of hold and 20 ps of
# setup slack to spare qualify, and each takes one spare at most.
proc leaf_slacks {net} {
    set hold 1e9
    set setup 1e9
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr sinks
        foreach other [$inst getITerms] {
            set mterm [$other getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            set pin [sta::find_pin [$inst getName]/[$mterm getName]]
            foreach {limit property} {hold slack_min setup slack_max} {
                set slack [get_property $pin $property]
                if {$slack ne "" && $slack ne "INF" && $slack < [set $limit]} {
                    set $limit $slack
                }
            }
        }
    }
    if {$sinks == 0} {
        return {}
    }
    return [list $hold $setup [expr {$x / $sinks}] [expr {$y / $sinks}]]
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clock_regs [$net getName]]} continue
    set slacks [leaf_slacks $net]
    if {[llength $slacks] == 0} continue
    lassign $slacks hold setup x y
    if {$hold >= 10 && $setup >= 20} {
        dict set leaves [$net getName] [list $net $x $y]
    }
}
set clocked 0
foreach entry $groups {
    set flop [lindex $entry 5 0]
    lassign [$flop getLocation] flop_x flop_y
    set best {}
    set best_distance 1e18
    dict for {name leaf} $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no core clock leaf left for [$flop getName]"
    }
    [$flop findITerm CLK] connect [lindex [dict get $leaves $best] 0]
    dict unset leaves $best
    incr clocked
}
puts "spares: $clocked spare flops clocked from core clock leaves with slack to spare"

# Supplies and protection
# dont_touch keeps repair and the dead-gate sweep off the spares and their tie nets, because
# none of them has a load yet. It comes after global_connect, which skips dont_touch cells
# (ODB-0383), and a later change must unset it before it rewires a spare.
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# Report
set spare_report [setting SPARE_REPORT $::build_dir/eco_spares.txt]
set spare_count [expr {[llength $groups] * $group_size}]
file mkdir [file dirname $spare_report]
set handle [open $spare_report.part w]
puts $handle "# Spare cells of [$block getName], one group at each grid point clear of the keep-outs"
puts $handle "standard_cells $standard_cells"
puts $handle "spare_cells $spare_count"
puts $handle "groups [llength $groups]"
puts $handle "grid_columns $columns"
puts $handle "grid_rows $rows"
puts $handle "pitch_um [in_microns $pitch_x] [in_microns $pitch_y]"
puts $handle "core_um [in_microns [$core xMin]] [in_microns [$core yMin]] [in_microns [$core xMax]] [in_microns [$core yMax]]"
foreach box $keepouts {
    puts $handle "keepout_um [join [lmap value $box { in_microns $value }]]"
}
puts $handle "# kind master count"
dict for {master count} $kind_counts {
    puts $handle "kind $master $count"
}
puts $handle "# group name column row grid_x_um grid_y_um x_min_um y_min_um x_max_um y_max_um cells farthest_um"
foreach entry $groups {
    lassign $entry group column row x_target y_target members
    set x_min [$core xMax]
    set y_min [$core yMax]
    set x_max 0
    set y_max 0
    set farthest 0
    foreach inst $members {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x_target) + abs(([$box yMin] + [$box yMax]) / 2 - $y_target)}]
        set farthest [expr {max($farthest, $distance)}]
    }
    puts $handle [join [list group $group $column $row [in_microns $x_target] [in_microns $y_target] \
        [in_microns $x_min] [in_microns $y_min] [in_microns $x_max] [in_microns $y_max] [llength $members] [in_microns $farthest]]]
}
close $handle
file rename -force $spare_report.part $spare_report
puts "spares: $spare_count cells in [llength $groups] groups of $group_size, grid $columns x $rows at [in_microns $pitch_x] x [in_microns $pitch_y] um, report $spare_report"
