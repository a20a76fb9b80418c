# Metal-only ECO: the decode of scripts/eco_decode.py built from free spare cells
# No cell is added, moved or resized. Spare inputs leave their group's tie net for the taps, and
# each changed register input takes an AO22 that ORs the decode into its old value.
source flow/setup.tcl
set start_database [setting ECO_START $build_dir/start.odb]
set start_spef [setting ECO_START_SPEF $build_dir/start.spef]
source [setting ECO_DECODE $build_dir/eco_decode.tcl]
set report_file $build_dir/eco_rewire.txt
set changed_file $build_dir/eco_nets.txt
set signature_file $build_dir/eco_wires.txt

foreach file {eco_rewired.odb eco_patched.def eco_nets.txt eco_wires.txt eco_endpoints.txt eco_spares_used.txt} {
    file delete $build_dir/$file
}
set report [open $report_file.part w]
proc note {text} {
    puts $text
    puts $::report $text
}

# Margins of the flow's repair after routing, in the SDC's picoseconds
set setup_margin 10
set slew_margin 0.15

open_stage $start_database
set block [ord::get_db_block]
set db [ord::get_db]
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
set_routing_layers -signal M2-M7 -clock M4-M7

proc timing_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        note [format "%-12s %-4s  setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    note [format "%-12s slew violations %d, capacitance violations %d" $label \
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

proc microns {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

# Free spares
# A spare is found by its name, spare_gNNN_KIND, and is free while every input is on its group's
# tie net and its output drives nothing.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} continue
    if {$kind in {flop tie}} continue
    set tie [$block findNet ${group}_low]
    if {$tie eq "NULL"} {
        error "rewire: group $group has no tie net"
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $tie} {
            set free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] > 1} {
            set free 0
        }
    }
    if {$free} {
        dict set groups $group $kind $inst
    }
}
note "spares: [dict size $groups] groups with free cells"

# Nearest group that still has every kind asked for
proc nearest_group {point kinds taken} {
    set best ""
    set best_distance 1e18
    dict for {group cells} $::groups {
        set ok 1
        foreach kind $kinds {
            if {![dict exists $cells $kind] || [dict exists $taken $group/$kind]} {
                set ok 0
            }
        }
        if {!$ok} continue
        set here [centre [dict get $cells [lindex $kinds 0]]]
        set length [distance $point $here]
        if {$length < $best_distance} {
            set best $group
            set best_distance $length
        }
    }
    if {$best eq ""} {
        error "rewire: no spare group has a free [join $kinds {, }]"
    }
    return $best
}

# Decode template
# The AO22 of each changed input takes the old value on A1 and A2 and the decode on B1 and B2,
# which carry two halves of the AND of the terms. A half of two terms of the same polarity is a
# NOR2 of complements or an inverted NAND2; a single negative term is inverted.
set positive {}
set negative {}
foreach term $eco_terms {
    lassign $term polarity nets
    if {$polarity} {
        lappend positive $term
    } else {
        lappend negative $term
    }
}
set halves {}
while {[llength $negative] >= 2 && [llength $halves] + [llength $positive] + [llength $negative] > 2} {
    lappend halves [list nor2 [lrange $negative 0 1]]
    set negative [lrange $negative 2 end]
}
while {[llength $positive] >= 2 && [llength $halves] + [llength $positive] + [llength $negative] > 2} {
    lappend halves [list and2 [lrange $positive 0 1]]
    set positive [lrange $positive 2 end]
}
foreach term $positive {
    lappend halves [list direct [list $term]]
}
foreach term $negative {
    lappend halves [list inverted [list $term]]
}
if {[llength $halves] == 1} {
    lappend halves [lindex $halves 0]
}
if {[llength $halves] != 2} {
    error "rewire: [llength $eco_terms] terms do not fit the AO22's two inputs"
}
set decode_kinds {}
foreach half $halves {
    switch [lindex $half 0] {
        nor2 { lappend decode_kinds nor2 }
        and2 { lappend decode_kinds nand2 inv }
        inverted { lappend decode_kinds inv }
    }
}
set inverters [llength [lsearch -all $decode_kinds inv]]
if {$inverters > 2} {
    error "rewire: the decode needs $inverters inverters, a group has two"
}
set decode_kinds [lsearch -all -inline -not $decode_kinds inv]
for {set index 0} {$index < $inverters} {incr index} {
    lappend decode_kinds inv$index
}

# Groups
# Each changed register takes the AO22 of the group nearest to it. The decode cells come from
# the group nearest to the registers' middle that has them all.
set taken {}
set endpoint_cells {}
set middle {0 0}
foreach endpoint $eco_endpoints {
    lassign $endpoint inst_name pin old_net
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "rewire: register $inst_name is not in the start"
    }
    set point [centre $inst]
    set group [nearest_group $point ao22 $taken]
    dict set taken $group/ao22 1
    lappend endpoint_cells [list $inst $pin $old_net [dict get $groups $group ao22]]
    set middle [list [expr {[lindex $middle 0] + [lindex $point 0] / [llength $eco_endpoints]}] \
        [expr {[lindex $middle 1] + [lindex $point 1] / [llength $eco_endpoints]}]]
}
set decode_group [expr {[llength $decode_kinds] ? [nearest_group $middle $decode_kinds $taken] : ""}]
foreach kind $decode_kinds {
    dict set taken $decode_group/$kind 1
}
set used {}
foreach key [dict keys $taken] {
    lassign [split $key /] group kind
    lappend used [dict get $groups $group $kind]
}

# Protection off
# dont_touch comes off each used spare and its group's tie net, which OpenDB would not let a pin
# leave otherwise. The tie nets get it back once the rewiring is done.
set tie_nets {}
foreach inst $used {
    $inst setDoNotTouch 0
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    set tie [$block findNet ${group}_low]
    $tie setDoNotTouch 0
    dict set tie_nets [$tie getName] $tie
}

# Timing before the change
# Sign-off's extraction of the start for every net. The candidate taps are also timed on
# placement estimates, before and after the branch, and the change of slack and slew is added
# to what the extraction gives.
# Worst setup slack and slew over the net's own loads, spares left out, so that a branch is
# judged by what it does to the paths that were there
proc tap_timing {net} {
    set slack 1e9
    set slew 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match {spare_g*} [[$iterm getInst] getName]]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set value [get_property $pin slack_max]
        if {$value ne "" && $value ne "INF" && $value < $slack} {
            set slack $value
        }
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    return [list $slack $slew]
}

set slew_limit [setting ECO_SLEW_LIMIT 320]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}
timing_summary "start"
set candidate_nets {}
foreach term $eco_terms {
    foreach name [lindex $term 1] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "rewire: tap $name is not in the start"
        }
        dict set candidate_nets $name $net
    }
}
foreach endpoint $eco_endpoints {
    set name [lindex $endpoint 2]
    dict set candidate_nets $name [$block findNet $name]
}
set extracted {}
dict for {name net} $candidate_nets {
    dict set extracted $name [tap_timing $net]
}
estimate_parasitics -placement
set estimated {}
dict for {name net} $candidate_nets {
    dict set estimated $name [tap_timing $net]
}

# Rewiring
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rewire: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set net_count 0
proc new_net {} {
    incr ::net_count
    return [odb::dbNet_create [ord::get_db_block] eco2_net_$::net_count]
}

# Taps
# Each spare input that takes a term is first only requested, and every request is then timed on
# each net that carries its term. The whole design is estimated again for each trial, because a
# pin joined after an estimate does not renew it.
set requests {}
proc request_tap {term inst pin} {
    lappend ::requests [list $term $inst $pin]
}

# A tap qualifies where the predicted slack through its driver keeps the setup margin and the
# predicted slew at its loads the slew margin. Of the nets that carry a term, the one with the
# most predicted slack is taken, since a longer branch on a quiet net costs less than a short one
# on a path that binds.
proc resolve_taps {} {
    set block $::block
    foreach request $::requests {
        lassign $request term inst pin
        set tie [$block findNet [regsub {_[a-z0-9]+$} [$inst getName] {}]_low]
        set best ""
        set best_slack -1e9
        foreach name [lindex $term 1] {
            set net [$block findNet $name]
            connect_pin $inst $pin $net
            estimate_parasitics -placement
            lassign [dict get $::extracted $name] slack slew
            lassign [dict get $::estimated $name] base_slack base_slew
            lassign [tap_timing $net] new_slack new_slew
            set slack [expr {$slack + $new_slack - $base_slack}]
            set slew [expr {$slew + $new_slew - $base_slew}]
            set qualifies [expr {$slack >= $::setup_margin && $slew <= $::slew_limit * (1 - $::slew_margin)}]
            note [format "tap %-10s %-9s for %s/%s: slack %.1f ps to %.1f ps, slew %.1f ps to %.1f ps (extracted, then predicted)" \
                $name [expr {$qualifies ? "qualifies" : "refused"}] [$inst getName] $pin [lindex [dict get $::extracted $name] 0] \
                $slack [lindex [dict get $::extracted $name] 1] $slew]
            if {$qualifies && $slack > $best_slack} {
                set best $net
                set best_slack $slack
            }
            connect_pin $inst $pin $tie
        }
        if {$best eq ""} {
            error "rewire: no net of the term [lindex $term 1 0] keeps the setup and slew margins"
        }
        connect_pin $inst $pin $best
        note "tap [$best getName] taken for [$inst getName]/$pin"
    }
}

set decode_cell [expr {$decode_group eq "" ? {} : [dict get $groups $decode_group]}]
set half_nets {}
set inverter 0
foreach half $halves {
    lassign $half shape terms
    switch $shape {
        direct {
            lappend half_nets [list tap [lindex $terms 0]]
        }
        inverted {
            set cell [dict get $decode_cell inv$inverter]
            incr inverter
            request_tap [lindex $terms 0] $cell A
            set output [new_net]
            connect_pin $cell Y $output
            lappend half_nets [list net $output]
        }
        nor2 {
            set cell [dict get $decode_cell nor2]
            request_tap [lindex $terms 0] $cell A
            request_tap [lindex $terms 1] $cell B
            set output [new_net]
            connect_pin $cell Y $output
            lappend half_nets [list net $output]
        }
        and2 {
            set cell [dict get $decode_cell nand2]
            request_tap [lindex $terms 0] $cell A
            request_tap [lindex $terms 1] $cell B
            set between [new_net]
            connect_pin $cell Y $between
            set cell [dict get $decode_cell inv$inverter]
            incr inverter
            connect_pin $cell A $between
            set output [new_net]
            connect_pin $cell Y $output
            lappend half_nets [list net $output]
        }
    }
}

# AO22 at each changed input
foreach entry $endpoint_cells {
    lassign $entry register pin old_name ao22
    set old_net [$block findNet $old_name]
    connect_pin $ao22 A1 $old_net
    connect_pin $ao22 A2 $old_net
    foreach half $half_nets ao22_pin {B1 B2} {
        lassign $half kind value
        if {$kind eq "net"} {
            connect_pin $ao22 $ao22_pin $value
        } else {
            request_tap $value $ao22 $ao22_pin
        }
    }
    set output [new_net]
    connect_pin $ao22 Y $output
    connect_pin $register $pin $output
    note "rewired [$register getName]/$pin: [$ao22 getName] ORs the decode into $old_name"
}
resolve_taps

# Protection back on the tie nets
dict for {name tie} $tie_nets {
    $tie setDoNotTouch 1
}

# No start cell may differ
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "rewire: cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "rewire: cell $name was moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "rewire: the cell count changed"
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
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
        error "rewire: clock net $name would change"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "eco: [dict size $touched] nets to route again: [join [dict keys $touched] { }]"
note "eco: [llength $used] spares used, cells added 0, removed 0, resized 0, moved 0"
set handle [open $changed_file.part w]
puts $handle [join [dict keys $touched] \n]
close $handle
set handle [open $build_dir/eco_old_nets.txt w]
puts $handle [join [lmap name [dict keys $touched] {expr {[dict exists $start_pins $name] ? $name : [continue]}}] \n]
close $handle

# Timing after the change
# The changed nets on placement estimates, every other net on the start's extraction
set held_spef $build_dir/eco_held.spef
exec python3 scripts/eco_decode.py drop-nets --nets $build_dir/eco_old_nets.txt $start_spef $held_spef >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $held_spef
}
timing_summary "rewired"
foreach entry $endpoint_cells {
    lassign $entry register pin
    set value [get_property [sta::find_pin [$register getName]/$pin] slack_max]
    note [format "rewired %s/%s: setup slack %.1f ps" [$register getName] $pin $value]
}
dict for {name net} $touched {
    if {[dict exists $tie_nets $name]} continue
    set slack ""
    set slew 0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set slack [get_property $pin slack_max]
        }
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    note [format "rewired net %-24s driver slack %8.1f ps, slew %6.1f ps, %d pins" $name $slack $slew [$net getITermCount]]
}
file delete $held_spef

# Results
set handle [open $build_dir/eco_spares_used.txt.part w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
    lassign [$inst getLocation] x y
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
        }
    }
    puts $handle [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] {*}$connections]
}
close $handle
file rename -force $build_dir/eco_spares_used.txt.part $build_dir/eco_spares_used.txt
set handle [open $build_dir/eco_endpoints.txt w]
foreach entry $endpoint_cells {
    puts $handle [[lindex $entry 0] getName]/[lindex $entry 1]
}
close $handle
write_def $build_dir/eco_patched.def
file rename -force $changed_file.part $changed_file
close $report
file rename -force $report_file.part $report_file
write_db $build_dir/eco_rewired.odb
