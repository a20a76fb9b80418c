--- a/tb/kogel_xbr_tb.sv
+++ b/tb/kogel_xbr_tb.sv
@@ -2038,6 +2038,7 @@
     check_counters("fabric resets");
     write_mask(8'hFF);
     register_write(ADDRESS_CTRL, 32'h0);
+    check_capture_burst();
     check_capture_fabric_clock();
   endtask
 
@@ -2102,6 +2103,143 @@
     clean_round("after capture mode");
   endtask
 
+  // Capture burst of the port clock controller. The burst length register is loaded only through
+  // the scan chains, and only the final netlist has them, so in the RTL and the synthesized netlist
+  // it keeps its power-up value. We fill every chain with ones and then with zeros and capture after
+  // each fill. With chains the two bursts must differ, and without them they must be equal.
+  localparam int CHAIN_FILL_CYCLES = 2048;
+  localparam int BURST_INPUT = 2;
+  localparam int BURST_OUTPUT = 5;
+
+  task automatic check_capture_burst();
+    int pulses [2];
+    logic [15:0] chain_outputs;
+    bit chains;
+    bit fill;
+    string source;
+    time_limit += 2 * CHAIN_FILL_CYCLES * SCAN_PERIOD;
+    monitor_on = 0;
+    u_ahb.monitor_on = 0;
+    chains = 0;
+
+    for (int round = 0; round < 2; round++) begin
+      fill = round == 0 || chains;
+      if (fill) begin
+        fill_chains(round == 0, chain_outputs);
+        if (round == 0) begin
+          chains = chain_outputs == '1;
+          if (chain_outputs != '1 && chain_outputs != '0) begin
+            fail($sformatf("scan_out %h after %0d shift cycles of ones", chain_outputs, CHAIN_FILL_CYCLES));
+          end
+        end else if (chain_outputs != '0) begin
+          fail($sformatf("scan_out %h after %0d shift cycles of zeros", chain_outputs, CHAIN_FILL_CYCLES));
+        end
+      end
+      leave_test_mode();
+
+      // On the final netlist a fill clocks the table memories with the shifted bits at their pins,
+      // so we write the table again
+      if (fill) begin
+        write_standard_table();
+      end
+      capture_port_burst(pulses[round]);
+    end
+
+    leave_test_mode();
+    monitor_on = 1;
+    u_ahb.monitor_on = 1;
+    source = "kept from power-up, no scan chains";
+    if (chains) begin
+      source = "loaded through the scan chains";
+    end
+    $display("capture burst: %0d and %0d port pulses, length %s", pulses[0], pulses[1], source);
+    if (chains && pulses[0] == pulses[1]) begin
+      fail($sformatf("capture burst of %0d port pulses after filling the chains with ones and with zeros", pulses[0]));
+    end
+    if (!chains && pulses[0] != pulses[1]) begin
+      fail($sformatf("capture burst changed from %0d to %0d port pulses with nothing shifted in", pulses[0], pulses[1]));
+    end
+  endtask
+
+  // Every chain shifts its own scan_in value for CHAIN_FILL_CYCLES, more than the longest chain
+  task automatic fill_chains(input logic value, output logic [15:0] chain_outputs);
+    clocks_held = 1;
+    #(2 * SCAN_PERIOD);
+    test_mode = 1;
+    scan_en = 1;
+    scan_in = {16{value}};
+    scan_clock_held = 0;
+    clocks_held = 0;
+    repeat (CHAIN_FILL_CYCLES) begin
+      @(negedge scan_clk);
+    end
+    scan_clock_held = 1;
+    chain_outputs = scan_out;
+  endtask
+
+  // Functional mode and every reset, as at power-up. The bundles left over are lost in the reset.
+  task automatic leave_test_mode();
+    clocks_held = 1;
+    #(2 * SCAN_PERIOD);
+    test_mode = 0;
+    scan_en = 0;
+    scan_in = '0;
+    scan_clock_held = 0;
+    clocks_held = 0;
+    #(4 * FABRIC_PERIOD);
+    pulse_resets(1, 1, 1);
+    loss_window = '0;
+    #(RECOVERY_NS);
+    model.settle();
+    model.clear_tally();
+  endtask
+
+  // One bundle leaves its last payload flit on tx_data. The port reset pin then falls one port edge
+  // before the clocks stop, so the first retiming stage of the port reset holds 1 when the burst
+  // starts. A second pulse resets the port domain and clears tx_data, and a single one keeps the flit.
+  task automatic capture_port_burst(output int pulses);
+    bundle_record bundle;
+    logic [63:0] held_flit;
+    logic [63:0] flit;
+    bundle = push_bundle(BURST_INPUT, BURST_OUTPUT, 0);
+    held_flit = bundle.flits[BUNDLE_FLITS - 1];
+    wait_rx_idle();
+    wait_port_cycles(40);
+    flit = tx_data[64*BURST_OUTPUT +: 64];
+    if (tx_valid != '0 || flit != held_flit) begin
+      fail($sformatf("before the capture: tx_valid %b, tx_data of output %0d %h, expected %h", tx_valid, BURST_OUTPUT,
+                     flit, held_flit));
+    end
+
+    // One port edge with the pin low
+    @(negedge port_clk);
+    port_rst_n = 0;
+    @(posedge port_clk);
+    clocks_held = 1;
+    #(2 * SCAN_PERIOD);
+    test_mode = 1;
+    scan_en = 1;
+    scan_clock_held = 1;
+    clocks_held = 0;
+
+    // Burst with scan_clk low
+    #(4 * FABRIC_PERIOD);
+    scan_en = 0;
+    #(12 * PORT_PERIOD);
+    flit = tx_data[64*BURST_OUTPUT +: 64];
+    if (tx_valid == '0 && flit == '0) begin
+      pulses = 2;
+    end else if (tx_valid == '0 && flit == held_flit) begin
+      pulses = 1;
+    end else begin
+      pulses = 0;
+      fail($sformatf("after the capture: tx_valid %b, tx_data of output %0d %h, expected 0 or %h", tx_valid,
+                     BURST_OUTPUT, flit, held_flit));
+    end
+    scan_en = 1;
+    port_rst_n = 1;
+  endtask
+
   // Two bundles of one class from inputs of different table copies reach an
   // idle output in the same cycle; the expected one must leave first
   task automatic check_pair_order(input int winner, input int loser, input int output_port, input int class_index,
