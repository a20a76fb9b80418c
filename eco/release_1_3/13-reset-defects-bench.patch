diff --git a/model/kogel_xbr_model.sv b/model/kogel_xbr_model.sv
index 5d2e528..bdc8e42 100644
--- a/model/kogel_xbr_model.sv
+++ b/model/kogel_xbr_model.sv
@@ -87,7 +87,7 @@ package kogel_xbr_model;
   // Register page
   // Words that hold no state read the same after every write and reset: REVISION, with the
   // major release in bits 15:8 and the minor in bits 7:0, and 0 at every unmapped word
-  localparam logic [31:0] REVISION = 32'h0000_0102;
+  localparam logic [31:0] REVISION = 32'h0000_0103;
 
   function automatic logic [31:0] fixed_word(logic [11:0] address);
     return address == 12'h00C ? REVISION : 32'h0;
@@ -186,6 +186,8 @@ package kogel_xbr_model;
     int epoch;
     bit may_overrun;
     bit may_reset_loss;
+    bit reset_lost;
+    realtime reset_lost_at;
     bit measure_latency;
     bundle_state_t state;
     int output_seen;
@@ -201,6 +203,8 @@ package kogel_xbr_model;
       epoch = -1;
       may_overrun = 0;
       may_reset_loss = 0;
+      reset_lost = 0;
+      reset_lost_at = 0.0;
       measure_latency = 0;
       state = BUNDLE_PENDING;
       output_seen = -1;
@@ -234,7 +238,7 @@ package kogel_xbr_model;
     endfunction
 
     function bit droppable();
-      return is_cut() || may_overrun || may_reset_loss || can_fail_lookup();
+      return is_cut() || may_overrun || may_reset_loss || reset_lost || can_fail_lookup();
     endfunction
 
     function string name();
@@ -255,6 +259,8 @@ package kogel_xbr_model;
     longint aborts [PORTS];
     longint cut_overrunnable [PORTS];
     longint other_drops [PORTS];
+    longint reset_losses [PORTS];
+    longint reset_switchable [PORTS];
     longint parity_errors [COPIES];
     longint invalid_entries [COPIES];
     longint lookup_either [COPIES];
@@ -299,6 +305,8 @@ package kogel_xbr_model;
         tally.aborts[port] = 0;
         tally.cut_overrunnable[port] = 0;
         tally.other_drops[port] = 0;
+        tally.reset_losses[port] = 0;
+        tally.reset_switchable[port] = 0;
       end
       for (int copy = 0; copy < COPIES; copy++) begin
         tally.parity_errors[copy] = 0;
@@ -426,6 +434,18 @@ package kogel_xbr_model;
       barrier_exempt = 1;
     endfunction
 
+    // A port reset loses every bundle in the core, wherever it waits. A bundle that had
+    // started to leave before the pin fell may still finish, and its barriers are kept.
+    function void port_reset_falls(realtime now);
+      foreach (unsettled[index]) begin
+        if (unsettled[index].state == BUNDLE_PENDING && !unsettled[index].reset_lost) begin
+          unsettled[index].reset_lost = 1;
+          unsettled[index].reset_lost_at = now;
+          unsettled[index].epoch = -1;
+        end
+      end
+    endfunction
+
     // Transmit side
     function void bundle_delivered(int output_port, flit_t flits [BUNDLE_FLITS], longint cycle,
                                    realtime now, output bundle_record found);
@@ -462,6 +482,10 @@ package kogel_xbr_model;
         error($sformatf("output %0d sent %s, which was cut short after %0d flits", output_port,
                         bundle.name(), bundle.flits_sent));
       end
+      if (bundle.reset_lost && now > bundle.reset_lost_at) begin
+        error($sformatf("output %0d sent %s at %0.3f ns, which was in the core when the port reset pin fell at %0.3f ns",
+                        output_port, bundle.name(), now, bundle.reset_lost_at));
+      end
 
       // Route and header rewrite
       match = -1;
@@ -540,7 +564,7 @@ package kogel_xbr_model;
                         bundle.state == BUNDLE_DELIVERED ? "delivered" : "passed over"));
         return;
       end
-      if (!bundle.may_reset_loss) begin
+      if (!bundle.may_reset_loss && !bundle.reset_lost) begin
         error($sformatf("output %0d cut %s after %0d flits, but no reset could have lost it", output_port,
                         bundle.name(), count));
       end
@@ -682,6 +706,18 @@ package kogel_xbr_model;
               tally.cut_switchable[bundle.routes[route].output_port]++;
             end
           end
+        end else if (bundle.reset_lost) begin
+          // Dropped at the input (ABORT_DROPS), by its lookup or as an overrun, never read
+          // by the core, or lost in its output's queue: which one depends on internal timing
+          tally.reset_losses[bundle.input_port]++;
+          if (bundle.can_fail_lookup()) begin
+            tally.lookup_either[copy_of(bundle.input_port)]++;
+          end
+          foreach (bundle.routes[route]) begin
+            if (bundle.routes[route].kind == ROUTE_FORWARD) begin
+              tally.reset_switchable[bundle.routes[route].output_port]++;
+            end
+          end
         end else if (bundle.can_fail_lookup() && !bundle.can_forward() && bundle.routes.size() == 1) begin
           if (bundle.routes[0].kind == ROUTE_PARITY_ERROR) begin
             tally.parity_errors[copy_of(bundle.input_port)]++;
diff --git a/tb/kogel_xbr_tb.sv b/tb/kogel_xbr_tb.sv
index d441e84..2870411 100644
--- a/tb/kogel_xbr_tb.sv
+++ b/tb/kogel_xbr_tb.sv
@@ -553,6 +553,16 @@ module kogel_xbr_tb;
   longint trace_samples;
   longint trace_valid_samples;
 
+  // Counted trace words for the core reset test, with trace_in_valid high in every
+  // cycle or at random, and the word that trace_out_data must hold while valid is low
+  bit trace_counting;
+  bit trace_counting_gaps;
+  logic [63:0] trace_word;
+  bit trace_hold_checked;
+  bit trace_held_known;
+  logic [255:0] trace_held_word;
+  longint trace_hold_edges;
+
   always @(negedge core_clk) begin
     int slot;
     int past;
@@ -581,13 +591,58 @@ module kogel_xbr_tb;
     if (monitor_on && !core_rst_n && $realtime - core_reset_fall > 4 * core_period && trace_out_valid) begin
       fail("trace_out_valid high during a core reset");
     end
-    data = {next_trace_random(), next_trace_random(), next_trace_random(), next_trace_random()};
-    trace_in_valid = next_trace_random() % 4 != 0;
+
+    // At every core edge, resets included
+    if (trace_hold_checked) begin
+      trace_hold_edges++;
+      past = int'((core_cycle - 2) % TRACE_HISTORY);
+      if (trace_out_valid) begin
+        if (!trace_history_valid[past] || trace_out_data != trace_history_data[past]) begin
+          fail($sformatf("trace_out_data %0d with trace_out_valid high, expected %0d from two cycles before%s",
+                         trace_out_data[63:0], trace_history_data[past][63:0],
+                         trace_history_valid[past] ? "" : ", which was not valid"));
+        end
+        trace_held_word = trace_out_data;
+        trace_held_known = 1;
+      end else if (trace_held_known && trace_out_data != trace_held_word) begin
+        fail($sformatf("trace_out_data changed from %0d to %0d with trace_out_valid low, %0.3f ns after the core reset pin fell",
+                       trace_held_word[63:0], trace_out_data[63:0], $realtime - core_reset_fall));
+        trace_held_word = trace_out_data;
+      end
+    end
+
+    if (trace_counting) begin
+      data = {192'h0, trace_word};
+      trace_in_valid = !trace_counting_gaps || next_trace_random() % 3 != 0;
+      trace_word++;
+    end else begin
+      data = {next_trace_random(), next_trace_random(), next_trace_random(), next_trace_random()};
+      trace_in_valid = next_trace_random() % 4 != 0;
+    end
     trace_in_data = data;
     trace_history_valid[slot] = trace_in_valid;
     trace_history_data[slot] = data;
   end
 
+  // Fabric edges since the fabric reset pin rose, and the one that took the last address phase
+  int fabric_edges_since_rise;
+  int address_phase_edge;
+  realtime address_phase_time;
+
+  always @(posedge fabric_rst_n) begin
+    fabric_edges_since_rise = 0;
+  end
+
+  always @(posedge fabric_clk) begin
+    if (fabric_edges_since_rise < 1000) begin
+      fabric_edges_since_rise++;
+    end
+    if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
+      address_phase_edge = fabric_edges_since_rise;
+      address_phase_time = $realtime;
+    end
+  end
+
   // Register access
   task automatic register_read(input logic [11:0] address, output logic [31:0] value);
     bit error;
@@ -744,6 +799,7 @@ module kogel_xbr_tb;
     longint overruns;
     longint aborts;
     longint least;
+    longint most;
     model.settle();
     collect_model_errors();
     read_counters(now);
@@ -754,17 +810,22 @@ module kogel_xbr_tb;
       end
       delta = longint'(now.tx_flits[port] - baseline.tx_flits[port]);
       least = 4 * model.tally.delivered_at[port];
-      if (delta < least || delta > least + 3 * model.tally.cut_switchable[port]) begin
-        fail($sformatf("%s: TX_FLITS[%0d] rose by %0d, expected %0d to %0d", where, port, delta, least,
-                       least + 3 * model.tally.cut_switchable[port]));
+      most = least + 3 * model.tally.cut_switchable[port] + 4 * model.tally.reset_switchable[port];
+      if (delta < least || delta > most) begin
+        fail($sformatf("%s: TX_FLITS[%0d] rose by %0d, expected %0d to %0d", where, port, delta, least, most));
       end
-      // A cut bundle that meets a full input buffer is dropped there and counts as an overrun
+      // A cut bundle that meets a full input buffer is dropped there and counts as an overrun.
+      // A bundle lost to a port reset counts at most once, in either counter or in none.
       overruns = longint'(now.overrun_drops[port] - baseline.overrun_drops[port]);
       aborts = longint'(now.abort_drops[port] - baseline.abort_drops[port]);
-      if (overruns + aborts != model.tally.other_drops[port] + model.tally.aborts[port]
-          || aborts > model.tally.aborts[port] || aborts < model.tally.aborts[port] - model.tally.cut_overrunnable[port]) begin
-        fail($sformatf("%s: OVERRUN_DROPS[%0d] rose by %0d and ABORT_DROPS by %0d, but %0d whole and %0d cut bundles went missing",
-                       where, port, overruns, aborts, model.tally.other_drops[port], model.tally.aborts[port]));
+      least = model.tally.other_drops[port] + model.tally.aborts[port];
+      if (overruns + aborts < least || overruns + aborts > least + model.tally.reset_losses[port]
+          || aborts > model.tally.aborts[port] + model.tally.reset_losses[port]
+          || aborts < model.tally.aborts[port] - model.tally.cut_overrunnable[port]) begin
+        fail($sformatf("%s: OVERRUN_DROPS[%0d] rose by %0d and ABORT_DROPS by %0d, but %0d whole and %0d cut bundles went missing%s",
+                       where, port, overruns, aborts, model.tally.other_drops[port], model.tally.aborts[port],
+                       model.tally.reset_losses[port] > 0 ?
+                       $sformatf(", and %0d in port resets", model.tally.reset_losses[port]) : ""));
       end
     end
     for (int copy = 0; copy < COPIES; copy++) begin
@@ -1918,7 +1979,9 @@ module kogel_xbr_tb;
     end
 
     // The sweep must have cut bundles at the outputs. Nothing overran and no
-    // table error. Each reset aborts at most one open bundle per input.
+    // table error. A port reset drops every bundle of an input that is still in
+    // its input stage, whole or open, so an input counts at most the bundles
+    // that it lost.
     $display("reset_port: %0d bundles cut at the outputs in %0d port resets", output_cuts, SWEEP);
     if (output_cuts == 0) begin
       fail("no port reset met a bundle leaving an output, so the cut was never checked");
@@ -1931,9 +1994,10 @@ module kogel_xbr_tb;
       if (now.overrun_drops[port] != baseline.overrun_drops[port]) begin
         fail($sformatf("OVERRUN_DROPS[%0d] rose during port resets with no contention", port));
       end
-      if (now.abort_drops[port] - baseline.abort_drops[port] > SWEEP) begin
-        fail($sformatf("ABORT_DROPS[%0d] rose by %0d in %0d port resets", port,
-                       now.abort_drops[port] - baseline.abort_drops[port], SWEEP));
+      if (now.abort_drops[port] - baseline.abort_drops[port] > model.tally.other_drops[port] + model.tally.aborts[port]) begin
+        fail($sformatf("ABORT_DROPS[%0d] rose by %0d in %0d port resets, which lost %0d bundles of the input", port,
+                       now.abort_drops[port] - baseline.abort_drops[port], SWEEP,
+                       model.tally.other_drops[port] + model.tally.aborts[port]));
       end
     end
     for (int copy = 0; copy < COPIES; copy++) begin
@@ -2984,6 +3048,648 @@ module kogel_xbr_tb;
     clean_round("revision");
   endtask
 
+  // Run: port_reset_drop
+  // Port reset pulse whose loss window covers only the flits driven while the pin is low.
+  // The model marks every bundle already sent as lost, so that none of them may leave,
+  // and every bundle sent after the exit must arrive. Barriers are counted as usual.
+  task automatic pulse_port_reset(input realtime length);
+    $display("reset port for %0.2f ns at %0.3f ns", length, $realtime);
+    model.port_reset_falls($realtime);
+    loss_window = '1;
+    loss_window_end = 1.0e15;
+    port_rst_n = 0;
+    port_reset_fall = $realtime;
+    port_edges_since_fall = 0;
+    #(length);
+    port_rst_n = 1;
+    port_edges_since_rise = 0;
+    loss_window_end = $realtime;
+  endtask
+
+  // Returns on port edge 17 after the pin rose, so that a flit queued now is sampled on
+  // edge 18, the first on which a header after an idle cycle must be accepted
+  task automatic wait_port_exit();
+    wait (port_edges_since_rise >= 17);
+  endtask
+
+  // Inputs 0 to 5 send three bundles each to output 0 from one port edge on, classes
+  // mixed. Output 0 sends one bundle per four port cycles, so the bundles wait in the
+  // input buffers and in its queue when the port reset comes, after the last flit.
+  task automatic reset_in_contention(input int step, input int delay, input realtime length);
+    bundle_record burst [$];
+    counters_t opening;
+    counters_t now;
+    int left [PORTS];
+    int cut [PORTS];
+    int later_at_zero;
+    int left_total;
+    int cut_total;
+    int switched;
+    longint aborts;
+    longint delta;
+    int least;
+    int most;
+    opening = baseline;
+    for (int port = 0; port < PORTS; port++) begin
+      left[port] = 0;
+      cut[port] = 0;
+    end
+    @(posedge port_clk);
+    for (int count = 0; count < 3; count++) begin
+      for (int port = 0; port < 6; port++) begin
+        burst.push_back(push_bundle(port, 0, random_below(CLASSES)));
+      end
+    end
+    wait_port_cycles(delay);
+    #(0.13 * step);
+    pulse_port_reset(length);
+
+    // From the exit on, every input sends to two outputs, and all of it must arrive
+    wait_port_exit();
+    later_at_zero = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      for (int shift = 0; shift < 2; shift++) begin
+        void'(push_bundle(port, (port + step + 3 * shift) % PORTS, random_below(CLASSES)));
+        later_at_zero += (port + step + 3 * shift) % PORTS == 0;
+      end
+    end
+    wait_quiet();
+    check_counters($sformatf("port reset %0d port cycles after a burst", delay));
+    now = baseline;
+
+    // Outcome of the burst
+    foreach (burst[index]) begin
+      if (burst[index].state == BUNDLE_DELIVERED) begin
+        left[burst[index].input_port]++;
+      end else if (burst[index].output_seen >= 0) begin
+        cut[burst[index].input_port]++;
+      end
+    end
+    left_total = 0;
+    cut_total = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      left_total += left[port];
+      cut_total += cut[port];
+    end
+
+    // A bundle that had all four flits switched before the reset is lost in the queue
+    // and not counted. Every other one counts once, dropped at its input or ended at the
+    // output with part of its flits switched. Several inputs can have a header switched
+    // ahead of an abort, so the bundles wholly switched are only known to lie between
+    // those that left or were cut and a quarter of the flits switched.
+    switched = int'(now.tx_flits[0] - opening.tx_flits[0]) - 4 * later_at_zero;
+    if (switched < 4 * (left_total + cut_total) || switched > 4 * burst.size()) begin
+      fail($sformatf("port reset %0d port cycles after a burst: output 0 switched %0d flits of it, %0d bundles of which left or were cut",
+                     delay, switched, left_total + cut_total));
+    end
+    aborts = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      delta = longint'(now.abort_drops[port] - opening.abort_drops[port]);
+      aborts += delta;
+      if (delta > (port < 6 ? 3 - left[port] - cut[port] : 0)) begin
+        fail($sformatf("port reset %0d port cycles after a burst: ABORT_DROPS[%0d] rose by %0d, but the input lost %0d bundles in the core",
+                       delay, port, delta, port < 6 ? 3 - left[port] - cut[port] : 0));
+      end
+      if (now.overrun_drops[port] != opening.overrun_drops[port]) begin
+        fail($sformatf("port reset %0d port cycles after a burst: OVERRUN_DROPS[%0d] rose by %0d", delay, port,
+                       now.overrun_drops[port] - opening.overrun_drops[port]));
+      end
+    end
+    least = burst.size() - switched / 4;
+    most = burst.size() - left_total - cut_total;
+    if (aborts < least || aborts > most) begin
+      fail($sformatf("port reset %0d port cycles after a burst: ABORT_DROPS rose by %0d over the inputs, expected %0d to %0d after %0d flits switched to output 0",
+                     delay, aborts, least, most, switched));
+    end
+    $display("port_reset_drop: reset of %0.2f ns %0d port cycles after the burst: %0d of %0d bundles left, %0d cut, %0d lost, %0d flits switched, ABORT_DROPS +%0d (%0d to %0d)",
+             length, delay, left_total, burst.size(), cut_total, burst.size() - left_total - cut_total, switched, aborts,
+             least, most);
+  endtask
+
+  // Inputs 0 to 6 hold barriers and input 7 has sent none. Two bundles wait behind each
+  // barrier, and ten behind input 3's, more than its buffer holds, so that some of them
+  // are dropped as overruns before the reset drops the rest.
+  task automatic reset_behind_barriers();
+    counters_t opening;
+    counters_t now;
+    longint delivered [PORTS];
+    longint aborts;
+    longint overruns;
+    int behind;
+    bundle_record full_input;
+    opening = baseline;
+    for (int port = 0; port < 7; port++) begin
+      void'(push_bundle(port, (port + 1) % PORTS, random_below(CLASSES)));
+      push_barrier(port);
+      behind = port == 3 ? 10 : 2;
+      overrun_allowed[port] = port == 3;
+      for (int count = 0; count < behind; count++) begin
+        void'(push_bundle(port, (port + 2) % PORTS, random_below(CLASSES)));
+      end
+      overrun_allowed = '0;
+    end
+    wait_rx_idle();
+    wait_port_cycles(40);
+    expect_register(ADDRESS_BARRIER_STATUS, {16'(releases_expected), 8'h00, 8'h7F}, "barriers held before a port reset");
+    #(0.37);
+    pulse_port_reset(PORT_RESET_NS);
+
+    // The barriers are still held. Bundles sent now on inputs 0 to 6 wait behind them,
+    // and input 7's first one leaves ahead of its barrier. Input 3's buffer was full at
+    // the reset, and the entries of the bundles dropped behind its held barrier may stay
+    // taken until the barrier leaves, so its new bundle may be dropped as an overrun.
+    wait_port_exit();
+    for (int port = 0; port < 7; port++) begin
+      if (port == 3) begin
+        overrun_allowed[port] = 1;
+        full_input = push_bundle(port, (port + 5) % PORTS, random_below(CLASSES));
+        overrun_allowed = '0;
+      end else begin
+        void'(push_bundle(port, (port + 5) % PORTS, random_below(CLASSES)));
+      end
+    end
+    void'(push_bundle(7, 4, random_below(CLASSES)));
+    expect_register(ADDRESS_BARRIER_STATUS, {16'(releases_expected), 8'h00, 8'h7F}, "barriers held through a port reset");
+    push_barrier(7);
+    void'(push_bundle(7, 6, random_below(CLASSES)));
+    for (int port = 0; port < PORTS; port++) begin
+      wait_barrier_return(port, 1, 400.0);
+    end
+    releases_expected++;
+    wait_quiet();
+    model.check_barrier_totals();
+    model.settle();
+    for (int port = 0; port < PORTS; port++) begin
+      delivered[port] = model.tally.delivered_at[port];
+    end
+    check_counters("barriers held through a port reset");
+    now = baseline;
+
+    // The bundles behind a barrier were never switched, so each one counts exactly once
+    for (int port = 0; port < PORTS; port++) begin
+      behind = port == 3 ? 10 + (full_input.state != BUNDLE_DELIVERED) : (port < 7 ? 2 : 0);
+      aborts = longint'(now.abort_drops[port] - opening.abort_drops[port]);
+      overruns = longint'(now.overrun_drops[port] - opening.overrun_drops[port]);
+      if (aborts + overruns != behind || (port != 3 && overruns != 0) || (port == 3 && overruns == 0)) begin
+        fail($sformatf("barriers held through a port reset: input %0d lost %0d bundles, but ABORT_DROPS rose by %0d and OVERRUN_DROPS by %0d",
+                       port, behind, aborts, overruns));
+      end
+      if (now.tx_flits[port] - opening.tx_flits[port] != 32'(4 * delivered[port])) begin
+        fail($sformatf("barriers held through a port reset: TX_FLITS[%0d] rose by %0d, expected %0d", port,
+                       now.tx_flits[port] - opening.tx_flits[port], 4 * delivered[port]));
+      end
+    end
+    $display("port_reset_drop: barriers of inputs 0 to 6 kept through a port reset and released with input 7's, input 3 lost %0d bundles as overruns and %0d at the reset, and its bundle sent after the exit %s",
+             now.overrun_drops[3] - opening.overrun_drops[3], now.abort_drops[3] - opening.abort_drops[3],
+             full_input.state == BUNDLE_DELIVERED ? "left" : "was dropped as an overrun");
+  endtask
+
+  // The mask holds two inputs. One keeps a barrier at its head with bundles behind it, and the
+  // other sends its barrier only at the end. A first port reset, bundles on the held input after
+  // its exit, then a second port reset before the release. The flush must run on to the second
+  // reset's marker, because the bundles that came between the resets were in the core when it
+  // acted. Bundles sent after the second exit wait behind the barrier and must leave.
+  task automatic reset_twice_behind_barrier(input int held, input int missing, input int between,
+                                            input realtime first_length, input realtime second_length);
+    counters_t opening;
+    counters_t now;
+    bundle_record lost [$];
+    bundle_record later [$];
+    logic [7:0] mask;
+    longint aborts;
+    longint overruns;
+    realtime first_fall;
+    int left;
+    mask = 8'(1 << held) | 8'(1 << missing);
+    write_mask(mask);
+    opening = baseline;
+
+    // Barrier at the head, two bundles behind it
+    void'(push_bundle(held, (held + 1) % PORTS, random_below(CLASSES)));
+    push_barrier(held);
+    for (int count = 0; count < 2; count++) begin
+      lost.push_back(push_bundle(held, (held + 3 + count) % PORTS, random_below(CLASSES)));
+    end
+    wait_rx_idle();
+    wait_port_cycles(40);
+    expect_register(ADDRESS_BARRIER_STATUS, {16'(releases_expected), 8'h00, 8'(1 << held)},
+                    "barrier held before two port resets");
+    #(0.29);
+    first_fall = $realtime;
+    pulse_port_reset(first_length);
+
+    // Bundles between the resets, all read by the core before the second one
+    wait_port_exit();
+    for (int count = 0; count < between; count++) begin
+      lost.push_back(push_bundle(held, (held + 2 + count) % PORTS, random_below(CLASSES)));
+    end
+    wait_rx_idle();
+    wait_port_cycles(20);
+    expect_register(ADDRESS_BARRIER_STATUS, {16'(releases_expected), 8'h00, 8'(1 << held)},
+                    "barrier held between two port resets");
+    pulse_port_reset(second_length);
+
+    wait_port_exit();
+    for (int count = 0; count < 2; count++) begin
+      later.push_back(push_bundle(held, (held + 4 + count) % PORTS, random_below(CLASSES)));
+    end
+    later.push_back(push_bundle(missing, held, random_below(CLASSES)));
+    wait_rx_idle();
+    wait_port_cycles(20);
+    expect_register(ADDRESS_BARRIER_STATUS, {16'(releases_expected), 8'h00, 8'(1 << held)},
+                    "barrier held through two port resets");
+
+    // Release
+    push_barrier(missing);
+    for (int port = 0; port < PORTS; port++) begin
+      wait_barrier_return(port, 1, 400.0);
+    end
+    releases_expected++;
+    wait_quiet();
+    model.check_barrier_totals();
+    check_counters("barrier held through two port resets");
+    now = baseline;
+
+    // Every bundle that the held input lost counts once, and nothing overran
+    aborts = longint'(now.abort_drops[held] - opening.abort_drops[held]);
+    overruns = longint'(now.overrun_drops[held] - opening.overrun_drops[held]);
+    if (aborts != lost.size() || overruns != 0) begin
+      fail($sformatf("barrier held through two port resets: input %0d lost %0d bundles, %0d of them between the resets, but ABORT_DROPS rose by %0d and OVERRUN_DROPS by %0d",
+                     held, lost.size(), between, aborts, overruns));
+    end
+    left = 0;
+    foreach (later[index]) begin
+      left += later[index].state == BUNDLE_DELIVERED;
+    end
+    $display("port_reset_drop: input %0d held its barrier through port resets %0.2f ns apart and lost %0d bundles (%0d between the resets), ABORT_DROPS +%0d, %0d of %0d bundles sent after the second exit left",
+             held, port_reset_fall - first_fall, lost.size(), between, aborts, left, later.size());
+    write_mask(8'hFF);
+  endtask
+
+  // One bundle on every input, with the port reset pin falling inside it at a swept point
+  // of its way into the core. Inputs 1 and 5 use an entry with bad parity, inputs 2 and 6
+  // an invalid one. RX_FLITS shows how much of each bundle the core read before the reset.
+  int read_cases [2][BUNDLE_FLITS + 1];
+
+  task automatic reset_inside_bundles(input int step, input int parity_group, input int invalid_group);
+    bundle_record bundle [PORTS];
+    counters_t opening;
+    counters_t now;
+    int later_at [PORTS];
+    int target [PORTS];
+    int read;
+    int switched;
+    longint aborts;
+    longint dropped;
+    bit lookup_fails;
+    opening = baseline;
+    @(posedge port_clk);
+    for (int port = 0; port < PORTS; port++) begin
+      later_at[port] = 0;
+      push_idle(port, port % 3);
+      target[port] = (port + step) % PORTS;
+      if (port % 4 == 1 || port % 4 == 2) begin
+        bundle[port] = make_bundle(port, port % 4 == 1 ? parity_group : invalid_group, slot_for_class(random_below(CLASSES)));
+        queue_bundle(bundle[port], BUNDLE_FLITS);
+      end else begin
+        bundle[port] = push_bundle(port, target[port], random_below(CLASSES));
+      end
+    end
+
+    // The headers are on rx_data 0.64, 1.92 and 3.2 ns after the edge, and the pin falls
+    // from before the first to five port cycles after the last
+    #(0.3 + 0.85 * step);
+    pulse_port_reset(PORT_RESET_NS);
+    wait_port_exit();
+    for (int port = 0; port < PORTS; port++) begin
+      void'(push_bundle(port, (port + 2) % PORTS, random_below(CLASSES)));
+      later_at[(port + 2) % PORTS]++;
+    end
+    // The flits that arrived in the reset were discarded at the port, so RX_FLITS is
+    // not held to the flits sent here
+    wait_quiet();
+    model.settle();
+    collect_model_errors();
+    read_counters(now);
+    model.clear_tally();
+    baseline = now;
+
+    // A bundle whose header the core had read counts exactly once: in PARITY_ERRORS or
+    // INVALID_ENTRIES if its lookup dropped it, else in ABORT_DROPS unless its input had
+    // already taken all four flits out of its buffer, which then all reach the output.
+    // One whose header the core never read is not counted at all.
+    for (int port = 0; port < PORTS; port++) begin
+      lookup_fails = port % 4 == 1 || port % 4 == 2;
+      read = int'(now.rx_flits[port] - opening.rx_flits[port]) - BUNDLE_FLITS;
+      aborts = longint'(now.abort_drops[port] - opening.abort_drops[port]);
+      if (read < 0 || read > BUNDLE_FLITS) begin
+        fail($sformatf("port reset inside bundles: RX_FLITS[%0d] rose by %0d for one bundle and one after the reset", port,
+                       read + BUNDLE_FLITS));
+        continue;
+      end
+      read_cases[lookup_fails][read]++;
+      if (now.overrun_drops[port] != opening.overrun_drops[port]) begin
+        fail($sformatf("port reset inside bundles: OVERRUN_DROPS[%0d] rose", port));
+      end
+      if (lookup_fails) begin
+        dropped = port % 4 == 1 ? longint'(now.parity_errors[port / 4] - opening.parity_errors[port / 4])
+                                : longint'(now.invalid_entries[port / 4] - opening.invalid_entries[port / 4]);
+        if (aborts + dropped != (read > 0 ? 1 : 0)) begin
+          fail($sformatf("port reset inside a bundle with a failing entry on input %0d: core read %0d flits, ABORT_DROPS rose by %0d and %s by %0d",
+                         port, read, aborts, port % 4 == 1 ? "PARITY_ERRORS" : "INVALID_ENTRIES", dropped));
+        end
+        continue;
+      end
+      switched = int'(now.tx_flits[target[port]] - opening.tx_flits[target[port]]) - 4 * later_at[target[port]];
+      if (switched > read || (bundle[port].state == BUNDLE_DELIVERED && switched != BUNDLE_FLITS)) begin
+        fail($sformatf("port reset inside bundles: output %0d switched %0d flits of input %0d's bundle, of which the core read %0d",
+                       target[port], switched, port, read));
+      end
+      if (bundle[port].state == BUNDLE_DELIVERED ? aborts != 0
+          : (read == 0 ? aborts != 0 : aborts != (switched < BUNDLE_FLITS ? 1 : 0))) begin
+        fail($sformatf("port reset inside bundles: input %0d's bundle %s after the core read %0d flits and %0d were switched, but ABORT_DROPS rose by %0d",
+                       port, bundle[port].state == BUNDLE_DELIVERED ? "left" : "was lost", read, switched, aborts));
+      end
+    end
+  endtask
+
+  task automatic test_port_reset_drop();
+    int delays [8] = '{30, 22, 40, 50, 26, 60, 34, 72};
+    real lengths [8] = '{PORT_RESET_NS, PORT_RESET_NS, PORT_RESET_NS, 30.0, 250.0, PORT_RESET_NS, 80.0, PORT_RESET_NS};
+    int spare [$];
+    entry_t parity_entry;
+    entry_t invalid_entry;
+    time_limit += 40000.0;
+    start_traffic_checks();
+    overrun_allowed = '0;
+    write_mask(8'hFF);
+
+    foreach (delays[step]) begin
+      reset_in_contention(step, delays[step], lengths[step]);
+    end
+
+    reset_behind_barriers();
+    reset_twice_behind_barrier(2, 6, 1, PORT_RESET_NS, PORT_RESET_NS);
+    reset_twice_behind_barrier(5, 0, 3, 30.0, PORT_RESET_NS);
+
+    // Entries that fail their lookup, on groups no other traffic uses
+    for (int group = 3; group < ENTRIES && spare.size() < 2; group += 31) begin
+      if (!is_standard_group(group)) begin
+        spare.push_back(group);
+      end
+    end
+    parity_entry = make_entry(2, 17, 1, 1, 0, 1);
+    invalid_entry = make_entry(3, 18, 1, 0, 5, 0);
+    table_write(spare[0], parity_entry);
+    table_write(spare[1], invalid_entry);
+    read_cases = '{'{0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0}};
+    for (int step = 0; step < 10; step++) begin
+      reset_inside_bundles(step, spare[0], spare[1]);
+    end
+    $display("port_reset_drop: bundles cut by a port reset after the core read 0 to 4 of their flits: %0d %0d %0d %0d %0d times, with a failing entry %0d %0d %0d %0d %0d times",
+             read_cases[0][0], read_cases[0][1], read_cases[0][2], read_cases[0][3], read_cases[0][4],
+             read_cases[1][0], read_cases[1][1], read_cases[1][2], read_cases[1][3], read_cases[1][4]);
+    for (int kind = 0; kind < 2; kind++) begin
+      if (read_cases[kind][0] == 0 || read_cases[kind][1] + read_cases[kind][2] + read_cases[kind][3] == 0
+          || read_cases[kind][4] == 0) begin
+        fail($sformatf("the port resets inside bundles%s never met a bundle unread, open and whole in the core",
+                       kind == 1 ? " with a failing entry" : ""));
+      end
+    end
+    clean_round("port_reset_drop");
+  endtask
+
+  // Run: reset_overlap
+  // Fabric reset at its minimum length, a core reset that falls after the fabric pin, and a
+  // word write on the fifth or sixth fabric edge after the fabric pin rises, the first that the
+  // slave may take. In the first 240 trials the core pin falls 0 to 10 ns after the fabric pin,
+  // so the write comes after the core reset has acted, and every eighth write goes to a route
+  // entry. In the last 120 it falls 30 to 62 ns after, around the end of the write, and half
+  // the writes go to the route entry. No reset clears the entry, so it shows whether the write
+  // was done.
+  task automatic test_reset_overlap();
+    localparam int EARLY_TRIALS = 240;
+    localparam int LATE_TRIALS = 120;
+    int outcomes [2][2][3];
+    int served_before;
+    int served_after;
+    int entries_written;
+    int entries_refused_new;
+    int witness;
+    entry_t old_entry;
+    entry_t new_entry;
+    logic [11:0] address;
+    logic [31:0] written;
+    logic [31:0] expected;
+    logic [31:0] value;
+    bit error;
+    int waits;
+    bit abandoned;
+    int planned_edge;
+    real core_offset;
+    realtime answered_at;
+    bit late;
+    bit table_case;
+    bit old_or_new;
+    int kind;
+    string answer;
+    time_limit += 60000.0;
+    start_traffic_checks();
+    outcomes = '{'{'{0, 0, 0}, '{0, 0, 0}}, '{'{0, 0, 0}, '{0, 0, 0}}};
+    served_before = 0;
+    served_after = 0;
+    entries_written = 0;
+    entries_refused_new = 0;
+    witness = 5;
+    while (is_standard_group(witness)) begin
+      witness = witness + 7;
+    end
+    old_entry = make_entry(2, 77, 4, 1, 0, 0);
+    table_write(witness, old_entry);
+
+    for (int trial = 0; trial < EARLY_TRIALS + LATE_TRIALS; trial++) begin
+      late = trial >= EARLY_TRIALS;
+      planned_edge = 5 + trial % 2;
+      if (late) begin
+        core_offset = 30.0 + 0.25 * (((trial - EARLY_TRIALS) * 37) % 129);
+        table_case = trial % 4 >= 2;
+      end else begin
+        core_offset = 0.25 * ((trial * 17) % 41);
+        table_case = trial % 8 == 3;
+      end
+      new_entry = make_entry(trial % PORTS, trial % ENTRIES, 1, 1, trial, 0);
+      address = table_case ? ADDRESS_ROUTE_ENTRY + 12'(4 * witness) : ADDRESS_CTRL;
+      written = table_case ? new_entry : 32'h1;
+      @(posedge fabric_clk);
+      #(0.1 + 0.4 * (trial % 12) + 0.013 * (trial % 7));
+      fork
+        begin
+          fabric_rst_n = 0;
+          #(FABRIC_RESET_NS);
+          fabric_rst_n = 1;
+        end
+        begin
+          #(core_offset);
+          core_rst_n = 0;
+          core_reset_fall = $realtime;
+          barriers_barred = 1;
+          #(CORE_RESET_NS);
+          core_rst_n = 1;
+          core_reset_rise = $realtime;
+        end
+        begin
+          #(FABRIC_RESET_NS + 0.001);
+          wait (fabric_edges_since_rise == planned_edge - 1);
+          u_ahb.transfer(address, 1, 3'b010, written, 1, value, error, waits, abandoned);
+          answered_at = $realtime;
+        end
+      join
+      if (address_phase_edge != planned_edge) begin
+        fail($sformatf("write after overlapping resets took its address phase on fabric edge %0d, planned %0d",
+                       address_phase_edge, planned_edge));
+      end
+
+      // A write answered OKAY before the core pin rose was served ahead of the core reset,
+      // which then returns a register to its reset value but leaves a route entry written.
+      // One answered OKAY must otherwise have started after the pin rose. A write refused
+      // with ERROR or ignored changes nothing, except that a route entry may be old or new
+      // when its address phase came before the core pin fell.
+      kind = error ? 1 : (waits == 0 ? 0 : 2);
+      answer = error ? "ERROR" : (waits == 0 ? "OKAY with no wait state" : "OKAY");
+      old_or_new = 0;
+      if (kind == 2 && answered_at < core_reset_rise) begin
+        expected = table_case ? written : 32'h0;
+        served_before += late;
+      end else if (kind == 2 && address_phase_time > core_reset_rise) begin
+        expected = written;
+        served_after += late;
+      end else if (kind == 2) begin
+        fail($sformatf("write to %h on fabric edge %0d, core pin %0.2f ns after the fabric pin, answered OKAY although it waited through the core reset",
+                       address, planned_edge, core_offset));
+        expected = written;
+      end else begin
+        expected = table_case ? old_entry : 32'h0;
+        old_or_new = table_case && kind == 1 && address_phase_time < core_reset_fall;
+      end
+
+      // Read back once the core is out of reset and anything the write left is done
+      if (core_reset_rise + 40.0 > $realtime) begin
+        #(core_reset_rise + 40.0 - $realtime);
+      end
+      after_core_reset();
+      register_read(address, value);
+      if (abandoned) begin
+        fail("write after overlapping resets was abandoned");
+      end else if (value !== expected && !(old_or_new && value === written)) begin
+        fail($sformatf("write of %h to %h on fabric edge %0d, core pin %0.2f ns after the fabric pin, answered %s, then reads %h, expected %h",
+                       written, address, planned_edge, core_offset, answer, value, expected));
+      end
+      outcomes[late][trial % 2][kind]++;
+      if (table_case && value != old_entry) begin
+        entries_written += late && kind == 2;
+        entries_refused_new += kind == 1;
+        table_write(witness, old_entry);
+      end
+    end
+    for (int window = 0; window < 2; window++) begin
+      $display("reset_overlap: %0d writes with the core pin %s after the fabric pin, on fabric edge 5: %0d ignored, %0d ERROR, %0d OKAY; on edge 6: %0d ignored, %0d ERROR, %0d OKAY",
+               window ? LATE_TRIALS : EARLY_TRIALS, window ? "30 to 62 ns" : "0 to 10 ns",
+               outcomes[window][0][0], outcomes[window][0][1], outcomes[window][0][2],
+               outcomes[window][1][0], outcomes[window][1][1], outcomes[window][1][2]);
+    end
+    $display("reset_overlap: of the later core resets, %0d OKAY writes served before the reset and %0d after it, %0d route entries written with OKAY and %0d with ERROR",
+             served_before, served_after, entries_written, entries_refused_new);
+    if (outcomes[0][0][1] == 0 || outcomes[0][1][1] == 0) begin
+      fail("a write on fabric edge 5 or 6 after overlapping resets never got ERROR, so the case was not reached");
+    end
+    if (4 * (outcomes[1][0][2] + outcomes[1][1][2]) < LATE_TRIALS || entries_written == 0
+        || outcomes[1][0][1] + outcomes[1][1][1] == 0) begin
+      fail($sformatf("with the core pin 30 to 62 ns after the fabric pin, %0d of %0d writes answered OKAY, %0d ERROR, and %0d route entries were written, too few to check both outcomes",
+                     outcomes[1][0][2] + outcomes[1][1][2], LATE_TRIALS, outcomes[1][0][1] + outcomes[1][1][1],
+                     entries_written));
+    end
+    register_write(ADDRESS_CTRL, 32'h0);
+    settle_after_reset("overlapping resets", 1);
+    clean_round("reset_overlap");
+  endtask
+
+  // Run: trace_reset
+  // Counted trace words, with trace_in_valid high in every cycle for the first eight core
+  // resets and at random for the last four, and the resets at phases across the core period.
+  // The monitor holds trace_out_data at every core edge. Here trace_out_valid must also be
+  // low from the third core edge after the pin falls to the fourth after it rises, and with
+  // valid words coming in, high again within ten edges and from then on.
+  task automatic test_trace_reset();
+    localparam int STEPS = 12;
+    localparam int EDGES = 48;
+    logic valid_at [EDGES + 1];
+    realtime edge_at [EDGES + 1];
+    logic [63:0] held_at [EDGES + 1];
+    int after_rise;
+    int back;
+    int earliest;
+    int latest;
+    time_limit += 10000.0;
+    start_traffic_checks();
+    trace_word = 64'd100;
+    trace_counting = 1;
+    repeat (8) @(posedge core_clk);
+    trace_held_known = 0;
+    trace_hold_edges = 0;
+    trace_hold_checked = 1;
+    earliest = 1000;
+    latest = 0;
+    for (int step = 0; step < STEPS; step++) begin
+      trace_counting_gaps = step >= 8;
+      repeat (12) @(posedge core_clk);
+      #(0.05 + 0.1 * step);
+      fork
+        pulse_resets(1, 0, 0);
+        begin
+          for (int core_edge = 1; core_edge <= EDGES; core_edge++) begin
+            @(posedge core_clk);
+            edge_at[core_edge] = $realtime;
+            held_at[core_edge] = trace_held_word[63:0];
+            @(negedge core_clk);
+            valid_at[core_edge] = trace_out_valid;
+          end
+        end
+      join
+      after_core_reset();
+      after_rise = 0;
+      back = 0;
+      for (int core_edge = 1; core_edge <= EDGES; core_edge++) begin
+        after_rise += edge_at[core_edge] > core_reset_rise;
+        if (core_edge >= RESET_ACTING_EDGE && after_rise <= 4 && valid_at[core_edge]) begin
+          fail($sformatf("trace_out_valid high on core edge %0d after the core reset pin fell, %0d after it rose", core_edge,
+                         after_rise));
+        end
+        if (after_rise > 4 && back == 0 && valid_at[core_edge]) begin
+          back = after_rise;
+        end else if (back > 0 && !trace_counting_gaps && !valid_at[core_edge]) begin
+          fail($sformatf("trace_out_valid low on core edge %0d after the core reset pin rose, with every word valid",
+                         after_rise));
+        end
+      end
+      if (!trace_counting_gaps && (back == 0 || back > 10)) begin
+        fail($sformatf("trace_out_valid not back within ten core edges after the core reset pin rose (edge %0d)", back));
+      end
+      if (!trace_counting_gaps) begin
+        earliest = back < earliest ? back : earliest;
+        latest = back > latest ? back : latest;
+      end
+      $display("trace_reset: core reset %0.2f ns after a core edge, last valid word %0d, trace_out_valid back on core edge %0d after the pin rose",
+               0.05 + 0.1 * step, held_at[RESET_ACTING_EDGE], back);
+    end
+    trace_hold_checked = 0;
+    trace_counting = 0;
+    trace_counting_gaps = 0;
+    $display("trace_reset: %0d core resets, trace_out checked on %0d core edges, valid back on edge %0d to %0d after the pin rose",
+             STEPS, trace_hold_edges, earliest, latest);
+    settle_after_reset("trace resets", 1);
+    clean_round("trace_reset");
+  endtask
+
   // Main
   initial begin
     string remaining;
@@ -3031,6 +3737,16 @@ module kogel_xbr_tb;
     trace_consistent = '1;
     trace_samples = 0;
     trace_valid_samples = 0;
+    trace_counting = 0;
+    trace_counting_gaps = 0;
+    trace_word = '0;
+    trace_hold_checked = 0;
+    trace_held_known = 0;
+    trace_held_word = '0;
+    trace_hold_edges = 0;
+    fabric_edges_since_rise = 1000;
+    address_phase_edge = 0;
+    address_phase_time = 0.0;
     for (int port = 0; port < PORTS; port++) begin
       next_serial[port] = 0;
       flits_at_core_reset[port] = 0;
@@ -3101,6 +3817,9 @@ module kogel_xbr_tb;
         "mixed": test_mixed();
         "barrier_status": test_barrier_status();
         "revision": test_revision();
+        "port_reset_drop": test_port_reset_drop();
+        "reset_overlap": test_reset_overlap();
+        "trace_reset": test_trace_reset();
         default: fail($sformatf("unknown test %s", current));
       endcase
     end
