--- a/rtl/status_registers.sv
+++ b/rtl/status_registers.sv
@@ -40,10 +40,14 @@
 
   localparam int NUM_COUNTERS = 36;
 
+  // Release number, major in bits 15:8 and minor in bits 7:0
+  localparam logic [31:0] REVISION = 32'h0000_0102;
+
   // Word addresses
   localparam logic [9:0] ADDRESS_CTRL = 10'h000;
   localparam logic [9:0] ADDRESS_BARRIER_MASK = 10'h001;
   localparam logic [9:0] ADDRESS_BARRIER_STATUS = 10'h002;
+  localparam logic [9:0] ADDRESS_REVISION = 10'h003;
   localparam logic [9:0] ADDRESS_COUNTER_BASE = 10'h040;
 
   logic [NUM_COUNTERS-1:0]       counter_event;
@@ -116,6 +120,8 @@
       register_value[7:0] = barrier_mask_q;
     end else if (access_address == ADDRESS_BARRIER_STATUS) begin
       register_value = {barrier_epoch_count, barrier_waiting, head_barrier};
+    end else if (access_address == ADDRESS_REVISION) begin
+      register_value = REVISION;
     end else if (counter_offset < 10'(NUM_COUNTERS)) begin
       register_value = counter_value[counter_offset[5:0]] + {31'd0, counter_event_q[counter_offset[5:0]]};
     end
