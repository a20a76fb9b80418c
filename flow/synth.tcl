# Synthesis of kogel_xbr to ASAP7 cells
yosys -import
source flow/setup.tcl

# RTL file list
package require json
set handle [open $design_json]
set rtl_files [dict get [json::json2dict [read $handle]] files]
close $handle

# Kit cells and macros as black boxes
foreach file [concat [cell_libs $slow_corner] $macro_libs] {
    read_liberty -lib -overwrite $file
}

read_slang --keep-hierarchy --top $design_name -G FIFO_DEPTH=$fifo_depth --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# Clock, reset and synchronizer modules keep their boundaries through optimization, so that
# synthesis neither merges equal synchronizer stages nor reshapes the clock paths.
foreach module {clock_controller fabric_clock_mux reset_sync sync_2ff clock_gate} {
    setattr -mod -set keep_hierarchy 1 $module\$*
}

# Generic synthesis
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design_name -flatten -run :fine -extra-map $carry_map
synth -top $design_name -run fine: -noabc -extra-map $carry_map
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops
# DFFHQx4 has no scan twin and the design has no latches or falling-edge flops, so only DFFHQN
# and the asynchronous-clear DFFASRHQN of the reset synchronizers remain.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs $slow_corner SEQ] 0] {*}$dont_use_args
opt
setundef -zero

# Logic mapping
# The platform's delay script maps onto all three flavours without an adder map, which keeps
# 800 MHz within reach on ASAP7 while the SLVT share stays far below its limit.
set constraints_file $build_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell [cell_name BUFx2 LVT]"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach file [cell_libs $slow_corner {AO INVBUF OA SIMPLE}] {
    lappend liberty_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints_file -D 1250

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell [cell_name TIEHIx1 LVT] H -locell [cell_name TIELOx1 LVT] L
insbuf -buf [cell_name BUFx2 LVT] A Y
check -assert -mapped

# Reports
set stat_args {}
foreach file [concat [cell_libs $slow_corner] $macro_libs] {
    lappend stat_args -liberty $file
}
tee -o $build_dir/synth_stat.txt stat -top $design_name {*}$stat_args
set cell_count [llength [tee -q -s result.string select -list $design_name/t:*]]
set slvt_count [llength [tee -q -s result.string select -list $design_name/t:*_ASAP7_75t_SL]]
set flop_count [llength [tee -q -s result.string select -list $design_name/t:DFF*]]
set handle [open $build_dir/synth_counts.txt w]
puts $handle "fifo_depth $fifo_depth"
puts $handle "cells $cell_count"
puts $handle "flops $flop_count"
puts $handle "slvt_cells $slvt_count"
close $handle
if {$slvt_count > 0.28 * $cell_count} {
    error "SLVT cells are [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]% of the netlist, over the specification's 28%"
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.part
file rename -force $build_dir/1_synth.v.part $build_dir/1_synth.v
