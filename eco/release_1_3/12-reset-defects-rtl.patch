--- a/rtl/ahb_bridge.sv
+++ b/rtl/ahb_bridge.sv
@@ -46,11 +46,12 @@
     .data_out (request_seen)
   );
 
+  // Keeps running through a core reset, so that the fabric reset is never hidden after it
   sync_2ff #(
     .WIDTH (1)
   ) u_fabric_reset_sync (
     .clock    (clock),
-    .reset    (reset),
+    .reset    (1'b0),
     .data_in  (fabric_reset),
     .data_out (fabric_reset_seen)
   );
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -49,11 +49,14 @@
   logic        hresp_q;
 
   // Crossing synchronizers
+  // The core reset synchronizer keeps running through a fabric reset. Cleared with it, it would
+  // show the core out of reset for two edges after the fabric reset, and a transfer then could
+  // raise a request that the core carries out after its own reset.
   sync_2ff #(
     .WIDTH (1)
   ) u_core_reset_sync (
     .clock    (clock),
-    .reset    (reset),
+    .reset    (1'b0),
     .data_in  (core_reset),
     .data_out (core_reset_seen)
   );
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -4,6 +4,7 @@
 // Its lookup goes out as it enters, and the routes come back in order into the route queue.
 // Flits leave the buffer through a prefetch register for the head register, where a header gets
 // its route, a cut-short bundle turns into an abort and a barrier waits for barrier_control.
+// A port reset flushes the input: every bundle read from the FIFO before it is dropped here.
 module input_stage
   import kogel_xbr_pkg::*;
 (
@@ -60,6 +61,10 @@
   logic                 port_reset_seen;
   logic                 marker_pending;
   logic                 marker_write;
+  logic                 marker_queued;
+  logic [4:0]           marker_address;
+  logic                 marker_read;
+  logic                 flushing;
   logic                 buffer_write;
   logic [TAG_WIDTH-1:0] buffer_write_tag;
   logic                 lookup_pop;
@@ -102,6 +107,7 @@
   logic                  decode_consume;
   logic                  decode_route;
   logic                  decode_step;
+  logic                  header_flushed;
   logic                  item_valid;
   logic                  item_barrier;
   logic [2:0]            item_output;
@@ -149,6 +155,30 @@
 
   assign marker_write = marker_pending && entry_room;
 
+  // Flush after a port reset
+  // Bundles read before the reset would otherwise wait here, behind arbitration or class
+  // credits, until the queues take bundles again, and be sent after the reset. So from the
+  // first cycle of the reset until the last marker is decoded, headers are dropped with their
+  // payloads and an open bundle is aborted. Barriers still pass and count for the next release.
+  assign marker_read = decode_step && decode_consume && buffer_read_address == marker_address;
+  assign flushing = marker_pending || marker_queued;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      marker_queued <= 1'b0;
+    end else if (marker_write) begin
+      marker_queued <= 1'b1;
+    end else if (marker_read) begin
+      marker_queued <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (marker_write) begin
+      marker_address <= buffer_write_address;
+    end
+  end
+
   // FIFO read and room rules
   assign fifo_tag = fifo_data[FIFO_WIDTH-1:FLIT_WIDTH];
   assign header_room = buffer_count <= HEADER_LIMIT && route_reserved != ROUTE_FULL && !lookup_waiting;
@@ -316,14 +346,14 @@
     item_abort = 1'b0;
     item_data = entry_data;
     if (bundle_open) begin
-      if (entry_valid && entry_tag == TAG_PAYLOAD) begin
+      if (entry_valid && entry_tag == TAG_PAYLOAD && !flushing) begin
         decode_ready = 1'b1;
         decode_consume = 1'b1;
         item_valid = 1'b1;
         item_last = payload_count == 2'd2;
-      end else if (entry_valid) begin
+      end else if (entry_valid || flushing) begin
         decode_ready = 1'b1;
-        decode_consume = entry_tag == TAG_ABORT;
+        decode_consume = entry_valid && entry_tag == TAG_ABORT;
         item_valid = 1'b1;
         item_last = 1'b1;
         item_abort = 1'b1;
@@ -335,7 +365,7 @@
             decode_ready = 1'b1;
             decode_consume = 1'b1;
             decode_route = 1'b1;
-            item_valid = !route_drop;
+            item_valid = !route_drop && !flushing;
             item_output = route_output;
             item_class = new_slot[SLOT_WIDTH-1:SLOT_WIDTH-2];
             item_first = 1'b1;
@@ -358,6 +388,7 @@
 
   // The buffer is decoded only into an empty prefetch register, so nothing here waits on grant
   assign decode_step = decode_ready && !prefetch_valid;
+  assign header_flushed = decode_step && decode_route && flushing && !route_drop;
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -467,7 +498,7 @@
     end else begin
       event_rx_flit <= fifo_read && fifo_tag != TAG_ABORT;
       event_overrun_drop <= header_reject;
-      event_abort_drop <= decode_step && item_abort;
+      event_abort_drop <= (decode_step && item_abort) || header_flushed;
     end
   end
 
--- a/rtl/status_registers.sv
+++ b/rtl/status_registers.sv
@@ -41,7 +41,7 @@
   localparam int NUM_COUNTERS = 36;
 
   // Release number, major in bits 15:8 and minor in bits 7:0
-  localparam logic [31:0] REVISION = 32'h0000_0102;
+  localparam logic [31:0] REVISION = 32'h0000_0103;
 
   // Word addresses
   localparam logic [9:0] ADDRESS_CTRL = 10'h000;
--- a/rtl/trace_pipe.sv
+++ b/rtl/trace_pipe.sv
@@ -39,9 +39,10 @@
     stage1_data <= trace_in_data;
   end
 
+  // The reset clears stage1_valid on the same edge, so the enable must not take a word then.
   clock_gate u_stage2_gate (
     .clock       (clock),
-    .enable      (stage1_valid),
+    .enable      (stage1_valid & ~reset),
     .scan_enable (scan_enable),
     .gated_clock (stage2_clock)
   );
