# Clock trees, port budgets on the built tree, timing repair and spare cells
source flow/setup.tcl
open_stage $build_dir/3_stitch.odb
read_sdc constraints/flow.sdc
# The scan gates' test_mode and scan_en inputs are static in every mode, but free in these
# constraints, so the gating checks inferred on them are false here.
sta::set_gated_clk_checks_enabled 0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each domain has one root, the output of its controller or of the fabric mux, and its sinks lie
# behind that root through clock gates and, once the tree stands, its buffers.
set domain_roots {
    core u_core_clock_controller.u_clock_or
    port u_port_clock_controller.u_clock_or
    fabric u_fabric_clock_mux.u_clock_select
}

proc domain_sinks {root} {
    set sinks {}
    set pending [list [[[$::block findInst $root] findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
                lappend sinks $iterm
            } elseif {[string match ICG* [$master getName]]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

# Controllers at their sinks' centre
# Every sink then has about the same distance to the root, and only the leg from the clock pin to
# the controller is long. That leg is shared by all sinks, so it adds insertion but no skew.
foreach {domain root} $domain_roots {
    set x 0.0
    set y 0.0
    set sinks [domain_sinks $root]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set centre_x [expr {round($x / [llength $sinks])}]
    set centre_y [expr {round($y / [llength $sinks])}]
    set prefix [lindex [split $root .] 0].
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            $inst setLocation $centre_x $centre_y
            $inst setPlacementStatus PLACED
        }
    }
    puts [format "%s controller placed at %.1f %.1f um, %d sinks" $domain \
        [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $sinks]]
}

# Clock path cells
# The controllers' gates and every clock gate take the SLVT flavour and, in the controllers, a
# stronger drive. Together with SLVT tree buffers this takes about a tenth off the insertion delay.
set faster_masters {
    AND3x1_ASAP7_75t_L AND3x4_ASAP7_75t_SL
    OR2x2_ASAP7_75t_L OR2x6_ASAP7_75t_SL
    AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_SL
    ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_SL
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_SL
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set clock_cell [expr {[string match ICG* $master] || [string match u_*_clock_controller.u_clock_or $name] \
        || [string match u_*_clock_controller.u_scan_gate $name] || $name eq "u_fabric_clock_mux.u_clock_select"}]
    if {$clock_cell && [dict exists $faster_masters $master]} {
        $inst swapMaster [$db findMaster [dict get $faster_masters $master]]
        incr swapped
    }
}
puts "clock path cells swapped: $swapped"
detailed_placement

# SRAM clock pins off the tree
# The tree builder would give the ten SRAM clock pins a macro tree of their own, clocked well ahead
# of the registers, which costs hold buffers on every SRAM path. They join the register tree later.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        set root ""
        foreach {domain domain_root} $domain_roots {
            if {[[[$block findInst $domain_root] findITerm Y] getNet] eq $net} {
                set root $domain_root
            }
        }
        if {$root eq ""} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on a controller output"
        }
        lappend macro_clocks [list $iterm $root]
        $iterm disconnect
    }
}

# Tree
# SLVT BUFx12 keeps insertion low on these long branches. The builder's dummy loads are left
# out: they balanced the branches with about 2,900 cells that drive nothing.
# Left to choose, the builder took clusters of 10 sinks within 50 um, so that release 1.2 had 876
# leaf buffers on the ungated core and port trees for about 6,400 sinks, 7 a leaf. Those buffers
# drew 7.0 mW of the 12.4 mW clock power, most of it their own internal power. Larger clusters
# need fewer leaves for the same sinks, but cost skew, so the size is a setting of the stage and
# the builder chooses where none is given.
set clock_buffer [cell_name BUFx12f SLVT]
set cluster_args {}
if {[setting CTS_CLUSTER_SIZE ""] ne ""} {
    lappend cluster_args -sink_clustering_size [setting CTS_CLUSTER_SIZE ""] \
        -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER 50]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list [cell_name BUFx4f SLVT] [cell_name BUFx8 SLVT] $clock_buffer] \
    -sink_clustering_enable {*}$cluster_args -dont_use_dummy_load -repair_clock_nets
detailed_placement

# Scan clock into the core controller
# The builder roots scan_clk's small tree at the centroid of the three controllers' scan inputs,
# just west of the core controller, and gives the core controller a branch buffer shared with the
# port controller far to the south. In release 1.3's first run that detour put the core's shift
# insertion 29.5 ps above its functional one, against about 21 ps in earlier runs, and over the
# limit once the spare flops were on. The core controller's scan gate takes the root buffer's net.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_root_net ""
foreach iterm [$scan_port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set scan_root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$scan_root_net eq "" || $scan_root_net eq "NULL"} {
    error "scan_clk drives no root buffer"
}
set core_scan_input [[$block findInst u_core_clock_controller.u_scan_gate] findITerm A]
$core_scan_input disconnect
$core_scan_input connect $scan_root_net
puts "core controller scan input moved to [$scan_root_net getName]"

# SRAM clock pins on the register tree
# Each pin gets a leaf buffer of its own at the pin, a sibling of the nearest leaf buffer of its
# domain's ungated tree, so the SRAM is clocked like the flops around it. Hanging the pins on the
# branch nets above the leaves, as we did first, loaded those nets with 25 fF and a long wire
# each, and the leaf buffers on them arrived up to 80 ps after the rest of the tree, which was
# most of the skew. A small buffer beside the sibling leaf still left the SRAMs 30 to 40 ps late,
# because it drove the pin's 25 fF over 20 um.
proc ungated_leaves {root} {
    set leaves {}
    set pending [list [[[$::block findInst $root] findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm Y] getNet]
            lappend pending $next
            foreach load [$next getITerms] {
                if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}

set sram_buffer [$db findMaster $clock_buffer]
set sram_index 0
foreach entry $macro_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [ungated_leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no ungated leaf buffer of $root for [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$sram_index]
    set net [odb::dbNet_create $block sram_clock_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on %s, sibling of %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr sram_index
}
global_connect
detailed_placement

save_stage 4_1_tree

# Port budgets on the built tree
# The budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# Under scan_clk the flops' data inputs carry nothing that the functional clocks leave untimed.
# Shift takes the scan inputs, and capture runs only the fabric logic on scan_clk, on the same
# paths that fabric_clk times. Their hold is left to the functional clocks in this session, so
# that repair doesn't pad crossings that no mode clocks on one edge.
set data_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend data_pins [sta::find_pin [$inst getName]/D]
    }
}
set_false_path -hold -from [get_clocks scan_clk] -to $data_pins

# Insertion and skew
# Arrivals are read at the slow corner with its late derate, from the clock pin through the
# controller to every sink. In this constraint set scan_clk reaches the same sinks through the scan
# side of each controller, which is the shift mode's clock path. Capture uses the functional path.
proc clock_arrivals {iterm} {
    set pin [get_pins [$iterm getInst] [[$iterm getMTerm] getName]]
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

proc get_pins {inst pin} {
    return [sta::find_pin [$inst getName]/$pin]
}

sta::worst_slack_cmd max
set clock_report [open $build_dir/cts_clocks.txt w]
puts $clock_report [format "%-7s %-11s %-7s %6s %9s %9s %8s" domain clock corner sinks "min ps" "max ps" "skew ps"]
foreach {domain root} $domain_roots {
    set sinks [domain_sinks $root]
    array unset arrivals
    foreach iterm $sinks {
        dict for {clock corners} [clock_arrivals $iterm] {
            dict for {corner time} $corners {
                lappend arrivals($clock,$corner) $time
            }
        }
    }
    foreach key [lsort [array names arrivals]] {
        lassign [split $key ,] clock corner
        set times $arrivals($key)
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $clock_report [format "%-7s %-11s %-7s %6d %9.1f %9.1f %8.1f" $domain $clock $corner [llength $times] $low $high [expr {$high - $low}]]
    }
}
close $clock_report
puts [exec cat $build_dir/cts_clocks.txt]

proc second_stage {name} {
    foreach {first second} {sync_stage1 sync_stage2 retime_stage1 retime_stage2} {
        if {[string first $first $name] >= 0} {
            return [string map [list $first $second] $name]
        }
    }
    return ""
}

# Scan order by clock arrival
# Chains follow placement, but neighbours in a chain often sit on different clock gates whose
# arrivals differ by up to the tree's skew. A shift is safe for hold when it hands data to a flop
# clocked no later than its source. Sorting whole chains into 20 ps bands of arrival still left
# 18,500 hold endpoints, most of them steps inside a band. Each chain is therefore cut into the
# groups of flops that share a leaf clock net, whose arrivals lie within a few ps. The groups are
# sorted into 10 ps bands of falling shift-mode arrival and by placement inside a band, and each
# group keeps its placement order. Only a step up between two groups of one band can still need a
# hold buffer. A synchronizer's first stage keeps its place before its second.
set arrival_step 10.0
set arrival {}
foreach {domain root} $domain_roots {
    foreach iterm [domain_sinks $root] {
        set times [clock_arrivals $iterm]
        if {[dict exists $times scan_clk slow]} {
            dict set arrival [[$iterm getInst] getName] [dict get $times scan_clk slow]
        }
    }
}

set chains {}
set handle [open $build_dir/scan_chains_placed.txt]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
}
close $handle

proc chain_end_pin {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return $sink
        }
        set sink [$driver findITerm A]
        set net [$sink getNet]
    }
}

set description [open $build_dir/scan_chains.txt.part w]
puts $description "# chain position instance inverted"
dict for {chain names} $chains {
    # Units of one flop, or of a first stage and its second stage
    set units {}
    for {set index 0} {$index < [llength $names]} {incr index} {
        set name [lindex $names $index]
        set next [lindex $names [expr {$index + 1}]]
        if {$next ne "" && [second_stage $name] eq $next} {
            lappend units [list $name $next]
            incr index
        } else {
            lappend units [list $name]
        }
    }

    set groups {}
    set place 0
    foreach unit $units {
        set leaf [[[$block findInst [lindex $unit end]] findITerm CLK] getNet]
        dict lappend groups [$leaf getName] [list $place $unit]
        incr place
    }
    set keyed {}
    dict for {leaf members} $groups {
        set total 0.0
        foreach member $members {
            set name [lindex $member 1 end]
            set total [expr {$total + ([dict exists $arrival $name] ? [dict get $arrival $name] : 0.0)}]
        }
        set mean [expr {$total / [llength $members]}]
        lappend keyed [list [expr {-int($mean / $arrival_step)}] [lindex $members 0 0] $members]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        foreach member [lindex $item 2] {
            lappend ordered {*}[lindex $member 1]
        }
    }
    if {[second_stage [lindex $ordered end]] ne ""} {
        error "chain $chain would end on the first stage [lindex $ordered end]"
    }

    # Rewiring
    set head_net [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
    set end_pin [chain_end_pin "scan_out\[$chain\]"]
    foreach name $names {
        [[$block findInst $name] findITerm SI] disconnect
    }
    set net $head_net
    set position 0
    foreach name $ordered {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        puts $description "$chain\t$position\t$name\t[expr {$position % 2}]"
        set net [[$inst findITerm QN] getNet]
        incr position
    }
    $end_pin disconnect
    $end_pin connect $net
}
close $description
file rename -force $build_dir/scan_chains.txt.part $build_dir/scan_chains.txt

# Buffers that fed a chain step that no longer exists
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set removed 1
        }
    }
}
estimate_parasitics -placement

proc timing_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-12s %-4s  setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}
timing_summary "after tree"

# Repair
# Setup keeps a margin for routed wires. Hold is repaired at every corner, in practice the fast
# one, with a margin for the extracted parasitics and more at the SRAM data inputs and chain heads.
source flow/hold_margins.tcl
set_hold_margins
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
# The kit's HB delay cells give three to four times a small buffer's delay for its area. The
# platform bars every xp67 cell, so they are freed for hold repair alone.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_summary "after repair"

# Spare cells
# Groups of release 1.1's kinds, one cell in a hundred, placed before routing so that a later
# metal-only change finds them without moving a neighbour. The spare flops hang on core leaves
# with slack to spare.
source flow/eco_spares.tcl
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

# Spare flop clocks by arrival
# eco_spares.tcl hangs each spare flop on the nearest ungated core leaf with slack to spare. At the
# die's west and east edges the nearest such leaf can be 100 um away, and in release 1.3's first
# runs that wire made spare flops the core's latest sinks in shift, up to 13 ps after any register,
# and delayed the leaf's own sinks too. Every spare flop is hung again on the core leaf, gated or
# not, with slack to spare that gives the earliest estimated arrival: the leaf's latest arrival
# plus 0.3 ps for each micron from its buffer to the flop, about what the first runs showed.
proc shift_arrival {iterm} {
    set found [clock_arrivals $iterm]
    if {![dict exists $found scan_clk slow]} {
        error "no slow scan_clk arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [dict get $found scan_clk slow]
}

proc core_leaf_nets {root} {
    set leaves {}
    set pending [list [[[$::block findInst $root] findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
                incr flops
            }
        }
        if {$flops && [string match clknet_leaf_* [$net getName]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        lappend spare_flops $inst
        unset_dont_touch [get_cells [$inst getName]]
        [$inst findITerm CLK] disconnect
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set candidates {}
foreach net [core_leaf_nets [dict get $domain_roots core]] {
    set slacks [leaf_slacks $net]
    if {[llength $slacks] == 0} continue
    lassign $slacks hold setup
    if {$hold < 10 || $setup < 20} continue
    set arrival 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set arrival [expr {max($arrival, [shift_arrival $iterm])}]
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    lappend candidates [list $net $x $y $arrival]
}
set latest_estimate 0.0
foreach flop $spare_flops {
    lassign [$flop getLocation] flop_x flop_y
    set best -1
    set index 0
    foreach candidate $candidates {
        lassign $candidate net x y arrival
        set estimate [expr {$arrival + 0.3 * (abs($x - $flop_x) + abs($y - $flop_y)) / $dbu}]
        if {$best < 0 || $estimate < $best_estimate} {
            set best $index
            set best_estimate $estimate
        }
        incr index
    }
    if {$best < 0} {
        error "spares: no core clock leaf left for [$flop getName]"
    }
    [$flop findITerm CLK] connect [lindex $candidates $best 0]
    set_dont_touch [get_cells [$flop getName]]
    set candidates [lreplace $candidates $best $best]
    set latest_estimate [expr {max($latest_estimate, $best_estimate)}]
}
estimate_parasitics -placement
puts [format "spares: %d spare flops hung again by arrival, latest estimate %.1f ps in shift at SS" \
    [llength $spare_flops] $latest_estimate]

check_placement -verbose
timing_summary "after spares"
report_design_area

save_stage 4_cts
