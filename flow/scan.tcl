# Scan flop replacement on the synthesized netlist
source flow/setup.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has only QN, like the DFFHQN that synthesis maps to, so a swap keeps every net. A flop with
# Q gets an inverter behind QN. SI stays open until the chains are stitched after placement.
proc swap_to_scan {inst scan_enable} {
    set block [$inst getBlock]
    set name [$inst getName]
    regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive suffix
    set scan_master [$::db findMaster SDFHx${drive}_ASAP7_75t_$suffix]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set inverted [expr {[$inst findITerm QN] ne "NULL"}]
    set output [[$inst findITerm [expr {$inverted ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE] connect $scan_enable
    if {$inverted} {
        if {$output ne "NULL"} {
            [$scan findITerm QN] connect $output
        }
    } else {
        set inverted_net [odb::dbNet_create $block ${name}_qn]
        [$scan findITerm QN] connect $inverted_net
        set inverter [odb::dbInst_create $block [$::db findMaster INVx2_ASAP7_75t_$suffix] ${name}_q]
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $output
    }
}

# Flops that stay as they are
# The reset synchronizers' first stages clear asynchronously, and no ASAP7 scan flop can. The
# controllers' burst flops run on the raw clock pin that they gate, so they can't shift.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        lappend kept [list [$inst getName] "asynchronous clear"]
        continue
    }
    if {![regexp {^DFFHQN?x\d_ASAP7_75t_} $master]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_ports [lmap bterm [$clock_net getBTerms] { $bterm getName }]
    if {[llength $clock_ports]} {
        lappend kept [list [$inst getName] "raw clock [join $clock_ports]"]
        continue
    }
    swap_to_scan $inst $scan_enable
    incr swapped
}

set report [open $build_dir/scan_report.txt w]
puts $report "scan_flops $swapped"
puts $report "other_flops [llength $kept]"
foreach entry [lsort -index 0 $kept] {
    puts $report "  [lindex $entry 0]: [lindex $entry 1]"
}
close $report
puts "Scan: $swapped flops replaced, [llength $kept] kept"

write_verilog $build_dir/1_scan.v
save_stage 1_scan
