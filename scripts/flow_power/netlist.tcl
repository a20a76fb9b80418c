# Netlist of a flow database for the workload simulation
read_db $::env(POWER_DATABASE)

# Masters with supply pins only (fill, decap, taps) have no function to simulate.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set types [lmap term [$master getMTerms] { $term getSigType }]
        if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
