# Die, macros and pins
source flow/setup.tcl
open_stage $build_dir/1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Die size
# The outline was fixed at RTL freeze from the first full pass, which sized the core for 48%
# starting utilization, and is a goal of the sign-off limits since. It is stated here, so that
# a change of synthesis settings moves the utilization and never the outline.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set margin 1.08
set die_width 293.76
set die_height 146.88
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_bottom [microns [[$block getCoreArea] yMin]]
set slice_width [expr {$die_width / 8}]

# Macros
# Every macro stands upright, because its pins are on M4 along one side, and that side faces the
# logic it serves. A queue sits at the outer side of its port's slice in the south band. A route
# table sits above the crossbar band, centred over the four inputs that it serves.
set queue_count 0
set table_count 0
foreach inst $macros {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set name [$inst getName]
    switch [$master getName] {
        fakeregfile_64x64 {
            if {![regexp {g_port\\?\[(\d)} $name -> port]} {
                error "queue $name names no port slice"
            }
            set y [expr {$core_bottom + 4.32}]
            if {$port < 4} {
                set x [expr {$port * $slice_width + $margin}]
                place_macro -macro_name $name -location [list $x $y] -orientation MY
            } else {
                set x [expr {($port + 1) * $slice_width - $margin - $width}]
                place_macro -macro_name $name -location [list $x $y] -orientation R0
            }
            incr queue_count
        }
        fakeram_256x64 {
            if {![regexp {route_lookup(\d)} $name -> copy]} {
                error "route table $name names no copy"
            }
            set x [expr {(2 * $copy + 1) * $die_width / 4 - $width / 2}]
            set y [expr {0.72 * $die_height - $height / 2}]
            place_macro -macro_name $name -location [list $x $y] -orientation [expr {$copy == 0 ? "MY" : "R0"}]
            incr table_count
        }
        default {
            error "no place is planned for macro $name ([$master getName])"
        }
    }
}
if {$queue_count != 8 || $table_count != 2} {
    error "expected 8 queues and 2 route tables, found $queue_count and $table_count"
}

# Keep-outs
# A halo keeps cells off each macro's edge. Beside the pin side a soft blockage keeps global
# placement out, which leaves room for the hold buffers that every macro input needs later.
set halo [expr {round($macro_halo * $dbu)}]
set band [expr {round(4.32 * $dbu)}]
foreach inst $macros {
    $inst setHalo $halo $halo $halo $halo 0
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set band_left [expr {[$box xMax] + $halo}]
    } else {
        set band_left [expr {[$box xMin] - $halo - $band}]
    }
    set blockage [odb::dbBlockage_create $block $band_left [$box yMin] [expr {$band_left + $band}] [$box yMax]]
    $blockage setSoft
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Pins are spread evenly over their span of the edge, in the order given, and snapped to tracks.
suppress_message PPL 70
set edge_layers {south M5 north M5 west M6 east M6}
proc spread_pins {names edge start end} {
    set layer [dict get $::edge_layers $edge]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [microns [$tech_layer getPitch]]
    set width [microns [$tech_layer getWidth]]
    set count [llength $names]
    if {$count == 0} {
        error "no pins given for the $edge edge"
    }
    set step [expr {($end - $start) / $count}]
    if {$step < $pitch} {
        error "$count pins don't fit between $start and $end um on the $edge edge"
    }
    set vertical [expr {$edge in {south north}}]
    set size [expr {$vertical ? [list $width 0.192] : [list 0.192 $width]}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        set location [dict get [list \
            south [list $along 0] north [list $along $::die_height] \
            west [list 0 $along] east [list $::die_width $along]] $edge]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# PHY ports
# Port p owns the slice from p*W/8 to (p+1)*W/8. Transmit pins take the outer half, next to the
# queue, and receive pins the inner half. port_clk and port_rst_n sit at the centre.
set pin_margin 1.5
for {set port 0} {$port < 8} {incr port} {
    set low [expr {64 * $port}]
    set high [expr {$low + 63}]
    set transmit [concat [list "tx_valid\[$port\]"] [bus tx_data $low $high]]
    set receive [concat [bus rx_data $low $high] [list "rx_valid\[$port\]"]]
    set left [expr {$port * $slice_width + $pin_margin}]
    set middle [expr {($port + 0.5) * $slice_width}]
    set right [expr {($port + 1) * $slice_width - $pin_margin}]
    if {$port < 4} {
        spread_pins $transmit south $left $middle
        spread_pins $receive south $middle $right
    } else {
        spread_pins [lreverse $receive] south $left $middle
        spread_pins [lreverse $transmit] south $middle $right
    }
}
spread_pins {port_clk port_rst_n} south [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]

# Trace bus
# The trace pins take the upper part of the west and east edges, so that the bus crosses above the
# crossbar band.
set trace_low [expr {0.55 * $die_height}]
set trace_high [expr {0.95 * $die_height}]
spread_pins [concat [bus trace_in_data 0 255] trace_in_valid] west $trace_low $trace_high
spread_pins [concat [bus trace_out_data 0 255] trace_out_valid] east $trace_low $trace_high

# North edge
# From west to east: scan inputs, the AHB-Lite slave, the fabric clock, the test controls, the
# core clock and the scan outputs.
set ahb_pins [concat ahb_hsel [bus ahb_haddr 0 11] [bus ahb_htrans 0 1] ahb_hwrite \
    [bus ahb_hsize 0 2] ahb_hready [bus ahb_hwdata 0 31] [bus ahb_hrdata 0 31] ahb_hreadyout ahb_hresp]
spread_pins [bus scan_in 0 15] north [expr {0.20 * $die_width}] [expr {0.28 * $die_width}]
spread_pins $ahb_pins north [expr {0.30 * $die_width}] [expr {0.45 * $die_width}]
spread_pins {fabric_clk fabric_rst_n} north [expr {0.46 * $die_width}] [expr {0.48 * $die_width}]
spread_pins {scan_clk scan_en test_mode} north [expr {0.49 * $die_width}] [expr {0.51 * $die_width}]
spread_pins {core_clk core_rst_n} north [expr {0.52 * $die_width}] [expr {0.54 * $die_width}]
spread_pins [bus scan_out 0 15] north [expr {0.72 * $die_width}] [expr {0.80 * $die_width}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins without a planned place: [join $unplaced]"
}

# Taps
# They go in with the floorplan, so that CI's early sign-off can judge them on the power-grid
# database while global placement runs.
tapcell -distance 25 \
    -tapcell_master [cell_name TAPCELL LVT] -endcap_master [cell_name TAPCELL LVT] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Routing layers
# M1 carries the cell pins and rails, so signal routing starts on M2. Nothing is routed above M7.
set_routing_layers -signal M2-M7 -clock M4-M7

set report [open $build_dir/floorplan_report.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
close $report

save_stage 2_floorplan
