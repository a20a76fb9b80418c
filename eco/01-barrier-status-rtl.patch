--- a/rtl/deadline_queue.sv
+++ b/rtl/deadline_queue.sv
@@ -21,6 +21,7 @@
   output logic [3:0]  class_credit,
   input  logic        record_boundary,
   output logic        output_barrier_sent,
+  output logic        barrier_waiting,
   output logic [11:0] write_pointer,
   input  logic [11:0] read_pointer,
   output logic        boundary_request,
@@ -213,6 +214,11 @@
   // drop a boundary recorded then.
   assign output_barrier_sent = port_reset_seen | (ready & (request_q == ack_sync));
 
+  // A released barrier waits to leave from our request toggle to the port's acknowledge. It is
+  // shown only while we are ready, because a boundary recorded in a reset or an exit wait is
+  // dropped, and the toggles disagree for a few cycles after a core reset.
+  assign barrier_waiting = ready & (request_q != ack_sync);
+
   sram_64x64_2clk u_sram (
     .write_clock   (core_clock),
     .write_enable  (write_enable),
--- a/rtl/kogel_xbr.sv
+++ b/rtl/kogel_xbr.sv
@@ -81,6 +81,7 @@
   logic [7:0]   barrier_hold;
   logic [7:0]   barrier_mask;
   logic [7:0]   output_barrier_sent;
+  logic [7:0]   barrier_waiting;
   logic         record_boundary;
   logic [15:0]  barrier_epoch_count;
 
@@ -274,6 +275,7 @@
       .class_credit        (class_credit[4*p +: 4]),
       .record_boundary     (record_boundary),
       .output_barrier_sent (output_barrier_sent[p]),
+      .barrier_waiting     (barrier_waiting[p]),
       .write_pointer       (write_pointer),
       .read_pointer        (read_pointer),
       .boundary_request    (boundary_request),
@@ -453,7 +455,7 @@
     .event_parity_error  (event_parity_error),
     .event_invalid_entry (event_invalid_entry),
     .head_barrier        (head_barrier),
-    .output_barrier_sent (output_barrier_sent),
+    .barrier_waiting     (barrier_waiting),
     .barrier_epoch_count (barrier_epoch_count),
     .barrier_mask        (barrier_mask),
     .table_request       (table_request),
--- a/rtl/status_registers.sv
+++ b/rtl/status_registers.sv
@@ -25,7 +25,7 @@
 
   // Barrier status and mask
   input  logic [7:0]  head_barrier,
-  input  logic [7:0]  output_barrier_sent,
+  input  logic [7:0]  barrier_waiting,
   input  logic [15:0] barrier_epoch_count,
   output logic [7:0]  barrier_mask,
 
@@ -115,7 +115,7 @@
     end else if (access_address == ADDRESS_BARRIER_MASK) begin
       register_value[7:0] = barrier_mask_q;
     end else if (access_address == ADDRESS_BARRIER_STATUS) begin
-      register_value = {barrier_epoch_count, ~output_barrier_sent, head_barrier};
+      register_value = {barrier_epoch_count, barrier_waiting, head_barrier};
     end else if (counter_offset < 10'(NUM_COUNTERS)) begin
       register_value = counter_value[counter_offset[5:0]] + {31'd0, counter_event_q[counter_offset[5:0]]};
     end
