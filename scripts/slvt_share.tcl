# SLVT share of the standard cells in a database; run with openroad -exit from the project root
source flow/setup.tcl

set database [setting DATABASE build/flow/6_final.odb]
# The specification's limit, in percent of the cells
set slvt_limit 28.0

proc fail {message} {
    puts "FAIL SLVT share: $message"
    exit 1
}

if {![file exists $database]} {
    fail "$database is missing"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $database} message]} {
    fail "can't read $database: $message"
}
set block [[$db getChip] getBlock]

# Cells by flavour
# Taps, fill and decap carry no logic, so the judged share leaves them out. The second column
# counts them as well.
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
foreach flavour [dict values $flavours] {
    set logic($flavour) 0
    set all($flavour) 0
}
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $flavours $suffix]} {
        fail "$name has no known threshold flavour"
    }
    set flavour [dict get $flavours $suffix]
    incr all($flavour)
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
    } else {
        incr logic($flavour)
    }
}

set logic_total 0
set all_total 0
foreach flavour [dict values $flavours] {
    incr logic_total $logic($flavour)
    incr all_total $all($flavour)
}
if {!$logic_total} {
    fail "$database holds no standard cells"
}

puts "SLVT share of $database ($macros macros not counted)"
puts [format "%-6s %12s %8s %24s %8s" flavour "logic cells" share "with taps, fill, decap" share]
foreach flavour [dict values $flavours] {
    puts [format "%-6s %12d %7.2f%% %24d %7.2f%%" $flavour $logic($flavour) [expr {100.0 * $logic($flavour) / $logic_total}] \
        $all($flavour) [expr {100.0 * $all($flavour) / $all_total}]]
}
puts [format "%-6s %12d %8s %24d" total $logic_total "" $all_total]
puts "$physical taps, fill and decap cells"

set share [expr {100.0 * $logic(SLVT) / $logic_total}]
if {$share > $slvt_limit} {
    fail [format "%.2f%% of the logic cells are SLVT, over %.0f%%" $share $slvt_limit]
}
puts [format "PASS SLVT share: %.2f%% of the logic cells (%.2f%% with taps, fill and decap), limit %.0f%%" \
    $share [expr {100.0 * $all(SLVT) / $all_total}] $slvt_limit]
