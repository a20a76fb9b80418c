# Sign-off of release 1.3, release 1.2 with three reset defects mended, laid out again
include = ["signoff/kogel_xbr_eco3.limits.toml"]
design = "eco/release_1_3/design.json"
patience = 4

[files]
synth = "build/eco3/flow/1_synth.v"
odb = "build/eco3/flow/6_final.odb"
gds = "build/eco3/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco3/src/model/sram/fakeregfile_64x64.sv"]

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and ignores IDLE and BUSY, so only htrans[1] decides a transfer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after synthesis"

# Capture bench
# Its bound module forces the burst length registers, which only the scan chains load, so it
# runs on the RTL alone.
[[extra_bench]]
top = "kogel_xbr_capture_tb"
files = ["build/eco3/src/model/kogel_xbr_model.sv", "build/eco3/src/tb/kogel_xbr_capture_tb.sv", "build/eco3/src/tb/burst_length_load.sv"]
plusargs = ["+seed=1"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Clock-domain crossings
# In func and capture the scan outputs are false paths, and the core clock that their output delay
# names is only a reference, so the last flop of a port or fabric chain appears to cross into it.
[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries data only while the chains shift, and is a false path in func and capture"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_rx_fifo.write_code", "g_port[*].u_rx_fifo.read_code", "g_port[*].u_deadline_queue.write_gray", "g_port[*].u_tx_port.read_gray", "g_port[*].u_deadline_queue.request_q", "g_port[*].u_tx_port.ack_q", "u_ahb_slave.request_q", "u_ahb_bridge.acknowledge_q"]
reason = "FIFO and queue pointers in a one-bit-per-step code, and the toggles of the epoch boundary and register bridge handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "port_rst_n", "fabric_rst_n"]
to = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2", "u_port_reset.sync_stage1", "u_port_reset.sync_stage2", "u_fabric_reset.sync_stage1", "u_fabric_reset.sync_stage2"]
reason = "each reset pin is asserted asynchronously and released through its own domain's synchronizer"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "port_rst_n", "fabric_rst_n"]
reason = "in test mode the synchronizer is bypassed so that the tester controls reset, and the pins are held inactive through capture"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.retime_stage2", "u_port_reset.retime_stage2", "u_fabric_reset.retime_stage2", "g_port[*].u_deadline_queue.u_port_reset_sync.sync_stage2", "g_port[*].u_tx_port.copy_flag", "g_port[*].u_rx_fifo.copy_flag", "g_port[*].u_rx_fifo.write_reset_flag"]
reason = "a domain's reset state reaches the other domains only through their own two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_rx_fifo.g_entry[*].entry_data"]
reason = "FIFO words are read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_deadline_queue.boundary_q"]
to = ["g_port[*].u_tx_port.boundary_q"]
reason = "the epoch boundary pointers are held until the synchronized request toggle loads them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write_q", "u_ahb_slave.write_data_q", "u_ahb_slave.address_q"]
to = ["u_ahb_bridge.write_q", "u_ahb_bridge.write_data_q", "u_ahb_bridge.address_q"]
reason = "the register request is held until the synchronized request toggle loads it in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.read_data_q"]
to = ["u_ahb_slave.hrdata_q"]
reason = "read data is held until the synchronized acknowledge loads it in the fabric domain"
