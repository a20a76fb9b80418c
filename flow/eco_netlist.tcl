# Connectivity of a database or a synthesized netlist, one line an instance, pin and port, for
# scripts/eco_cones.py
source flow/setup.tcl
set source [setting ECO_NETLIST_SOURCE ""]
set dump [setting ECO_NETLIST_DUMP ""]

if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $source
    link_design $design_name
}
set block [ord::get_db_block]

set handle [open $dump.part w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $handle [join [list T [$bterm getName] [$net getName] [$bterm getIoType]] \t]
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    puts $handle [join [list I [$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight] [$inst getPlacementStatus]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        puts $handle [join [list P [$inst getName] [$mterm getName] [$net getName] [$mterm getIoType]] \t]
    }
}
close $handle
file rename -force $dump.part $dump
puts "eco_netlist: [llength [$block getInsts]] instances of $source written to $dump"
