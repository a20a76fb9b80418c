# Release 2.0 flavour swap on the routed database
# LVT and SLVT cells with slack to spare become RVT, which leaks a fraction as much at SS. The
# kit's three flavours share every footprint and pin shape, so the wires stay as routed. Clock
# cells keep their flavour, because SLVT on the trunk, the controllers and the scan branch keeps
# shift insertion under its limit.
source flow/setup.tcl
open_stage $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
sta::set_gated_clk_checks_enabled 0

# Under scan_clk the flops' data inputs carry nothing that the functional clocks leave untimed.
set data_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend data_pins [sta::find_pin [$inst getName]/D]
    }
}
set_false_path -hold -from [get_clocks scan_clk] -to $data_pins

# The ECO stage's extraction of this database. Extraction here would drop the router's patches
# from the database that this stage saves.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}

set db [ord::get_db]
set block [ord::get_db_block]

proc timing_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-12s %-4s  setup WNS %8.1f ps  hold WNS %8.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

# Leakage of the whole block at SS, from the power report's total line
proc leakage_at_slow {} {
    sta::redirect_string_begin
    report_power -scene slow -digits 6
    set report [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+} $report -> leakage]} {
        error "swap: no total line in the power report"
    }
    return $leakage
}

proc worst {values} {
    return [tcl::mathfunc::min {*}$values]
}

timing_summary "before swap"
set setup_start [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_start [sta::worst_slack_scene [sta::find_scene fast] min]

# Clock cells
# Every cell that the clock network passes through, found from the clock roots through buffers,
# inverters, gates and the controllers, keeps its flavour. So do the spares, which a later
# metal-only change may wire into any path.
set clock_cells [dict create]
set pending {}
foreach port {core_clk port_clk fabric_clk scan_clk} {
    lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]} continue
        if {[dict exists $clock_cells [$inst getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "swap: [dict size $clock_cells] clock cells keep their flavour"

# Candidates by slack
# A cell is a candidate when the worst setup slack at SS through its pins is at least the margin,
# and its hold slack at FF at least the hold margin. Flops count too: an RVT flop is slower from
# its clock and needs more setup and hold, which its pins' slacks then show.
set setup_margin [expr {[setting SWAP_SETUP_MARGIN 60] * 1e-12}]
set hold_margin [expr {[setting SWAP_HOLD_MARGIN 15] * 1e-12}]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
    if {[dict exists $clock_cells $name] || [string match spare_* $name]} continue
    if {[string match TAP* $master] || [string match FILL* $master] || [string match DECAP* $master]} continue
    set target [$db findMaster ${base}_ASAP7_75t_R]
    if {$target eq "NULL"} continue
    set setup_slacks {}
    set hold_slacks {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "INF" && $setup ne ""} { lappend setup_slacks $setup }
        if {$hold ne "INF" && $hold ne ""} { lappend hold_slacks $hold }
    }
    if {![llength $setup_slacks]} continue
    set setup [worst $setup_slacks]
    set hold [expr {[llength $hold_slacks] ? [worst $hold_slacks] : 1.0}]
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
        lappend candidates [list $name $setup $target [$inst getMaster]]
    }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "swap: [llength $candidates] LVT and SLVT cells with [expr {$setup_margin * 1e12}] ps of setup and [expr {$hold_margin * 1e12}] ps of hold to spare"

set leakage_before [leakage_at_slow]

# Swap in batches, most slack first
# A batch goes back if it leaves worst setup at SS under the design floor (40 ps, or the start's
# if that is less) or worst hold at FF under 5 ps (or the start's if that is less). It is then
# tried in halves, and a batch that passes lets the next one double again. A batch that fails at
# the smallest size ends the swap, since every cell after it has less slack, and those cells keep
# their flavour.
set setup_floor [expr {min($setup_start, [setting SWAP_SETUP_FLOOR 40] * 1e-12)}]
set hold_floor [expr {min($hold_start, [setting SWAP_HOLD_FLOOR 5] * 1e-12)}]
set largest [setting SWAP_BATCH 4000]
set smallest [setting SWAP_SMALLEST_BATCH 64]
set batch $largest
set swapped 0
set returned 0
set index 0
while {$index < [llength $candidates]} {
    set group [lrange $candidates $index [expr {$index + $batch - 1}]]
    foreach entry $group {
        lassign $entry name slack target original
        [$block findInst $name] swapMaster $target
    }
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold [sta::worst_slack_scene [sta::find_scene fast] min]
    puts [format "swap: %5d cells from %5d, setup %.1f ps, hold %.1f ps" [llength $group] $index \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
        incr swapped [llength $group]
        incr index [llength $group]
        set batch [expr {min($largest, 2 * $batch)}]
    } else {
        foreach entry $group {
            lassign $entry name slack target original
            [$block findInst $name] swapMaster $original
        }
        if {$batch <= $smallest} {
            set returned [expr {[llength $candidates] - $index}]
            break
        } else {
            set batch [expr {max($smallest, $batch / 2)}]
        }
    }
}

set leakage_after [leakage_at_slow]
timing_summary "after swap"
puts [format "swap: %d cells to RVT, %d kept; leakage at SS %.1f uW before, %.1f uW after" \
    $swapped $returned [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]

save_stage 5_eco
