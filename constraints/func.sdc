# Functional mode, with the core, port and fabric clocks at their own rates

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name port_clk -period 1280 [get_ports port_clk]
set_clock_uncertainty -setup 38.4 [get_clocks port_clk]
set_clock_uncertainty -hold 8 [get_clocks port_clk]

create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 150 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Mode
# test_mode low opens both clock controllers to their functional clocks and sets the fabric mux to fabric_clk.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its data input and the controllers' scan side off.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# PHY ports
set port_outside [at_mean_arrival port_clk]
set_input_delay {*}$port_outside -max 580 [get_ports {rx_data[*] rx_valid[*]}]
set_input_delay {*}$port_outside -min 0 [get_ports {rx_data[*] rx_valid[*]}]
set_output_delay {*}$port_outside -max 580 [get_ports {tx_data[*] tx_valid[*]}]
set_output_delay {*}$port_outside -min 0 [get_ports {tx_data[*] tx_valid[*]}]

# Trace bus
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 680 [get_ports {trace_in_data[*] trace_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {trace_in_data[*] trace_in_valid}]
set_output_delay {*}$core_outside -max 560 [get_ports {trace_out_data[*] trace_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {trace_out_data[*] trace_out_valid}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 2500 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2500 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Resets
# The reset pins are asynchronous. Each must reach its synchronizer within one core period, and has
# no hold check because release is resynchronized in its own domain.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n port_rst_n fabric_rst_n}]

# Clock crossings
# Every path between two clocks ends in a two-flop synchronizer, or in FIFO, queue or bridge data
# that a synchronized pointer or handshake qualifies. We bound each to one core period, which keeps
# the bits of a Gray pointer and the data behind it within a cycle of each other. The edges of two
# asynchronous clocks have no fixed relation, so the hold checks are dropped.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Scan ports
set_input_delay 0 -clock core_clk [get_ports {scan_in[*]}]
set_output_delay 0 -clock core_clk [get_ports {scan_out[*]}]
# The tester drives scan_in and reads scan_out only while it shifts, so in this mode their paths
# carry nothing. scan_in still reaches the first flop of the port and fabric chains, and a false
# path there would leave a crossing without a bound, so it gets the crossing bound instead.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
