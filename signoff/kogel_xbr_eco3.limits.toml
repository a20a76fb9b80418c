kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "port_clk"
modes = ["func", "capture"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "rx_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = "tx_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "trace_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = "trace_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_header_latency_cycles"
max = 20

[[goal]]
figure = "bench_trace_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "die_area_um2"
min = 43147.0
max = 43148.0
