# Scratch routing of the nets that the timing ECO changed
# Every other net is read as a special net whose wires are special wires, so the router keeps them
# exactly as they are and works only around the changed nets. The scratch database is read from
# DEF, because a database whose nets are made special in place crashes the router.
source flow/setup.tcl

proc read_names {file} {
    if {![file exists $file]} {
        return {}
    }
    set handle [open $file]
    set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
    close $handle
    return $names
}

set changed [read_names $build_dir/eco_nets.txt]
if {[llength $changed] == 0} {
    puts "eco_route: nothing was changed, no routing"
    exit
}

proc append_names {file names} {
    set handle [open $file a]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

# Held neighbours that an earlier attempt had to free are routed with the changed nets.
set freed_file $build_dir/eco_freed.txt
set freed_nets [read_names $freed_file]
set free_arguments [expr {[llength $freed_nets] ? [list --free $freed_file] : {}}]

# A session that follows one with corner-spacing conflicts starts from that session's result,
# eco_partial.def, and routes only the nets of eco_redo.txt, with every other wire held, the
# ECO's accepted wires among them. eco_routed_nets.txt lists every net that this round has routed.
# eco_corner_guards.txt gathers the squares that the round's conflicts put on held corners.
set guard_file $build_dir/eco_corner_guards.txt
set partial $build_dir/eco_partial.def
set redo_file $build_dir/eco_redo.txt
set routed_file $build_dir/eco_routed_nets.txt
set continuing [file exists $partial]
if {$continuing} {
    set base $partial
    set redo [read_names $redo_file]
    puts "eco_route: [llength $redo] nets routed again after corner-spacing conflicts: [join $redo { }]"
    exec python3 scripts/eco_def.py hold --tech-lef $tech_lef --changed $redo_file --free $redo_file \
        --guards $guard_file \
        $partial $build_dir/eco_scratch.def >@ stdout 2>@ stderr
} else {
    set base $build_dir/eco_patched.def
    # The router takes held wires and placed cells as fixed and checks neither against the other,
    # so a held net whose wires cross the metal of a cell that this round added or resized (the
    # spare flops' M2, for one) is routed again too, and listed in eco_crossing.txt.
    set cell_list $build_dir/eco_cells.txt
    if {![file exists $cell_list]} {
        error "eco_route: $cell_list is missing"
    }
    set crossing_arguments [list --cells $cell_list --crossing $build_dir/eco_crossing.txt]
    foreach lef $cell_lefs {
        lappend crossing_arguments --cell-lef $lef
    }
    exec python3 scripts/eco_def.py hold --tech-lef $tech_lef --changed $build_dir/eco_nets.txt {*}$free_arguments \
        {*}$crossing_arguments \
        $base $build_dir/eco_scratch.def >@ stdout 2>@ stderr
    file delete $routed_file
    append_names $routed_file [lsort -unique [concat $changed $freed_nets [read_names $build_dir/eco_crossing.txt]]]
}

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/eco_scratch.def
set_routing_layers -signal M2-M7 -clock M4-M7

# Routing
# The router can stop on a pin that lost its access point to a new neighbour, or leave violations
# against a held wire that it may not move. The held nets that it names are then added to the
# freed list, and the session ends with status 3 so that make starts a fresh one, which routes
# them with the changed nets. Each attempt starts from the DEF, because the global router gave
# guides that miss the pins of nets freed inside a session (DRT-0218).
set block [ord::get_db_block]
set to_free {}
set clean 0
global_route -allow_congestion
if {[catch {detailed_route -droute_end_iter [setting ROUTE_END_ITERATION 64] \
                -output_drc $build_dir/eco_drc.rpt -verbose 1} message]} {
    puts "eco_route: router stopped: $message"
    foreach {whole inst_name term_name} [regexp -all -inline {([^\s/()]+)/([^\s/().,]+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend to_free [$iterm getNet]
    }
} else {
    set handle [open $build_dir/eco_drc.rpt]
    set report [read $handle]
    close $handle
    set violations [regexp -all -line {^\s*violation type:} $report]
    if {$violations > 0} {
        puts "eco_route: $violations violations left"
        foreach {whole sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
            # Split on blanks, not as a Tcl list, which would drop the backslashes that escape
            # brackets in the names of the DEF that this session read.
            foreach source [regexp -all -inline {\S+} $sources] {
                if {![regexp {^net:(.*)$} $source -> name]} continue
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                lappend to_free $net
            }
        }
    } else {
        set clean 1
    }
}
# Nets that the ECO has routed before count as its own, not as freed neighbours.
proc add_freed {names} {
    set own [lmap name [read_names $::routed_file] {string map {\\ {}} $name}]
    set new {}
    foreach name $names {
        if {[string map {\\ {}} $name] ni $own} {
            lappend new $name
        }
    }
    append_names $::freed_file $new
    append_names $::routed_file $new
}

if {!$clean} {
    set names {}
    foreach net $to_free {
        if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
        error "eco_route: the router left violations or stopped, and no held net of its report can be freed"
    }
    if {$continuing} {
        add_freed $names
        append_names $redo_file $names
    } else {
        append_names $freed_file $names
    }
    puts "eco_route: [llength $names] held neighbours to free in the next attempt: [join $names { }]"
    exit 3
}

# Corner spacing against held wires
# The router does not check its wires' corners, nor the patches that it adds at their ends,
# against the held wires, which it takes as fixed shapes. The routed net of each conflict is routed
# again in a further session, from this result, with every other wire held and a small square on
# the held corner, from which the router keeps its plain spacing. A net that cannot keep clear of
# a square leaves a violation that names the held net, which the next session then frees.
write_def $build_dir/eco_routed.def
set session [expr {[llength [glob -nocomplain $build_dir/eco_corners_*.txt]] + 1}]
exec python3 scripts/eco_def.py corners --tech-lef $tech_lef --guards $guard_file \
    --report $build_dir/eco_corners_$session.txt --redo $redo_file.part \
    $base $build_dir/eco_routed.def >@ stdout 2>@ stderr
set redo [read_names $redo_file.part]
if {[llength $redo] > 0} {
    exec python3 scripts/eco_def.py merge $base $build_dir/eco_routed.def $partial.part >@ stdout 2>@ stderr
    file rename -force $partial.part $partial
    file rename -force $redo_file.part $redo_file
    add_freed $redo
    puts "eco_route: corner-spacing conflicts, [llength $redo] nets to route again in the next session"
    exit 3
}
file delete $redo_file.part

set routed_nets [read_names $routed_file]
set freed_nets [read_names $freed_file]
puts "eco_route: [llength $routed_nets] nets routed, 0 violations and 0 corner-spacing conflicts left"
puts "eco_route: [llength $freed_nets] held neighbours freed and routed again: [join $freed_nets { }]"
set crossing_nets [read_names $build_dir/eco_crossing.txt]
puts "eco_route: [llength $crossing_nets] held nets crossing the ECO's cells routed again: [join $crossing_nets { }]"

# Wires for the splice step: every net that this round routed, from the last session's result
# merged into the DEF that it started from
if {$continuing} {
    exec python3 scripts/eco_def.py merge $base $build_dir/eco_routed.def $build_dir/eco_routed_all.def \
        >@ stdout 2>@ stderr
    exec python3 scripts/eco_def.py routes --nets $routed_file $build_dir/eco_routed_all.def \
        $build_dir/eco_routes.tcl >@ stdout 2>@ stderr
} else {
    exec python3 scripts/eco_def.py routes $build_dir/eco_routed.def $build_dir/eco_routes.tcl >@ stdout 2>@ stderr
}
