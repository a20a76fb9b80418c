# Reach of scan_en's fall before the first capture pulse, one corner a session; run with openroad -exit
source flow/setup.tcl

set corner [setting CORNER slow]
set database [setting DATABASE build/flow/6_final.odb]
set spef [setting SPEF build/flow/views/kogel_xbr_$corner.spef]
set library_corner [dict get {slow SS fast FF typical TT} $corner]

# Each controller's burst gate opens on the third edge after its synchronizer's first stage takes
# scan_en's fall, so every register and clock gate of the domain must see the fall by then.
set burst_edges 3
set domains {
    core_clk {period 1250 uncertainty 37.5 sync u_core_clock_controller.u_scan_enable_sync.sync_stage1*}
    port_clk {period 1280 uncertainty 38.4 sync u_port_clock_controller.u_scan_enable_sync.sync_stage1*}
}

proc fail {message} {
    puts "FAIL scan enable reach, $::corner corner: $message"
    exit 1
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

foreach file [list $database $spef] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Libraries, layout and parasitics
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach file [cell_libs $library_corner] {
    read_liberty [timer_liberty $file]
}
foreach file $macro_libs {
    read_liberty $file
}
read_db $database
read_spef $spef

# Capture set-up with scan_en free
# test_mode is high and scan_clk stays low through the burst, as in the test protocol, so the
# controllers' scan side is off. scan_en is launched at each fast clock's ideal edge, and paths
# between clocks are not part of this check.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name port_clk -period 1280 [get_ports port_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_disable_timing [get_cells {u_core_clock_controller.u_scan_gate u_port_clock_controller.u_scan_gate}]
source constraints/common.sdc
dict for {clock setting} $domains {
    set_clock_uncertainty -setup [dict get $setting uncertainty] [get_clocks $clock]
    set_input_delay 0 -clock $clock -add_delay [get_ports scan_en]
}
set_input_delay 0 -clock scan_clk -add_delay [get_ports scan_en]
foreach from {core_clk port_clk scan_clk} {
    foreach to {core_clk port_clk scan_clk} {
        if {$from ne $to} {
            set_false_path -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}

# Endpoints in scan_en's fanout
set endpoints {}
foreach end [sta::find_timing_paths -through [get_ports scan_en] -path_delay max -unconstrained \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    lappend endpoints [$end pin]
}
if {[llength $endpoints] == 0} {
    fail "scan_en reaches no endpoint"
}
puts "Scan enable reach at the $corner corner on $database"
puts "Parasitics: $spef"

set failures {}
set seen {}
set counted 0
set fabric 0
dict for {clock setting} $domains {
    set period [dict get $setting period]
    set sync_cells [get_cells -quiet [dict get $setting sync]]
    if {[llength $sync_cells] != 1} {
        fail "[llength $sync_cells] cells match [dict get $setting sync]"
    }
    set sync_pin [get_pins [get_full_name $sync_cells]/D]
    dict set seen [get_full_name $sync_pin] 1

    # Earliest first capture edge
    # The fall can be taken at the synchronizer's edge when it arrives no later than that edge
    # plus the flop's hold window, so the reference counts from the early data and the late clock.
    set sync_ends [sta::find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] -to $sync_pin \
        -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $sync_ends] != 1} {
        fail "no path from scan_en to [get_full_name $sync_pin]"
    }
    set sync_end [lindex $sync_ends 0]
    set sync_data [ps [$sync_end data_arrival_time]]
    set sync_clock [ps [[$sync_end target_clk_path] arrival]]
    set sync_window [expr {abs([ps [$sync_end margin]])}]
    set reference [expr {$sync_clock + $sync_window - $sync_data}]
    puts [format "%s synchronizer %s: scan_en %.1f ps, clock %.1f ps, hold window %.1f ps" \
        $clock [get_full_name $sync_pin] $sync_data $sync_clock $sync_window]

    # Every other endpoint of the domain
    # A one-cycle setup check from scan_en gives the required time at the next edge; the capture
    # edge lies burst_edges - 1 periods later, less the reference.
    set worst {}
    set domain_count 0
    foreach end [sta::find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] -to $endpoints \
                     -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[get_full_name $pin] eq [get_full_name $sync_pin]} {
            continue
        }
        if {[sta::get_name [get_property $end endpoint_clock]] ne $clock} {
            continue
        }
        set margin [expr {[ps [$end slack]] + ($burst_edges - 1) * $period - $reference}]
        dict set seen [get_full_name $pin] 1
        incr domain_count
        if {$worst eq "" || $margin < [lindex $worst 0]} {
            set worst [list $margin [get_full_name $pin] [ps [$end data_arrival_time]]]
        }
        if {$margin < 0} {
            lappend failures [format "%s %s: %.1f ps" $clock [get_full_name $pin] $margin]
        }
    }
    if {$domain_count == 0} {
        fail "no endpoint of $clock in scan_en's fanout"
    }
    incr counted $domain_count
    puts [format "%s: %d endpoints, worst margin %.1f ps at %s (scan_en arrives at %.1f ps)" \
        $clock $domain_count {*}$worst]
}

# Endpoints left
# Those on scan_clk are the fabric registers, which the tester times with its own capture pulse.
# Any other endpoint has no clock in capture, and fails the check.
foreach end [sta::find_timing_paths -from [get_clocks scan_clk] -through [get_ports scan_en] -to $endpoints \
                 -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    if {[sta::get_name [get_property $end endpoint_clock]] eq "scan_clk"} {
        dict set seen [get_full_name [$end pin]] 1
        incr fabric
    }
}
set unclocked {}
foreach pin $endpoints {
    if {![dict exists $seen [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "$counted endpoints checked, 2 synchronizers, $fabric on scan_clk, [llength $unclocked] without a clock"

if {[llength $unclocked]} {
    lappend failures "without a clock: [lrange $unclocked 0 9]"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    fail "[llength $failures] misses"
}
puts "PASS scan enable reach, $corner corner"
