// Event counters of status_registers read back against a reference count, across core resets
`timescale 1ps / 1ps

module counters_tb;

  localparam int NUM_COUNTERS = 36;
  localparam int PERIOD_PS = 1250;
  localparam int PHASES = 3;
  localparam int MAXIMUM_PHASE_CYCLES = 40000;
  localparam logic [9:0] ADDRESS_COUNTER_BASE = 10'h040;

  // A phase ends once every counter has counted this many events and has spent this many cycles
  // with its low four bits all ones and no event in flight.
  localparam int MINIMUM_EVENTS = 64;
  localparam int MINIMUM_IDLE_AT_CARRY = 24;

  logic        clock;
  logic        reset;
  logic        access_valid;
  logic [9:0]  access_address;
  logic        access_done;
  logic [31:0] access_read_data;
  logic [NUM_COUNTERS-1:0] events;
  logic [7:0]  barrier_mask;
  logic [1:0]  table_request;
  logic        table_write;
  logic [8:0]  table_index;
  logic [31:0] table_write_data;

  status_registers dut (
    .clock               (clock),
    .reset               (reset),
    .scan_enable         (1'b0),
    .access_valid        (access_valid),
    .access_write        (1'b0),
    .access_address      (access_address),
    .access_write_data   (32'd0),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .event_rx_flit       (events[7:0]),
    .event_tx_flit       (events[15:8]),
    .event_overrun_drop  (events[23:16]),
    .event_abort_drop    (events[31:24]),
    .event_parity_error  (events[33:32]),
    .event_invalid_entry (events[35:34]),
    .head_barrier        (8'd0),
    .barrier_waiting     (8'd0),
    .barrier_epoch_count (16'd0),
    .barrier_mask        (barrier_mask),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_ack           (2'b00),
    .table_read_data     (64'd0)
  );

  initial begin
    clock = 1'b0;
    forever #(PERIOD_PS / 2) clock = ~clock;
  end

  integer seed;

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + $unsigned($random(seed)) % (high - low + 1);
  endfunction

  // Stimulus and reference state
  logic [31:0] reference [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] previous_events;
  int unsigned gap [NUM_COUNTERS];
  int unsigned density [NUM_COUNTERS];
  int unsigned event_count [NUM_COUNTERS];
  int unsigned idle_at_carry [NUM_COUNTERS];
  int unsigned read_count [NUM_COUNTERS];
  int unsigned read_order [NUM_COUNTERS];
  int unsigned read_position;
  int unsigned read_wait;
  int unsigned read_index;
  logic        traffic_on;
  logic        reads_on;
  logic        accepted;
  logic        reset_sampled;
  logic [31:0] expected;
  int unsigned failures;
  int unsigned reads_checked;
  longint unsigned cycle_count;

  // Each counter draws its gaps from its own density, mostly back to back, mixed or sparse. Three
  // in four passes through a low nibble of 15 are followed by a long gap, because a carry enable
  // that ignores the event shows only while the counter sits there.
  function automatic int unsigned next_gap(input int unsigned index);
    if (reference[index][3:0] == 4'hf && pick(0, 3) != 0) begin
      return pick(8, 48);
    end
    case (density[index])
      0: return (pick(0, 7) == 0) ? pick(1, 4) : 0;
      1: return pick(0, 6);
      default: return pick(3, 20);
    endcase
  endfunction

  function automatic void shuffle_reads();
    int unsigned other;
    int unsigned held;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      read_order[index] = index;
    end
    for (int index = NUM_COUNTERS - 1; index > 0; index--) begin
      other = pick(0, index);
      held = read_order[index];
      read_order[index] = read_order[other];
      read_order[other] = held;
    end
    read_position = 0;
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR: %s at cycle %0d", message, cycle_count);
    end
  endfunction

  // One core cycle
  // The edge is accounted for with the inputs that the module samples at it, the outputs are
  // checked a quarter period later, and the next inputs are driven then.
  task automatic cycle(input logic reset_next);
    @(posedge clock);
    cycle_count++;

    accepted = access_valid && !reset;
    if (accepted) begin
      expected = reference[read_index];
    end
    if (reset_sampled && !reset && reads_on && !accepted) begin
      fail("no read in the first cycle after reset");
    end
    reset_sampled = reset;

    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (reset) begin
        reference[index] = '0;
        event_count[index] = 0;
        gap[index] = next_gap(index);
      end else begin
        if (!events[index] && !previous_events[index] && reference[index][3:0] == 4'hf) begin
          idle_at_carry[index]++;
        end
        if (events[index]) begin
          reference[index] = reference[index] + 32'd1;
          event_count[index]++;
          gap[index] = next_gap(index);
        end
      end
    end
    previous_events = reset ? '0 : events;

    #(PERIOD_PS / 4);

    if (accepted) begin
      if (access_done !== 1'b1) begin
        fail($sformatf("counter %0d read was not answered", read_index));
      end else if (access_read_data !== expected) begin
        fail($sformatf("counter %0d reads %08h, expected %08h", read_index, access_read_data, expected));
      end
      read_count[read_index]++;
      reads_checked++;
    end else if (access_done !== 1'b0) begin
      fail("access_done without an access");
    end

    reset = reset_next;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (!traffic_on || gap[index] != 0) begin
        events[index] = 1'b0;
        if (traffic_on) begin
          gap[index]--;
        end
      end else begin
        events[index] = 1'b1;
      end
    end

    // Reads one at a time, never while reset is driven or while the last read is answered
    access_valid = 1'b0;
    if (accepted) begin
      read_wait = pick(0, 3);
    end else if (reads_on && !reset_next) begin
      if (read_wait != 0) begin
        read_wait--;
      end else begin
        if (read_position == NUM_COUNTERS) begin
          shuffle_reads();
        end
        read_index = read_order[read_position];
        read_position++;
        access_valid = 1'b1;
        access_address = ADDRESS_COUNTER_BASE + 10'(read_index);
      end
    end
  endtask

  function automatic bit phase_done();
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (event_count[index] < MINIMUM_EVENTS || idle_at_carry[index] < MINIMUM_IDLE_AT_CARRY) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_phase(input string name, input longint unsigned cycles);
    int unsigned least_events;
    int unsigned most_events;
    int unsigned least_idle;
    int unsigned least_reads;
    least_events = event_count[0];
    most_events = event_count[0];
    least_idle = idle_at_carry[0];
    least_reads = read_count[0];
    for (int index = 1; index < NUM_COUNTERS; index++) begin
      if (event_count[index] < least_events) least_events = event_count[index];
      if (event_count[index] > most_events) most_events = event_count[index];
      if (idle_at_carry[index] < least_idle) least_idle = idle_at_carry[index];
      if (read_count[index] < least_reads) least_reads = read_count[index];
    end
    $display("%s: %0d cycles, events per counter %0d to %0d, idle cycles at low bits 15 at least %0d, reads per counter at least %0d",
             name, cycles, least_events, most_events, least_idle, least_reads);
  endfunction

  initial begin
    longint unsigned phase_start;
    int unsigned reset_cycles;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("event counters: %0d counters, seed %0d", NUM_COUNTERS, seed);

    failures = 0;
    reads_checked = 0;
    cycle_count = 0;
    traffic_on = 1'b0;
    reads_on = 1'b0;
    reset = 1'b1;
    reset_sampled = 1'b0;
    events = '0;
    previous_events = '0;
    access_valid = 1'b0;
    access_address = '0;
    read_index = 0;
    read_wait = 0;
    shuffle_reads();
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      reference[index] = '0;
      read_count[index] = 0;
    end

    // Power-up reset
    #(PERIOD_PS / 4);
    repeat (4) cycle(1'b1);

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        density[index] = pick(0, 2);
        idle_at_carry[index] = 0;
        read_count[index] = 0;
        gap[index] = next_gap(index);
      end

      // The first read is driven in the first cycle out of reset
      traffic_on = 1'b1;
      reads_on = 1'b1;
      read_wait = 0;
      phase_start = cycle_count;
      while (!phase_done() && cycle_count - phase_start < MAXIMUM_PHASE_CYCLES) begin
        cycle(1'b0);
      end
      if (!phase_done()) begin
        fail($sformatf("phase %0d did not reach its event and idle counts", phase));
      end

      // Let the current pass of reads finish, then reset in mid-traffic or stop
      while (read_position != NUM_COUNTERS || access_valid || accepted) begin
        cycle(1'b0);
      end
      report_phase($sformatf("phase %0d", phase), cycle_count - phase_start);

      if (phase < PHASES - 1) begin
        reset_cycles = pick(1, 4);
        $display("%0d-cycle core reset in mid-traffic", reset_cycles);
        repeat (reset_cycles) cycle(1'b1);
      end
    end

    // Quiet read of every counter
    traffic_on = 1'b0;
    repeat (3) cycle(1'b0);
    shuffle_reads();
    while (read_position != NUM_COUNTERS || access_valid || accepted) begin
      cycle(1'b0);
    end
    reads_on = 1'b0;
    repeat (2) cycle(1'b0);

    $display("%0d reads compared", reads_checked);
    if (failures == 0) begin
      $display("COUNTERS PASS");
    end else begin
      $display("COUNTERS FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
