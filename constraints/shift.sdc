# Scan shift, with every scan flop on scan_clk and both controllers bypassed

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# test_mode and scan_en high pass scan_clk through the scan side of each controller and the fabric mux.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The burst gates stay shut while scan_en is high, so no functional clock edge reaches a scan flop.
# The raw-clock burst flops are off the chains and are timed in the other modes.
set_case_analysis 0 [get_ports {core_clk port_clk fabric_clk}]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Functional pins
set functional_inputs [get_ports {rx_data[*] rx_valid[*] trace_in_data[*] trace_in_valid ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {tx_data[*] tx_valid[*] trace_out_data[*] trace_out_valid ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$scan_outside 0 $functional_inputs
set_output_delay {*}$scan_outside 0 $functional_outputs
# While scan_en is high every flop takes its scan input, so the tester holds the functional inputs
# and ignores the functional outputs, and none of their paths carries data in this mode.
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# Resets
# The reset pins are asynchronous. Each must reach its flops within one core period, and has no
# hold check because the tester holds it steady around each shift edge.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n port_rst_n fabric_rst_n}]

# Functional data inputs
# scan_en is held at 1, which holds SE of every scan flop at 1, so each one loads SI and nothing
# that arrives at D is captured in this mode. Between domains these paths are crossings that the
# other modes bound, and only here do they share one clock. The scan shift simulation shifts every
# chain of the routed netlist with scan_en held the same way, and checks every flop after every
# shift, so a flop that took D instead of SI would fail it.
set scan_data_pins {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    lappend scan_data_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
}
set_false_path -to $scan_data_pins
