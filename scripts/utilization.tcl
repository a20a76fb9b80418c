# Core utilization at the floorplan and in the final database; run with openroad -exit from the project root
source flow/setup.tcl

set floorplan_database [setting FLOORPLAN_DATABASE build/flow/2_floorplan.odb]
set final_database [setting DATABASE build/flow/6_final.odb]
# The specification's starting utilization and our tolerance on it, in percent
set start_target 48.0
set start_tolerance 1.0

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

# Cell, tap, macro and fill areas over the core area
# Fill and decap are listed, but they only pad free sites and don't count as used.
proc areas {path} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "can't read $path: $message"
    }
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set used [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind fill
        } else {
            set kind cells
        }
        dict set used $kind [expr {[dict get $used $kind] + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} {
        fail "$path has no core area"
    }
    dict set used core $core_area
    dict set used utilization [expr {100.0 * ([dict get $used cells] + [dict get $used taps] + [dict get $used macros]) / $core_area}]
    return $used
}

set start [areas $floorplan_database]
set final [areas $final_database]

puts [format "%-10s %10s %10s %10s %12s %10s %12s" stage "cells um2" "taps um2" "macros um2" "fill, decap" "core um2" utilization]
foreach stage {floorplan final} figures [list $start $final] {
    puts [format "%-10s %10.1f %10.1f %10.1f %12.1f %10.1f %11.2f%%" $stage [dict get $figures cells] [dict get $figures taps] \
        [dict get $figures macros] [dict get $figures fill] [dict get $figures core] [dict get $figures utilization]]
}
puts "floorplan: $floorplan_database"
puts "final: $final_database"

set start_utilization [dict get $start utilization]
if {abs($start_utilization - $start_target) > $start_tolerance} {
    fail [format "starting utilization %.2f%% is outside %.0f%% +- %.0f" $start_utilization $start_target $start_tolerance]
}
puts [format "PASS utilization: start %.2f%% (%.0f%% +- %.0f), final %.2f%%" $start_utilization $start_target \
    $start_tolerance [dict get $final utilization]]
