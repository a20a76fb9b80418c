diff --git a/model/kogel_xbr_model.sv b/model/kogel_xbr_model.sv
index 1cfab42..59f163b 100644
--- a/model/kogel_xbr_model.sv
+++ b/model/kogel_xbr_model.sv
@@ -259,6 +259,8 @@ package kogel_xbr_model;
     bundle_record lanes [PORTS][CLASSES][PORTS][$];
     bundle_record unsettled [$];
     int output_barriers [PORTS];
+    realtime barrier_edges [PORTS][int];
+    int count_base [PORTS];
     int period_base [PORTS];
     int input_barriers [PORTS];
     logic [7:0] mask;
@@ -272,6 +274,7 @@ package kogel_xbr_model;
       barrier_exempt = 0;
       for (int port = 0; port < PORTS; port++) begin
         output_barriers[port] = 0;
+        count_base[port] = 0;
         period_base[port] = 0;
         input_barriers[port] = 0;
       end
@@ -557,14 +560,46 @@ package kogel_xbr_model;
       bundle.output_seen = output_port;
     endfunction
 
-    function void barrier_delivered(int output_port);
+    function void barrier_delivered(int output_port, realtime sent_at);
       output_barriers[output_port]++;
+      barrier_edges[output_port][output_barriers[output_port]] = sent_at;
       if (!barrier_exempt && barriers_at(output_port) > releases_due()) begin
         error($sformatf("output %0d sent barrier %0d of this period, but the inputs in mask %h have sent only %0d",
                         output_port, barriers_at(output_port), mask, releases_due()));
       end
     endfunction
 
+    // Barrier status
+    // The release count of BARRIER_STATUS[31:16], read at a quiet moment, names each
+    // output's next barrier from here on
+    function void align_release_count(int count);
+      for (int port = 0; port < PORTS; port++) begin
+        count_base[port] = output_barriers[port] - count;
+      end
+    endfunction
+
+    // BARRIER_STATUS[15:8] in a read that returned release count N, in the bits that the
+    // read's times decide. Bit p is 1 from release N until output p puts that barrier on
+    // tx_data and 0 from a core reset until the first release. A read answered before the
+    // flit's edge sees 1, and one whose address phase ended on or after it sees 0.
+    function void owed_outputs(int count, realtime address_end, realtime answered, output logic [7:0] known,
+                               output logic [7:0] owed);
+      int index;
+      known = '0;
+      owed = '0;
+      for (int port = 0; port < PORTS; port++) begin
+        index = count_base[port] + count;
+        if (count == 0) begin
+          known[port] = 1;
+        end else if (!barrier_edges[port].exists(index) || barrier_edges[port][index] > answered) begin
+          known[port] = 1;
+          owed[port] = 1;
+        end else if (barrier_edges[port][index] <= address_end) begin
+          known[port] = 1;
+        end
+      end
+    endfunction
+
     function string describe_routes(bundle_record bundle);
       string text;
       text = "";
diff --git a/tb/kogel_xbr_tb.sv b/tb/kogel_xbr_tb.sv
index 6168e3b..16cfea5 100644
--- a/tb/kogel_xbr_tb.sv
+++ b/tb/kogel_xbr_tb.sv
@@ -509,7 +509,7 @@ module kogel_xbr_tb;
                 fail($sformatf("output %0d sent a barrier released before the core reset at %0.3f ns", port,
                                core_reset_fall));
               end
-              model.barrier_delivered(port);
+              model.barrier_delivered(port, $realtime - PORT_PERIOD / 2.0);
               barrier_cycles[port].push_back(port_cycle);
             end else begin
               tx_flits[port][0] = data;
@@ -2333,8 +2333,185 @@ module kogel_xbr_tb;
     overrun_allowed = '0;
   endtask
 
+  // Run: barrier_status
+  logic [7:0] status_seen_set;
+  logic [7:0] status_seen_clear;
+  bit status_reading;
+
+  // Read held to the bits that its release count and times decide. The address
+  // phase ends after the call, and hreadyout rises before the answer returns.
+  task automatic read_status(input string where, output logic [31:0] status);
+    realtime start;
+    logic [7:0] known;
+    logic [7:0] owed;
+    start = $realtime;
+    register_read(ADDRESS_BARRIER_STATUS, status);
+    model.owed_outputs(int'(status[31:16]), start, $realtime, known, owed);
+    if (((status[15:8] ^ owed) & known) != 8'h00) begin
+      fail($sformatf("%s: BARRIER_STATUS %h shows outputs %h owing barrier %0d, expected %h in bits %h", where, status,
+                     status[15:8], status[31:16], owed, known));
+    end
+    status_seen_set |= status[15:8];
+    status_seen_clear |= known & ~owed & ~status[15:8] & status_seen_set;
+  endtask
+
+  // Reads refused while the core is still in reset are repeated, and the first
+  // one answered must show no output owing a barrier
+  task automatic expect_status_clear(input string where, input bit core_was_reset);
+    logic [31:0] status;
+    bit error;
+    int waits;
+    bit abandoned;
+    for (int tries = 0; tries < 8; tries++) begin
+      u_ahb.transfer(ADDRESS_BARRIER_STATUS, 0, 3'b010, 32'h0, 1, status, error, waits, abandoned);
+      if (!error && !abandoned) begin
+        break;
+      end
+    end
+    if (error || abandoned) begin
+      fail($sformatf("%s: BARRIER_STATUS never answered OKAY", where));
+    end else if (status[15:8] != 8'h00 || (core_was_reset && status != 32'h0)) begin
+      fail($sformatf("%s: BARRIER_STATUS reads %h, expected no output owing a barrier", where, status));
+    end
+  endtask
+
+  // Inputs 2k and 2k + 1 send bundles to output 2k + parity, then every input sends a
+  // barrier. Returns once an unloaded output has sent it.
+  task automatic load_release(input int parity);
+    for (int count = 0; count < 6; count++) begin
+      for (int port = 0; port < PORTS; port++) begin
+        void'(push_bundle(port, (port & 6) | parity, random_below(CLASSES)));
+      end
+    end
+    for (int port = 0; port < PORTS; port++) begin
+      push_barrier(port);
+    end
+    do begin
+      @(negedge port_clk);
+    end while (model.barriers_at(parity ^ 1) < 1);
+  endtask
+
+  task automatic settle_after_reset(input string where, input bit core_was_reset);
+    #(RECOVERY_NS);
+    wait_quiet(60);
+    model.settle();
+    collect_model_errors();
+    resynchronize_barriers(where, core_was_reset);
+    model.align_release_count(releases_expected);
+    read_counters(baseline);
+    model.clear_tally();
+  endtask
+
+  task automatic test_barrier_status();
+    logic [31:0] status;
+    start_traffic_checks();
+    model.align_release_count(int'(baseline.barrier_status[31:16]));
+    model.begin_period(8'hFF);
+    overrun_allowed = '1;
+    status_seen_set = '0;
+    status_seen_clear = '0;
+
+    // Core reset at its minimum length as a barrier leaves, then the first access
+    for (int step = 0; step < 4; step++) begin
+      load_release(step % 2);
+      #(step * 1.3);
+      pulse_resets(1, 0, 0);
+      after_core_reset();
+      model.begin_period(8'hFF);
+      model.align_release_count(0);
+      expect_status_clear("first access after a core reset", 1);
+      settle_after_reset("core reset as a barrier leaves", 1);
+    end
+
+    // Port resets at their minimum length, with a read whose address phase ends on the
+    // second, third or fourth fabric edge, so that the reads sweep over the exit in 0.3 ns steps
+    for (int step = 0; step < 48; step++) begin
+      @(posedge fabric_clk);
+      #(0.1 + 0.3 * (step % 16));
+      fork
+        pulse_resets(0, 1, 0);
+        begin
+          repeat (1 + step / 16) @(posedge fabric_clk);
+          expect_status_clear("port reset exit", 0);
+        end
+      join
+      #(RECOVERY_NS);
+    end
+    settle_after_reset("port resets", 0);
+
+    // Barrier rounds with reads running throughout, every third behind a bundle
+    // from each input to one output, and every other followed by a pause
+    status_reading = 1;
+    fork
+      begin
+        logic [31:0] value;
+        while (status_reading) begin
+          read_status("barrier rounds", value);
+        end
+      end
+    join_none
+    for (int round = 1; round <= 48; round++) begin
+      for (int port = 0; port < PORTS; port++) begin
+        if (round % 3 == 0) begin
+          void'(push_bundle(port, round % PORTS, random_below(CLASSES)));
+        end
+        push_idle(port, random_below(3));
+        push_barrier(port);
+      end
+      for (int port = 0; port < PORTS; port++) begin
+        wait_barrier_return(port, round, 400.0);
+      end
+      if (round % 2 == 0) begin
+        wait_port_cycles(40 + random_below(40));
+      end
+    end
+    status_reading = 0;
+    releases_expected += 48;
+    wait_quiet();
+    read_status("after barrier rounds", status);
+    model.check_barrier_totals();
+    check_counters("barrier status rounds");
+    model.begin_period(8'hFF);
+    if (status_seen_set != 8'hFF || status_seen_clear != 8'hFF) begin
+      fail($sformatf("outputs %h seen owing a barrier and %h seen clear after it, expected ff", status_seen_set,
+                     status_seen_clear));
+    end
+
+    // Port reset at its minimum length as a barrier leaves, then the first access
+    load_release(0);
+    pulse_resets(0, 1, 0);
+    expect_status_clear("first access after a port reset", 0);
+    settle_after_reset("port reset as a barrier leaves", 0);
+
+    // Port reset held long enough to read in it as a barrier leaves, with a core reset inside
+    load_release(1);
+    model.open_loss_window();
+    loss_window = '1;
+    loss_window_end = 1.0e15;
+    port_rst_n = 0;
+    port_reset_fall = $realtime;
+    port_edges_since_fall = 0;
+    #(10.0);
+    expect_status_clear("in a port reset", 0);
+    pulse_resets(1, 0, 0);
+    after_core_reset();
+    model.begin_period(8'hFF);
+    expect_status_clear("core reset inside a port reset", 1);
+    #(port_reset_fall + 160.0 - $realtime);
+    port_rst_n = 1;
+    port_edges_since_rise = 0;
+    loss_window = '1;
+    loss_window_end = $realtime + RECOVERY_NS;
+    expect_status_clear("first access after a long port reset", 1);
+    settle_after_reset("long port reset as a barrier leaves", 1);
+
+    clean_round("barrier status");
+  endtask
+
   // Main
   initial begin
+    string remaining;
+    string current;
     core_clk = 0;
     port_clk = 0;
     fabric_clk = 0;
@@ -2420,21 +2597,36 @@ module kogel_xbr_tb;
     join_none
 
     power_up();
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "classes": test_classes();
-      "barrier": test_barrier();
-      "overrun": test_overrun();
-      "table": test_table();
-      "reset_core": test_reset_core();
-      "reset_port": test_reset_port();
-      "reset_fabric": test_reset_fabric();
-      "reset_all": test_reset_all();
-      "abort": test_abort();
-      "mixed": test_mixed();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // A run can name several tests with commas between them, which run one after another
+    remaining = test_name;
+    while (remaining.len() > 0) begin
+      current = remaining;
+      remaining = "";
+      for (int index = 0; index < current.len(); index++) begin
+        if (current[index] == ",") begin
+          remaining = current.substr(index + 1, current.len() - 1);
+          current = current.substr(0, index - 1);
+          break;
+        end
+      end
+      case (current)
+        "workload": test_workload();
+        "latency": test_latency();
+        "classes": test_classes();
+        "barrier": test_barrier();
+        "overrun": test_overrun();
+        "table": test_table();
+        "reset_core": test_reset_core();
+        "reset_port": test_reset_port();
+        "reset_fabric": test_reset_fabric();
+        "reset_all": test_reset_all();
+        "abort": test_abort();
+        "mixed": test_mixed();
+        "barrier_status": test_barrier_status();
+        default: fail($sformatf("unknown test %s", current));
+      endcase
+    end
     if (test_name != "latency") begin
       report_trace_latency(0);
     end
