# Instances, masters, locations and pin nets of a database, for the power breakdown
foreach name {POWER_DATABASE POWER_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_cells: $name is not set"
    }
}
if {![file readable $::env(POWER_DATABASE)]} {
    error "power_cells: no database at $::env(POWER_DATABASE)"
}
read_db $::env(POWER_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One line a record, tab-separated: ports, then each instance with its signal pins
set handle [open $::env(POWER_CELLS).part w]
puts $handle "database\t[file normalize $::env(POWER_DATABASE)]"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $handle "port\t[$bterm getName]\t[$bterm getIoType]\t$net_name"
}

set instances 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
    puts $handle [format "inst\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] $x $y \
        [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $handle "pin\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t$net_name"
    }
    incr instances
}
puts $handle "end\t$instances"
close $handle
file rename -force $::env(POWER_CELLS).part $::env(POWER_CELLS)
puts "power_cells: $instances instances written to $::env(POWER_CELLS)"
