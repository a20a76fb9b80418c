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

# Held neighbours that an earlier attempt had to free are routed with the changed nets.
set freed_file $build_dir/eco_freed.txt
set freed_nets [read_names $freed_file]
set free_arguments [expr {[llength $freed_nets] ? [list --free $freed_file] : {}}]
# The router takes held wires and placed cells as fixed and checks neither against the other, so a
# held net whose wires cross the metal of a cell that this round added or resized (the spare
# flops' M2, for one) is routed again too, and listed in eco_crossing.txt.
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
    $build_dir/eco_patched.def $build_dir/eco_scratch.def >@ stdout 2>@ stderr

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
if {$clean} {
    puts "eco_route: [llength [concat $changed $freed_nets]] nets routed, 0 violations left"
    puts "eco_route: [llength $freed_nets] held neighbours freed and routed again: [join $freed_nets { }]"
    set crossing_nets [read_names $build_dir/eco_crossing.txt]
    puts "eco_route: [llength $crossing_nets] held nets crossing the ECO's cells routed again: [join $crossing_nets { }]"
} else {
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
    set handle [open $freed_file a]
    puts $handle [join $names \n]
    close $handle
    puts "eco_route: [llength $names] held neighbours to free in the next attempt: [join $names { }]"
    exit 3
}

# Wires for the splice step
write_def $build_dir/eco_routed.def
exec python3 scripts/eco_def.py routes $build_dir/eco_routed.def $build_dir/eco_routes.tcl >@ stdout 2>@ stderr
