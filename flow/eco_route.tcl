# Scratch routing of the nets that the timing ECO changed
# Every other net is read as a special net whose wires are special wires, so the router keeps them
# exactly as they are and works only around the changed nets. The scratch database is read from
# DEF, because a database whose nets are made special in place crashes the router.
source flow/setup.tcl

set handle [open $build_dir/eco_nets.txt]
set changed [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
if {[llength $changed] == 0} {
    puts "eco_route: nothing was changed, no routing"
    exit
}

exec python3 scripts/eco_def.py hold --tech-lef $tech_lef --changed $build_dir/eco_nets.txt \
    $build_dir/eco_patched.def $build_dir/eco_scratch.def >@ stdout 2>@ stderr

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/eco_scratch.def
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Routing
# The router can stop on a pin that lost its access point to a new neighbour. That neighbour's net
# is then routed afresh too: its special wires are removed and it becomes a regular net again.
set attempt 1
while 1 {
    global_route -allow_congestion
    if {![catch {detailed_route -droute_end_iter [setting ROUTE_END_ITERATION 64] \
                     -output_drc $build_dir/eco_drc.rpt -verbose 1} message]} {
        break
    }
    puts "eco_route: router stopped in attempt $attempt: $message"
    set freed 0
    foreach {whole inst_name term_name} [regexp -all -inline {([^\s/()]+)/([^\s/().,]+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        foreach net_iterm [$net getITerms] {
            $net_iterm clearSpecial
        }
        lappend changed [$net getName]
        incr freed
    }
    if {$freed == 0} {
        error "eco_route: the router stopped and no net of its message could be freed"
    }
    if {$attempt == 3} {
        error "eco_route: the router stopped three times"
    }
    incr attempt
}

set handle [open $build_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco_route: [llength $changed] nets routed, $violations violations left"
if {$violations > 0} {
    error "eco_route: the router left $violations violations, see $build_dir/eco_drc.rpt"
}

# Wires for the splice step
write_def $build_dir/eco_routed.def
exec python3 scripts/eco_def.py routes $build_dir/eco_routed.def $build_dir/eco_routes.tcl >@ stdout 2>@ stderr
