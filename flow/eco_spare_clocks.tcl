# Spare flop clocks beside their leaf buffer, an edit of the timing ECO's repair step (ECO_EDIT)
# The tree stage hangs each spare flop on the core leaf, gated or not, that gives it the earliest
# estimated clock arrival. Release 1.3's leaves of earliest arrival are the trace pipe's gated
# leaves, and some of them lie over 100 um from the spare flop that they took: the last stretch of
# wire slowed the edge at the flop's clock pin to 76 ps at TT, over the specification's clock slew
# limit of 60 ps. Each spare flop that lies more than SPARE_CLOCK_DISTANCE um (Manhattan, cell
# origins) from its leaf buffer is hung on the nearest leaf buffer of the same clocks that has no
# spare flop yet, whose sinks keep slack to spare, and whose estimated arrival in shift keeps the
# flop no later than the latest register of the core. The old and the new leaf net lose their
# wires and are routed again with the repair's nets.
#
# Sourced by flow/eco.tcl after the repair, with the routed parasitics and flow constraints loaded.
# It appends the nets whose wires it removed to ::eco_edit_nets. ECO_EDIT_DRY=1 prints the choice
# and changes nothing.

set spare_distance [setting SPARE_CLOCK_DISTANCE 60]
set spare_dry [setting ECO_EDIT_DRY 0]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Clock arrivals at a pin, as clock -> corner -> ps, read from the propagated clock paths
proc spare_arrivals {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "spare clocks: no pin $pin_name"
    }
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\) clk_src } [$path tag] -> corner clock]} continue
            dict set found $clock $corner [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    return $found
}

proc spare_is_flop {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match *DFF* $master]}]
}

# Worst hold and setup slack at the data inputs of a leaf's sinks, in ps (the SDC's unit)
proc spare_leaf_slacks {net} {
    set hold 1e9
    set setup 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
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
    return [list $hold $setup]
}

sta::worst_slack_cmd max

# Spare flops and their present leaves
set spare_flops {}
foreach inst [$spare_block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        lappend spare_flops $inst
    }
}
if {[llength $spare_flops] == 0} {
    error "spare clocks: the database has no spare flops"
}

# Leaf nets: clock nets named by the tree builder whose driver is a buffer and whose loads include
# flops, with the clocks that reach their first flop, their latest shift arrival at the slow
# corner, and whether a spare flop hangs on them already
set leaves {}
set latest_register 0.0
foreach net [$spare_block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    set flops {}
    set spare 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[spare_is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            if {[string match spare_*_flop [$inst getName]]} {
                set spare 1
            } else {
                lappend flops $inst
            }
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $flops] == 0} continue
    set arrival 0.0
    set clocks {}
    foreach flop $flops {
        set found [spare_arrivals [$flop getName]/CLK]
        if {$clocks eq ""} {
            set clocks [lsort [dict keys $found]]
        }
        if {[dict exists $found scan_clk slow]} {
            set arrival [expr {max($arrival, [dict get $found scan_clk slow])}]
        }
    }
    if {[lsearch $clocks scan_clk] >= 0} {
        set latest_register [expr {max($latest_register, $arrival)}]
    }
    lassign [$driver getLocation] x y
    dict set leaves [$net getName] [list $net $driver $x $y $clocks $arrival $spare]
}
puts [format "spare clocks: %d leaf nets, latest register in shift at SS %.1f ps" [dict size $leaves] $latest_register]

set moved 0
foreach flop $spare_flops {
    set iterm [$flop findITerm CLK]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL"} {
        error "spare clocks: [$flop getName]/CLK has no net"
    }
    set old_driver ""
    foreach other [$old_net getITerms] {
        if {[$other isOutputSignal]} {
            set old_driver [$other getInst]
        }
    }
    if {$old_driver eq ""} {
        error "spare clocks: [$old_net getName] has no driver"
    }
    lassign [$flop getLocation] flop_x flop_y
    lassign [$old_driver getLocation] x y
    set distance [expr {double(abs($x - $flop_x) + abs($y - $flop_y)) / $spare_dbu}]
    if {$distance <= $spare_distance} continue
    set clocks [lsort [dict keys [spare_arrivals [$flop getName]/CLK]]]

    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net driver x y leaf_clocks arrival spare
        if {$spare || $leaf_clocks ne $clocks} continue
        set leaf_distance [expr {double(abs($x - $flop_x) + abs($y - $flop_y)) / $spare_dbu}]
        if {$best ne "" && $leaf_distance >= $best_distance} continue
        if {$arrival + 0.3 * $leaf_distance > $latest_register} continue
        lassign [spare_leaf_slacks $net] hold setup
        if {$hold < 10 || $setup < 20} continue
        set best $name
        set best_distance $leaf_distance
        set best_slacks [list $hold $setup]
    }
    if {$best eq ""} {
        error "spare clocks: no leaf for [$flop getName] ([join $clocks { }])"
    }
    if {$best_distance >= $distance} {
        puts [format "spare clocks: %s stays on %s (%.1f um), no leaf nearer" [$flop getName] [$old_net getName] $distance]
        continue
    }
    lassign [dict get $leaves $best] new_net new_driver
    puts [format "spare clocks: %s from %s (%.1f um) to %s (%.1f um), its sinks' hold %.1f ps, setup %.1f ps" \
        [$flop getName] [$old_net getName] $distance $best $best_distance {*}$best_slacks]
    dict set leaves $best [lreplace [dict get $leaves $best] 6 6 1]
    incr moved
    if {$spare_dry} continue

    unset_dont_touch [get_cells [$flop getName]]
    $iterm disconnect
    $iterm connect $new_net
    set_dont_touch [get_cells [$flop getName]]
    foreach net [list $old_net $new_net] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend ::eco_edit_nets [$net getName]
    }
}
puts "spare clocks: $moved spare flops hung on a nearer leaf"
