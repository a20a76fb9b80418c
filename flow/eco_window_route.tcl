# Scratch routing of the nets that a metal-only ECO changed, in a window around them
# Each session reads only the part of the die within a margin of the terminals of the nets that
# it routes, with the held wires there as special wires and routing blockages over the rest, and
# the window is drawn again for every session. The scratch database is read from DEF, because a
# database whose nets are made special in place crashes the router.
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
# Clock nets are never freed: the tree stays as it was signed off, and a change that can only be
# routed so must take other spares.
proc check_not_clock {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {[string match clknet* [string map {\\ {}} $name]] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
            error "eco_route: clock net $name would have to be freed, so this change needs other spare cells"
        }
    }
}

set window_arguments [list --tech-lef $tech_lef --margin [setting ECO_WINDOW_MARGIN 6] --windows $build_dir/eco_windows.txt]
foreach lef [concat $cell_lefs $macro_lefs] {
    lappend window_arguments --cell-lef $lef
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend window_arguments --block-layer $layer
}
set freed_file $build_dir/eco_freed.txt
set freed_nets [read_names $freed_file]
set free_arguments [expr {[llength $freed_nets] ? [list --free $freed_file] : {}}]

# After the first session that ends without a router stop, each session starts from the result of
# the one before, eco_partial.def, and routes only the nets of eco_redo.txt, with every other wire
# held, the ECO's accepted wires among them. eco_routed_nets.txt lists every net that this round
# has routed. eco_partners.txt gathers the held nets of the round's corner-spacing conflicts,
# which each later session reads as routed regular nets: the router leaves their wires as they
# are, but checks every rule against them, corner spacing too, which it does not check against
# the special wires of the other held nets.
set partner_file $build_dir/eco_partners.txt
set partial $build_dir/eco_partial.def
set redo_file $build_dir/eco_redo.txt
set routed_file $build_dir/eco_routed_nets.txt
set continuing [file exists $partial]
set regular_arguments [expr {[file exists $partner_file] ? [list --regular $partner_file] : {}}]
if {$continuing} {
    set base $partial
    set redo [read_names $redo_file]
    puts "eco_route: [llength $redo] nets routed again: [join $redo { }]"
    exec python3 scripts/eco_window.py hold {*}$window_arguments --changed $redo_file --free $redo_file \
        {*}$regular_arguments $partial $build_dir/eco_scratch.def >@ stdout 2>@ stderr
} else {
    set base $build_dir/eco_patched.def
    exec python3 scripts/eco_window.py hold {*}$window_arguments --changed $build_dir/eco_nets.txt {*}$free_arguments \
        $base $build_dir/eco_scratch.def >@ stdout 2>@ stderr
    file delete $routed_file
    append_names $routed_file [lsort -unique [concat $changed $freed_nets]]
}

# The router checks corner spacing between its own wires but not against special wires. On M2
# and M3, where the corner rule is plain (20 nm convex corner to anything, against a spacing of
# 18 nm), the scratch session reads a copy of the technology LEF whose spacing there is a
# parallel-run table instead: 20 nm between shapes that do not run side by side, 18 nm between
# shapes that do. The router checks that table against held wires as well. The corner check
# after each session reads the kit's LEF.
set scratch_lef $build_dir/eco_scratch_tech.lef
exec python3 scripts/eco_def.py scratch-lef --tech-lef $tech_lef --layer M2 --layer M3 $scratch_lef \
    >@ stdout 2>@ stderr
set_thread_count $thread_count
read_lef $scratch_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/eco_scratch.def
set_routing_layers -signal M2-M7 -clock M4-M7

# Routing
# The router can stop on a pin that lost its access point to a new neighbour, or leave violations
# against a held wire that it may not move. The held nets that it names are then freed: the next
# session routes them with the others. Each session starts from a DEF, because the global router
# gave guides that miss the pins of nets freed inside a session (DRT-0218).
set block [ord::get_db_block]
# The nets that this session routes: the regular nets without wires
set session_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        lappend session_nets [$net getName]
    }
}
set handle [open $build_dir/eco_session_nets.txt w]
puts -nonewline $handle [join [lmap name $session_nets {string cat $name "\n"}] ""]
close $handle

# Nets that the ECO has routed before count as its own, not as freed neighbours.
proc add_freed {names} {
    check_not_clock $names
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

proc net_name {name} {
    return [string map {\\ {}} $name]
}

global_route -allow_congestion
if {[catch {detailed_route -droute_end_iter [setting ROUTE_END_ITERATION 64] \
                -output_drc $build_dir/eco_drc.rpt -verbose 1} message]} {
    puts "eco_route: router stopped: $message"
    set names {}
    foreach {whole inst_name term_name} [regexp -all -inline {([^\s/()]+)/([^\s/().,]+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ni {POWER GROUND} && [$net getName] ni $session_nets} {
            lappend names [$net getName]
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
        error "eco_route: the router stopped, and no held net of its message can be freed"
    }
    check_not_clock $names
    if {$continuing} {
        add_freed $names
        append_names $redo_file $names
    } else {
        append_names $freed_file $names
    }
    puts "eco_route: [llength $names] held neighbours to free in the next session: [join $names { }]"
    exit 3
}

# The session's result: its wires, then the corner-spacing check against the held wires. The
# router does not check its wires' corners, nor the patches that it adds at their ends, against
# special wires. Held nets read as regular nets whose wires the router changed count as routed.
write_def $build_dir/eco_routed.def
set session [expr {[llength [glob -nocomplain $build_dir/eco_corners_*.txt]] + 1}]
exec python3 scripts/eco_def.py corners --tech-lef $tech_lef --partners $partner_file \
    --report $build_dir/eco_corners_$session.txt --redo $redo_file.part \
    --session $build_dir/eco_session_nets.txt --moved $build_dir/eco_moved.txt \
    $base $build_dir/eco_routed.def >@ stdout 2>@ stderr
set moved [read_names $build_dir/eco_moved.txt]
if {[llength $moved] > 0} {
    puts "eco_route: [llength $moved] held nets read as regular nets got new wires: [join $moved { }]"
    add_freed $moved
}
set own [lmap name [concat $session_nets $moved] {net_name $name}]

# Violations that the router left. One that involves a net of this session routes that net
# again and frees the held nets in it. One between held wires only was in the layout before and
# stays, as the sign-off of the start judged it.
set handle [open $build_dir/eco_drc.rpt]
set report [read $handle]
close $handle
set violations 0
set old_violations 0
set redo_violations {}
set names {}
foreach {whole sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    # Split on blanks, not as a Tcl list, which would drop the backslashes that escape brackets
    # in the names of the DEF that this session read.
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.*)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [net_name $name]]
        }
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    set involved 0
    foreach net $nets {
        if {[net_name [$net getName]] in $own} {
            set involved 1
        }
    }
    if {!$involved} {
        incr old_violations
        continue
    }
    incr violations
    foreach net $nets {
        if {[net_name [$net getName]] in $own} {
            lappend redo_violations [$net getName]
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
}
if {[regexp -all -line {^\s*violation type:} $report] != $violations + $old_violations} {
    error "eco_route: violations in $build_dir/eco_drc.rpt without sources"
}
if {$old_violations > 0} {
    puts "eco_route: $old_violations violations between held wires only, in the layout before this session, left as they are"
}
set names [lsort -unique $names]
if {$violations > 0} {
    puts "eco_route: $violations violations left on this session's nets; held neighbours to free: [join $names { }]"
    add_freed $names
}

set redo [lsort -unique [concat [read_names $redo_file.part] $redo_violations $names]]
if {[llength $redo] > 0} {
    exec python3 scripts/eco_def.py merge $base $build_dir/eco_routed.def $partial.part >@ stdout 2>@ stderr
    file rename -force $partial.part $partial
    file delete $redo_file.part
    file delete $redo_file
    append_names $redo_file $redo
    puts "eco_route: [llength $redo] nets to route again in the next session"
    exit 3
}
file delete $redo_file.part

set routed_nets [read_names $routed_file]
set freed_nets [read_names $freed_file]
puts "eco_route: [llength $routed_nets] nets routed, 0 violations and 0 corner-spacing conflicts left"
puts "eco_route: [llength $freed_nets] held neighbours freed and routed again: [join $freed_nets { }]"

# Wires for the splice step: every net that this round routed, from the last session's result
# merged into the DEF that it started from
exec python3 scripts/eco_def.py merge $base $build_dir/eco_routed.def $build_dir/eco_routed_all.def \
    >@ stdout 2>@ stderr
exec python3 scripts/eco_def.py routes --nets $routed_file $build_dir/eco_routed_all.def \
    $build_dir/eco_routes.tcl >@ stdout 2>@ stderr
