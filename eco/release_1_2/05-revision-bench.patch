diff --git a/model/kogel_xbr_model.sv b/model/kogel_xbr_model.sv
index 59f163b..5d2e528 100644
--- a/model/kogel_xbr_model.sv
+++ b/model/kogel_xbr_model.sv
@@ -84,6 +84,15 @@ package kogel_xbr_model;
     return entry;
   endfunction
 
+  // Register page
+  // Words that hold no state read the same after every write and reset: REVISION, with the
+  // major release in bits 15:8 and the minor in bits 7:0, and 0 at every unmapped word
+  localparam logic [31:0] REVISION = 32'h0000_0102;
+
+  function automatic logic [31:0] fixed_word(logic [11:0] address);
+    return address == 12'h00C ? REVISION : 32'h0;
+  endfunction
+
   function automatic int copy_of(int input_port);
     return input_port / 4;
   endfunction
diff --git a/tb/kogel_xbr_tb.sv b/tb/kogel_xbr_tb.sv
index bd4efd7..d441e84 100644
--- a/tb/kogel_xbr_tb.sv
+++ b/tb/kogel_xbr_tb.sv
@@ -28,6 +28,8 @@ module kogel_xbr_tb;
   localparam logic [11:0] ADDRESS_CTRL = 12'h000;
   localparam logic [11:0] ADDRESS_BARRIER_MASK = 12'h004;
   localparam logic [11:0] ADDRESS_BARRIER_STATUS = 12'h008;
+  localparam logic [11:0] ADDRESS_REVISION = 12'h00C;
+  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h010;
   localparam logic [11:0] ADDRESS_RX_FLITS = 12'h100;
   localparam logic [11:0] ADDRESS_TX_FLITS = 12'h120;
   localparam logic [11:0] ADDRESS_OVERRUN_DROPS = 12'h140;
@@ -1631,11 +1633,12 @@ module kogel_xbr_tb;
     expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * example_group), example_entry, "entry after refused writes");
 
     // Unmapped addresses, read-only registers and a deselected transfer
-    expect_register(12'h00C, 32'h0, "unmapped");
+    expect_register(ADDRESS_REVISION, fixed_word(ADDRESS_REVISION), "revision");
+    expect_register(ADDRESS_UNMAPPED, 32'h0, "unmapped");
     expect_register(12'h0FC, 32'h0, "unmapped");
     expect_register(12'h190, 32'h0, "unmapped");
     expect_register(12'h7FC, 32'h0, "unmapped");
-    register_write(12'h010, 32'hFFFF_FFFF);
+    register_write(ADDRESS_UNMAPPED, 32'hFFFF_FFFF);
     read_counters(baseline);
     register_write(ADDRESS_RX_FLITS + 12'd4, 32'h1234_5678);
     register_write(ADDRESS_BARRIER_STATUS, 32'hFFFF_FFFF);
@@ -2646,6 +2649,341 @@ module kogel_xbr_tb;
     clean_round("barrier status");
   endtask
 
+  // Run: revision
+  logic [31:0] control_setting;
+  int revision_waits [2][2];
+  int neighbour_waits;
+  realtime neighbour_end;
+  int compared_reads;
+  int refused_reads;
+
+  task automatic write_control(input logic [31:0] value);
+    register_write(ADDRESS_CTRL, value);
+    control_setting = {31'h0, value[0]};
+  endtask
+
+  // Wait states of the single reads, REVISION in row 0 and the other registers in row 1.
+  // A REVISION read that starts right after another register read is held to that
+  // read's count. The clock phase moves by under 0.1 ns between the two, so the counts
+  // can still differ by one where it crosses a synchronizer edge.
+  function automatic void count_waits(logic [11:0] address, int waits, realtime start);
+    int row;
+    row = address == ADDRESS_REVISION ? 0 : 1;
+    if (waits < revision_waits[row][0]) begin
+      revision_waits[row][0] = waits;
+    end
+    if (waits > revision_waits[row][1]) begin
+      revision_waits[row][1] = waits;
+    end
+    if (address != ADDRESS_REVISION) begin
+      neighbour_waits = waits;
+      neighbour_end = $realtime;
+    end else if (start - neighbour_end < 2 * FABRIC_PERIOD) begin
+      compared_reads++;
+      if (waits > neighbour_waits + 1 || waits + 1 < neighbour_waits) begin
+        fail($sformatf("REVISION read took %0d wait states, the register read before it %0d", waits,
+                       neighbour_waits));
+      end
+    end
+  endfunction
+
+  function automatic void check_revision(logic [31:0] value, string where);
+    if (value !== fixed_word(ADDRESS_REVISION)) begin
+      fail($sformatf("%s: REVISION reads %h, expected %h", where, value, fixed_word(ADDRESS_REVISION)));
+    end
+  endfunction
+
+  // What a register reads at a quiet moment, from the model and the settings written
+  function automatic logic [31:0] quiet_value(logic [11:0] address);
+    int port;
+    if (address >= ADDRESS_RX_FLITS && address < ADDRESS_TX_FLITS) begin
+      port = int'(address - ADDRESS_RX_FLITS) / 4;
+      return baseline.rx_flits[port] + 32'(model.tally.rx_flits[port]);
+    end
+    case (address)
+      ADDRESS_CTRL: return control_setting;
+      ADDRESS_BARRIER_MASK: return {24'h0, model.mask};
+      ADDRESS_BARRIER_STATUS: return {16'(releases_expected), 16'h0};
+      default: return fixed_word(address);
+    endcase
+  endfunction
+
+  task automatic timed_read(input logic [11:0] address, input string where, output logic [31:0] value);
+    bit error;
+    int waits;
+    bit abandoned;
+    realtime start;
+    start = $realtime;
+    u_ahb.transfer(address, 0, 3'b010, 32'h0, 1, value, error, waits, abandoned);
+    if (error || abandoned) begin
+      fail($sformatf("%s: read of %h answered %s", where, address, abandoned ? "nothing" : "ERROR"));
+    end else begin
+      count_waits(address, waits, start);
+    end
+    if (address == ADDRESS_REVISION) begin
+      check_revision(value, where);
+    end
+  endtask
+
+  // Two reads, the second address phase held through the first one's wait states
+  task automatic read_pair(input logic [11:0] first, input logic [11:0] second, input string where,
+                           output logic [31:0] first_value, output logic [31:0] second_value);
+    bit first_error;
+    bit second_error;
+    u_ahb.transfer_pair(first, 0, 32'h0, second, 0, 32'h0, first_value, first_error, second_value, second_error);
+    if (first_error || second_error) begin
+      fail($sformatf("%s: reads of %h and %h back to back answered ERROR %0d %0d", where, first, second,
+                     first_error, second_error));
+    end
+    if (first == ADDRESS_REVISION) begin
+      check_revision(first_value, where);
+    end
+    if (second == ADDRESS_REVISION) begin
+      check_revision(second_value, where);
+    end
+  endtask
+
+  // REVISION back to back with every other register while nothing moves, then
+  // a single read of CTRL and one of REVISION
+  task automatic quiet_pairs(input string where, input bit revision_first);
+    logic [11:0] others [6];
+    logic [31:0] first_value;
+    logic [31:0] second_value;
+    logic [31:0] value;
+    string order;
+    order = revision_first ? "behind" : "ahead of";
+    others = '{ADDRESS_CTRL, ADDRESS_BARRIER_MASK, ADDRESS_BARRIER_STATUS, ADDRESS_RX_FLITS + 12'd20,
+               ADDRESS_UNMAPPED, ADDRESS_REVISION};
+    foreach (others[index]) begin
+      if (revision_first) begin
+        read_pair(ADDRESS_REVISION, others[index], where, first_value, value);
+      end else begin
+        read_pair(others[index], ADDRESS_REVISION, where, value, second_value);
+      end
+      if (value !== quiet_value(others[index])) begin
+        fail($sformatf("%s: %h read %s REVISION gives %h, expected %h", where, others[index], order, value,
+                       quiet_value(others[index])));
+      end
+    end
+    timed_read(ADDRESS_CTRL, where, value);
+    if (value !== control_setting) begin
+      fail($sformatf("%s: CTRL reads %h, expected %h", where, value, control_setting));
+    end
+    timed_read(ADDRESS_REVISION, where, value);
+  endtask
+
+  // The first access that is served after a reset reads REVISION. While the core
+  // is in reset a transfer gets ERROR, and while the fabric is, it is ignored or cut,
+  // so those are repeated.
+  task automatic first_revision(input string where, input bit core_was_reset);
+    logic [31:0] value;
+    bit error;
+    int waits;
+    bit abandoned;
+    int tries;
+    for (tries = 1; tries <= 8; tries++) begin
+      u_ahb.transfer(ADDRESS_REVISION, 0, 3'b010, 32'h0, 1, value, error, waits, abandoned);
+      if (error && !core_was_reset) begin
+        fail($sformatf("%s: REVISION answered ERROR", where));
+      end
+      if (!error && !abandoned && waits > 0) begin
+        break;
+      end
+      refused_reads++;
+    end
+    if (tries > 8) begin
+      fail($sformatf("%s: REVISION never answered OKAY", where));
+    end else begin
+      check_revision(value, $sformatf("%s, try %0d", where, tries));
+    end
+  endtask
+
+  task automatic test_revision();
+    logic [31:0] value;
+    logic [31:0] other_value;
+    logic [31:0] counter;
+    logic [31:0] last_counter [PORTS];
+    bit error;
+    bit second_error;
+    int waits;
+    bit abandoned;
+    // The watchdog limit is shared with the tests that ran before, so the test adds a budget of its own
+    time_limit += 30000.0;
+    start_traffic_checks();
+    overrun_allowed = '0;
+    traffic_on = 0;
+    revision_waits = '{'{1000, 0}, '{1000, 0}};
+    neighbour_end = -1.0e15;
+    compared_reads = 0;
+    refused_reads = 0;
+    write_control(32'h0);
+    write_mask(8'hFF);
+    model.align_release_count(releases_expected);
+
+    // At a quiet moment after traffic
+    for (int port = 0; port < PORTS; port++) begin
+      for (int count = 0; count < 4; count++) begin
+        void'(push_bundle(port, (port + count) % PORTS, random_below(CLASSES)));
+      end
+    end
+    wait_quiet();
+    write_control(32'h1);
+    write_mask(8'h3C);
+    quiet_pairs("quiet", 1);
+    quiet_pairs("quiet", 0);
+    write_mask(8'hFF);
+    check_counters("traffic before REVISION reads");
+
+    // Core reset at its minimum length, then REVISION first. The third reset comes in mid-traffic.
+    traffic_idle_every = 4;
+    for (int step = 0; step < 3; step++) begin
+      write_control(32'h1);
+      write_mask(8'h5A);
+      traffic_shift = step + 1;
+      traffic_on = step == 2;
+      wait_port_cycles(20);
+      @(posedge fabric_clk);
+      #(0.4 + 1.6 * step);
+      pulse_resets(1, 0, 0);
+      after_core_reset();
+      control_setting = 32'h0;
+      model.begin_period(8'hFF);
+      first_revision("first access after a core reset", 1);
+      if (step < 2) begin
+        quiet_pairs("after a core reset", step == 0);
+      end else begin
+        expect_register(ADDRESS_CTRL, 32'h0, "CTRL after a core reset in traffic");
+        expect_register(ADDRESS_BARRIER_MASK, 32'hFF, "mask after a core reset in traffic");
+        expect_register(ADDRESS_BARRIER_STATUS, 32'h0, "status after a core reset in traffic");
+        timed_read(ADDRESS_REVISION, "after a core reset in traffic", value);
+      end
+      traffic_on = 0;
+      settle_after_reset("core reset before REVISION", 1);
+    end
+
+    // Fabric reset at its minimum length across a REVISION read, swept over the read,
+    // then REVISION first. Traffic runs through and loses nothing.
+    write_control(32'h1);
+    write_mask(8'h7E);
+    traffic_shift = 5;
+    traffic_idle_every = 5;
+    traffic_on = 1;
+    for (int step = 0; step < 8; step++) begin
+      fork
+        begin
+          u_ahb.transfer(ADDRESS_REVISION, 0, 3'b010, 32'h0, 1, value, error, waits, abandoned);
+          if (!abandoned && waits > 0) begin
+            if (error) begin
+              fail("REVISION read across a fabric reset answered ERROR");
+            end
+            check_revision(value, "read across a fabric reset");
+          end
+        end
+        begin
+          @(negedge fabric_clk);
+          #(4.4 * step + 0.3);
+          pulse_resets(0, 0, 1);
+        end
+      join
+      first_revision("first access after a fabric reset", 0);
+      expect_register(ADDRESS_CTRL, 32'h1, "CTRL across a fabric reset");
+      expect_register(ADDRESS_BARRIER_MASK, 32'h7E, "mask across a fabric reset");
+      expect_register(ADDRESS_UNMAPPED, 32'h0, "unmapped after a fabric reset");
+    end
+    traffic_on = 0;
+    wait_quiet();
+    check_counters("fabric resets before REVISION");
+    write_mask(8'hFF);
+
+    // Sustained traffic with a barrier round at a time, REVISION among the other registers.
+    // A counter read may lag the flits sent, but never passes them and never falls.
+    write_control(32'h0);
+    model.align_release_count(releases_expected);
+    for (int port = 0; port < PORTS; port++) begin
+      last_counter[port] = baseline.rx_flits[port];
+    end
+    traffic_shift = 3;
+    traffic_idle_every = 0;
+    traffic_on = 1;
+    wait_port_cycles(40);
+    for (int round = 1; round <= 3; round++) begin
+      for (int port = 0; port < PORTS; port++) begin
+        push_barrier(port);
+      end
+      for (int step = 0; step < 3; step++) begin
+        int port;
+        port = (3 * round + step) % PORTS;
+        read_pair(ADDRESS_REVISION, ADDRESS_RX_FLITS + 12'(4 * port), "traffic", other_value, counter);
+        if (counter < last_counter[port] || counter > baseline.rx_flits[port] + 32'(model.tally.rx_flits[port])) begin
+          fail($sformatf("traffic: RX_FLITS[%0d] reads %0d behind REVISION, after %0d and with %0d flits sent", port,
+                         counter, last_counter[port], baseline.rx_flits[port] + 32'(model.tally.rx_flits[port])));
+        end
+        last_counter[port] = counter;
+        read_pair(ADDRESS_CTRL, ADDRESS_REVISION, "traffic", value, other_value);
+        if (value !== control_setting) begin
+          fail($sformatf("traffic: CTRL reads %h ahead of REVISION, expected %h", value, control_setting));
+        end
+        read_pair(ADDRESS_REVISION, ADDRESS_BARRIER_MASK, "traffic", other_value, value);
+        if (value !== 32'hFF) begin
+          fail($sformatf("traffic: BARRIER_MASK reads %h behind REVISION, expected ff", value));
+        end
+        read_pair(ADDRESS_UNMAPPED, ADDRESS_REVISION, "traffic", value, other_value);
+        if (value !== 32'h0) begin
+          fail($sformatf("traffic: %h reads %h ahead of REVISION, expected 0", ADDRESS_UNMAPPED, value));
+        end
+        timed_read(ADDRESS_CTRL, "traffic", value);
+        if (value !== control_setting) begin
+          fail($sformatf("traffic: CTRL reads %h, expected %h", value, control_setting));
+        end
+        timed_read(ADDRESS_REVISION, "traffic", value);
+        read_status("traffic", value);
+      end
+      for (int port = 0; port < PORTS; port++) begin
+        wait_barrier_return(port, round, 1000.0);
+      end
+      releases_expected++;
+    end
+    register_write(ADDRESS_REVISION, 32'hFFFF_FFFF);
+    timed_read(ADDRESS_REVISION, "written in traffic", value);
+    traffic_on = 0;
+    wait_quiet();
+    model.check_barrier_totals();
+    quiet_pairs("after traffic", 1);
+    quiet_pairs("after traffic", 0);
+    check_counters("REVISION reads in traffic");
+
+    // Writes are ignored with OKAY and reach no other register
+    write_control(32'h0);
+    write_mask(8'h3C);
+    register_write(ADDRESS_REVISION, 32'hFFFF_FFFF);
+    quiet_pairs("after writing ones", 1);
+    write_control(32'h1);
+    write_mask(8'hFF);
+    register_write(ADDRESS_REVISION, 32'h0);
+    quiet_pairs("after writing zeros", 0);
+    register_write(ADDRESS_REVISION, 32'h0000_0201);
+    timed_read(ADDRESS_REVISION, "after writing 201", value);
+    u_ahb.transfer_pair(ADDRESS_REVISION, 1, 32'h5A5A_A5A5, ADDRESS_REVISION, 0, 32'h0, other_value, error,
+                        value, second_error);
+    if (error || second_error) begin
+      fail($sformatf("write and read of REVISION back to back answered ERROR %0d %0d", error, second_error));
+    end
+    check_revision(value, "read right behind a write");
+    u_ahb.transfer_pair(ADDRESS_REVISION, 1, 32'h0, ADDRESS_CTRL, 0, 32'h0, other_value, error, value,
+                        second_error);
+    if (error || second_error || value !== control_setting) begin
+      fail($sformatf("write of REVISION and read of CTRL back to back gave %h (errors %0d %0d)", value, error,
+                     second_error));
+    end
+    write_control(32'h0);
+
+    $display("revision: single reads took %0d to %0d wait states, other registers %0d to %0d, %0d compared",
+             revision_waits[0][0], revision_waits[0][1], revision_waits[1][0], revision_waits[1][1], compared_reads);
+    $display("revision: %0d reads refused, ignored or cut right after the resets before the first one served",
+             refused_reads);
+    clean_round("revision");
+  endtask
+
   // Main
   initial begin
     string remaining;
@@ -2762,6 +3100,7 @@ module kogel_xbr_tb;
         "abort": test_abort();
         "mixed": test_mixed();
         "barrier_status": test_barrier_status();
+        "revision": test_revision();
         default: fail($sformatf("unknown test %s", current));
       endcase
     end
