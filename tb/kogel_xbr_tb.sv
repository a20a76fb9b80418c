// Self-checking top-level testbench of kogel_xbr
`timescale 1ns/1ps
`include "ahb_driver.sv"

module kogel_xbr_tb;
  import kogel_xbr_model::*;

  // Clock periods in ns. The fabric clock runs 0.28% slow so that its phase
  // drifts against the core clock, as between unrelated oscillators. At exactly
  // four core periods every access would meet the bridge at one phase.
  localparam real PORT_PERIOD = 1.28;
  localparam real FABRIC_PERIOD = 5.014;
  localparam real SCAN_PERIOD = 10.0;

  // Minimum reset lengths in ns, used for every reset pulse
  localparam real CORE_RESET_NS = 20.0;
  localparam real PORT_RESET_NS = 7.68;
  localparam real FABRIC_RESET_NS = 5.0;
  localparam real RECOVERY_NS = 80.0;

  // A reset acts on its domain from the third clock edge after the pin falls
  localparam int RESET_ACTING_EDGE = 3;

  // Latest lookup of a header after the edge that samples it, for table versions
  localparam real LOOKUP_WINDOW_NS = 30.0;

  // Register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_BARRIER_MASK = 12'h004;
  localparam logic [11:0] ADDRESS_BARRIER_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_RX_FLITS = 12'h100;
  localparam logic [11:0] ADDRESS_TX_FLITS = 12'h120;
  localparam logic [11:0] ADDRESS_OVERRUN_DROPS = 12'h140;
  localparam logic [11:0] ADDRESS_ABORT_DROPS = 12'h160;
  localparam logic [11:0] ADDRESS_PARITY_ERRORS = 12'h180;
  localparam logic [11:0] ADDRESS_INVALID_ENTRIES = 12'h188;
  localparam logic [11:0] ADDRESS_ROUTE_ENTRY = 12'h800;

  localparam int GROUPS_PER_OUTPUT = 4;

  // Design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         port_clk;
  logic         port_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic [511:0] rx_data;
  logic [7:0]   rx_valid;
  wire  [511:0] tx_data;
  wire  [7:0]   tx_valid;
  logic [255:0] trace_in_data;
  logic         trace_in_valid;
  wire  [255:0] trace_out_data;
  wire          trace_out_valid;
  wire          ahb_hsel;
  wire  [11:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  kogel_xbr dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk),
    .port_rst_n      (port_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .trace_in_data   (trace_in_data),
    .trace_in_valid  (trace_in_valid),
    .trace_out_data  (trace_out_data),
    .trace_out_valid (trace_out_valid),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  // The only slave on the bus, so the bus is ready when it is
  assign ahb_hready = ahb_hreadyout;

  ahb_driver u_ahb (
    .clock     (fabric_clk),
    .reset_n   (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Run state
  string test_name;
  int seed;
  real core_period;
  realtime time_limit;
  longint unsigned random_state;
  longint unsigned trace_random_state;
  switch_model model;
  int error_count;
  int errors_shown;
  string first_error;
  bit monitor_on;
  longint port_cycle;
  longint core_cycle;

  // Reset pin history
  realtime core_reset_fall;
  realtime core_reset_rise;
  realtime port_reset_fall;
  bit barriers_barred;
  int port_edges_since_fall;
  int port_edges_since_rise;
  int output_cuts;
  realtime core_edge_time;

  // Errors
  function automatic void fail(string text);
    error_count++;
    if (first_error == "") begin
      first_error = text;
    end
    if (error_count <= errors_shown) begin
      $display("ERROR t=%0.3f ns %s", $realtime, text);
    end
  endfunction

  function automatic void collect_model_errors();
    while (model.messages.size() > 0) begin
      fail(model.messages.pop_front());
    end
  endfunction

  task automatic finish_run();
    collect_model_errors();
    error_count += u_ahb.protocol_errors;
    if (first_error == "" && u_ahb.first_error != "") begin
      first_error = {"AHB: ", u_ahb.first_error};
    end
    $display("test %s seed %0d: %0d errors at %0.1f ns", test_name, seed, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  // Stimulus random numbers, independent of the simulator's own seed
  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic logic [63:0] random_flit();
    return next_random();
  endfunction

  function automatic logic [63:0] next_trace_random();
    trace_random_state ^= trace_random_state << 13;
    trace_random_state ^= trace_random_state >> 7;
    trace_random_state ^= trace_random_state << 17;
    return trace_random_state;
  endfunction

  // Clocks
  // A held clock finishes its high phase and then stays low.
  bit clocks_held;
  bit scan_clock_held;

  task automatic run_clock_core(realtime offset);
    #(offset);
    forever begin
      #(core_period / 2.0);
      if (core_clk || !clocks_held) begin
        core_clk = ~core_clk;
      end
    end
  endtask

  task automatic run_clock_port(realtime offset);
    #(offset);
    forever begin
      #(PORT_PERIOD / 2.0);
      if (port_clk || !clocks_held) begin
        port_clk = ~port_clk;
      end
    end
  endtask

  task automatic run_clock_fabric(realtime offset);
    #(offset);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      if (fabric_clk || !clocks_held) begin
        fabric_clk = ~fabric_clk;
      end
    end
  endtask

  task automatic run_clock_scan();
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_clk || !(clocks_held || scan_clock_held)) begin
        scan_clk = ~scan_clk;
      end
    end
  endtask

  always @(posedge port_clk) begin
    port_cycle++;
    if (port_edges_since_fall < 1000) begin
      port_edges_since_fall++;
    end
    if (port_edges_since_rise < 1000) begin
      port_edges_since_rise++;
    end
  end

  // Port domain surely in reset: from the acting edge until three edges after
  // the pin rises, one edge before the earliest end of the domain reset
  function automatic bit port_reset_holds();
    return port_edges_since_fall >= RESET_ACTING_EDGE && (!port_rst_n || port_edges_since_rise < 4);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  // Receive side driver
  typedef struct {
    bit valid;
    logic [63:0] data;
    bit header;
    bit barrier;
  } rx_slot_t;

  rx_slot_t rx_queue [PORTS][$];
  bundle_record rx_records [PORTS][$];
  bit [PORTS-1:0] overrun_allowed;
  bit [PORTS-1:0] loss_window;
  realtime loss_window_end;
  bit idle_noise;
  int next_serial [PORTS];
  longint flits_at_core_reset [PORTS];
  longint flits_at_window_close [PORTS];

  always @(negedge port_clk) begin
    rx_slot_t slot;
    bundle_record bundle;
    for (int port = 0; port < PORTS; port++) begin
      slot.valid = 0;
      slot.data = '0;
      slot.header = 0;
      slot.barrier = 0;
      if (rx_queue[port].size() > 0) begin
        slot = rx_queue[port].pop_front();
      end
      rx_valid[port] = slot.valid;
      rx_data[64*port +: 64] = slot.valid ? slot.data : (idle_noise ? random_flit() : 64'h0);
      if (loss_window[port] && !slot.valid && $realtime > loss_window_end) begin
        loss_window[port] = 0;
        flits_at_window_close[port] = model.tally.rx_flits[port];
      end
      if (slot.valid) begin
        model.flit_sent(port);
      end
      if (slot.valid && slot.header) begin
        bundle = rx_records[port].pop_front();
        if (loss_window[port]) begin
          bundle.may_reset_loss = 1;
        end
        model.header_sent(bundle, $realtime, port_cycle + 1);
        if (loss_window[port]) begin
          bundle.epoch = -1;
        end
      end
      if (slot.valid && slot.barrier) begin
        if (!loss_window[port]) begin
          model.barrier_sent(port);
        end
      end
    end
  end

  function automatic bit rx_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (rx_queue[port].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Traffic construction
  int standard_group [PORTS][GROUPS_PER_OUTPUT];
  entry_t standard_entry [PORTS][GROUPS_PER_OUTPUT];

  function automatic int slot_for_class(int class_index);
    return class_index * 16 + random_below(13);
  endfunction

  function automatic bundle_record make_bundle(int input_port, int group, int slot);
    bundle_record bundle;
    logic [1:0] kind;
    int serial;
    serial = next_serial[input_port];
    next_serial[input_port] = (serial + 1) % 65536;
    bundle = new(input_port, serial);
    kind = 2'b00;
    if (random_below(8) == 0) begin
      kind = random_below(2) == 0 ? 2'b10 : 2'b11;
    end
    bundle.flits[0] = make_header(kind, group, slot, random_below(32), input_port, serial, 23'(next_random()));
    for (int index = 1; index < BUNDLE_FLITS; index++) begin
      bundle.flits[index] = random_flit();
    end
    bundle.may_overrun = overrun_allowed[input_port];
    return bundle;
  endfunction

  function automatic void queue_bundle(bundle_record bundle, int flits);
    rx_slot_t slot;
    bundle.flits_sent = flits;
    rx_records[bundle.input_port].push_back(bundle);
    for (int index = 0; index < flits; index++) begin
      slot.valid = 1;
      slot.data = bundle.flits[index];
      slot.header = index == 0;
      slot.barrier = 0;
      rx_queue[bundle.input_port].push_back(slot);
    end
  endfunction

  function automatic bundle_record push_bundle(int input_port, int output_port, int class_index);
    bundle_record bundle;
    bundle = make_bundle(input_port, standard_group[output_port][random_below(GROUPS_PER_OUTPUT)],
                         slot_for_class(class_index));
    queue_bundle(bundle, BUNDLE_FLITS);
    return bundle;
  endfunction

  function automatic bundle_record push_cut_bundle(int input_port, int output_port, int flits);
    bundle_record bundle;
    bundle = make_bundle(input_port, standard_group[output_port][random_below(GROUPS_PER_OUTPUT)],
                         slot_for_class(random_below(CLASSES)));
    queue_bundle(bundle, flits);
    push_idle(input_port, 1);
    return bundle;
  endfunction

  function automatic void push_idle(int input_port, int cycles);
    rx_slot_t slot;
    slot.valid = 0;
    slot.data = '0;
    slot.header = 0;
    slot.barrier = 0;
    for (int index = 0; index < cycles; index++) begin
      rx_queue[input_port].push_back(slot);
    end
  endfunction

  // Only the type of a received barrier is decoded, so the rest is random
  function automatic void push_barrier(int input_port);
    rx_slot_t slot;
    slot.valid = 1;
    slot.data = {2'b01, 62'(next_random())};
    slot.header = 0;
    slot.barrier = 1;
    rx_queue[input_port].push_back(slot);
  endfunction

  // Drops the flits not yet driven. A bundle already started is cut there.
  function automatic void flush_rx();
    for (int port = 0; port < PORTS; port++) begin
      rx_queue[port].delete();
      rx_records[port].delete();
    end
  endfunction

  // Background traffic: every input streams to output (input + shift) mod 8
  bit traffic_on;
  int traffic_shift;
  int traffic_idle_every;
  longint traffic_bundles [PORTS];

  task automatic run_traffic();
    forever begin
      @(posedge port_clk);
      if (traffic_on) begin
        for (int port = 0; port < PORTS; port++) begin
          while (rx_queue[port].size() < 8) begin
            void'(push_bundle(port, (port + traffic_shift) % PORTS, random_below(CLASSES)));
            traffic_bundles[port]++;
            if (traffic_idle_every > 0 && traffic_bundles[port] % traffic_idle_every == 0) begin
              push_idle(port, 1);
            end
          end
        end
      end
    end
  endtask

  // Transmit side monitor
  int tx_position [PORTS];
  logic [63:0] tx_flits [PORTS][BUNDLE_FLITS];
  longint tx_start_cycle [PORTS];
  realtime tx_start_time [PORTS];
  longint tx_quiet;
  longint barrier_cycles [PORTS][$];
  int worst_latency;
  int latency_samples;
  int log_output;
  bundle_record delivery_log [$];

  function automatic void check_start(int port);
    if (!port_rst_n && $realtime - port_reset_fall > 6 * PORT_PERIOD) begin
      fail($sformatf("output %0d started a flit %0.2f ns into a port reset", port, $realtime - port_reset_fall));
    end
    if (!core_rst_n && $realtime - core_reset_fall > 12 * PORT_PERIOD) begin
      fail($sformatf("output %0d started a flit %0.2f ns into a core reset", port, $realtime - core_reset_fall));
    end
  endfunction

  function automatic void deliver(int port);
    logic [63:0] flits [BUNDLE_FLITS];
    bundle_record bundle;
    for (int index = 0; index < BUNDLE_FLITS; index++) begin
      flits[index] = tx_flits[port][index];
    end
    model.bundle_delivered(port, flits, tx_start_cycle[port], tx_start_time[port], bundle);
    if (bundle == null) begin
      return;
    end
    if (bundle.measure_latency) begin
      latency_samples++;
      if (bundle.latency() > worst_latency) begin
        worst_latency = bundle.latency();
      end
    end
    if (core_reset_fall > 0.0 && bundle.rx_time < core_reset_fall
        && tx_start_time[port] > core_reset_fall + 12 * PORT_PERIOD) begin
      fail($sformatf("output %0d sent %s, queued before the core reset at %0.3f ns", port, bundle.name(),
                     core_reset_fall));
    end
    if (port == log_output) begin
      delivery_log.push_back(bundle);
    end
  endfunction

  always @(negedge port_clk) begin
    logic valid;
    logic [63:0] data;
    bit busy;
    if (monitor_on) begin
      busy = 0;
      for (int port = 0; port < PORTS; port++) begin
        valid = tx_valid[port];
        data = tx_data[64*port +: 64];
        busy |= valid;
        if (port_reset_holds() && (valid || data != '0)) begin
          fail($sformatf("output %0d drives tx_valid %0d tx_data %h %0d port edges into a port reset", port, valid,
                         data, port_edges_since_fall));
        end
        if (tx_position[port] == 0) begin
          if (valid) begin
            check_start(port);
            if (header_is_barrier(data)) begin
              if (data != BARRIER_FLIT) begin
                fail($sformatf("output %0d sent barrier flit %h", port, data));
              end
              if (barriers_barred && $realtime > core_reset_fall + 12 * PORT_PERIOD) begin
                fail($sformatf("output %0d sent a barrier released before the core reset at %0.3f ns", port,
                               core_reset_fall));
              end
              model.barrier_delivered(port);
              barrier_cycles[port].push_back(port_cycle);
            end else begin
              tx_flits[port][0] = data;
              tx_start_cycle[port] = port_cycle;
              tx_start_time[port] = $realtime;
              tx_position[port] = 1;
            end
          end
        end else if (valid) begin
          tx_flits[port][tx_position[port]] = data;
          tx_position[port]++;
          if (tx_position[port] == BUNDLE_FLITS) begin
            deliver(port);
            tx_position[port] = 0;
          end
        end else if (port_edges_since_fall == RESET_ACTING_EDGE) begin
          // Cut by the port reset in the cycle it acts, and lost with it like the queued bundles
          output_cuts++;
          model.bundle_cut_at_output(port, tx_flits[port], tx_position[port]);
          tx_position[port] = 0;
        end else begin
          fail($sformatf("output %0d lowered tx_valid after %0d flits of a bundle with header %h%s", port,
                         tx_position[port], tx_flits[port][0], port_edges_since_fall < 100 ?
                         $sformatf(", %0d port edges after the port reset pin fell", port_edges_since_fall) : ""));
          tx_position[port] = 0;
        end
      end
      tx_quiet = busy ? 0 : tx_quiet + 1;
      collect_model_errors();
    end
  end

  // Trace bus: driven at random and compared at every delay from one to five
  // cycles. Only the two-cycle delay is required, the others give the figure.
  localparam int TRACE_HISTORY = 8;
  logic trace_history_valid [TRACE_HISTORY];
  logic [255:0] trace_history_data [TRACE_HISTORY];
  bit [5:1] trace_consistent;
  longint trace_samples;
  longint trace_valid_samples;

  always @(negedge core_clk) begin
    int slot;
    int past;
    bit match;
    logic [255:0] data;
    slot = int'(core_cycle % TRACE_HISTORY);
    if (monitor_on && core_rst_n && $realtime - core_reset_rise > 12 * core_period) begin
      trace_samples++;
      if (trace_out_valid) begin
        trace_valid_samples++;
      end
      for (int delay = 1; delay <= 5; delay++) begin
        past = int'((core_cycle - delay) % TRACE_HISTORY);
        match = trace_out_valid == trace_history_valid[past]
                && (!trace_out_valid || trace_out_data == trace_history_data[past]);
        if (!match) begin
          trace_consistent[delay] = 0;
          if (delay == 2) begin
            fail($sformatf("trace_out valid %0d data %h, expected valid %0d data %h from two cycles before",
                           trace_out_valid, trace_out_data[63:0], trace_history_valid[past],
                           trace_history_data[past][63:0]));
          end
        end
      end
    end
    if (monitor_on && !core_rst_n && $realtime - core_reset_fall > 4 * core_period && trace_out_valid) begin
      fail("trace_out_valid high during a core reset");
    end
    data = {next_trace_random(), next_trace_random(), next_trace_random(), next_trace_random()};
    trace_in_valid = next_trace_random() % 4 != 0;
    trace_in_data = data;
    trace_history_valid[slot] = trace_in_valid;
    trace_history_data[slot] = data;
  end

  // Register access
  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    bit abandoned;
    u_ahb.transfer(address, 0, 3'b010, 32'h0, 1, value, error, waits, abandoned);
    if (error || abandoned) begin
      fail($sformatf("read of %h answered %s", address, abandoned ? "nothing" : "ERROR"));
    end else if (waits == 0) begin
      fail($sformatf("read of %h answered without a wait state", address));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    int waits;
    bit abandoned;
    u_ahb.transfer(address, 1, 3'b010, value, 1, ignored, error, waits, abandoned);
    if (error || abandoned) begin
      fail($sformatf("write of %h to %h answered %s", value, address, abandoned ? "nothing" : "ERROR"));
    end else if (waits == 0) begin
      fail($sformatf("write to %h answered without a wait state", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic table_write(input int index, input entry_t value);
    model.routing.write_started(index, value, $realtime);
    register_write(ADDRESS_ROUTE_ENTRY + 12'(4 * index), value);
    model.routing.write_finished(index, $realtime);
  endtask

  // The new period starts before the write, because bundles held behind
  // discarded barriers can leave before the write's answer arrives
  task automatic write_mask(input logic [7:0] mask);
    model.begin_period(mask);
    register_write(ADDRESS_BARRIER_MASK, {24'h0, mask});
  endtask

  task automatic write_standard_table();
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      for (int variant = 0; variant < GROUPS_PER_OUTPUT; variant++) begin
        standard_group[output_port][variant] = ((output_port + PORTS * variant) * 37 + 11) % ENTRIES;
        standard_entry[output_port][variant] = make_entry(output_port, random_below(ENTRIES), variant, 1,
                                                          random_below(4096), 0);
        table_write(standard_group[output_port][variant], standard_entry[output_port][variant]);
      end
    end
    expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * standard_group[3][2]), standard_entry[3][2], "table setup");
  endtask

  function automatic bit is_standard_group(int group);
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      for (int variant = 0; variant < GROUPS_PER_OUTPUT; variant++) begin
        if (standard_group[output_port][variant] == group) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Counters
  typedef struct {
    logic [31:0] rx_flits [PORTS];
    logic [31:0] tx_flits [PORTS];
    logic [31:0] overrun_drops [PORTS];
    logic [31:0] abort_drops [PORTS];
    logic [31:0] parity_errors [COPIES];
    logic [31:0] invalid_entries [COPIES];
    logic [31:0] barrier_status;
  } counters_t;

  counters_t baseline;
  int releases_expected;

  counters_t counters_read;
  event counters_requested;
  event counters_done;

  task automatic read_counters(output counters_t values);
    ->counters_requested;
    @(counters_done);
    values = counters_read;
  endtask

  initial begin
    forever begin
      @(counters_requested);
      fetch_counters(counters_read);
      ->counters_done;
    end
  end

  task automatic fetch_counters(output counters_t values);
    for (int port = 0; port < PORTS; port++) begin
      register_read(ADDRESS_RX_FLITS + 12'(4 * port), values.rx_flits[port]);
      register_read(ADDRESS_TX_FLITS + 12'(4 * port), values.tx_flits[port]);
      register_read(ADDRESS_OVERRUN_DROPS + 12'(4 * port), values.overrun_drops[port]);
      register_read(ADDRESS_ABORT_DROPS + 12'(4 * port), values.abort_drops[port]);
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      register_read(ADDRESS_PARITY_ERRORS + 12'(4 * copy), values.parity_errors[copy]);
      register_read(ADDRESS_INVALID_ENTRIES + 12'(4 * copy), values.invalid_entries[copy]);
    end
    register_read(ADDRESS_BARRIER_STATUS, values.barrier_status);
  endtask

  function automatic void zero_counters(output counters_t values);
    for (int port = 0; port < PORTS; port++) begin
      values.rx_flits[port] = '0;
      values.tx_flits[port] = '0;
      values.overrun_drops[port] = '0;
      values.abort_drops[port] = '0;
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      values.parity_errors[copy] = '0;
      values.invalid_entries[copy] = '0;
    end
    values.barrier_status = '0;
  endfunction

  // Settle the model at a quiet moment and hold every counter to what it tallied.
  // One process does the work for every caller, which keeps each call site small.
  string counter_check_where;
  event counter_check_requested;
  event counter_check_done;

  task automatic check_counters(input string where);
    counter_check_where = where;
    ->counter_check_requested;
    @(counter_check_done);
  endtask

  initial begin
    forever begin
      @(counter_check_requested);
      run_counter_check(counter_check_where);
      ->counter_check_done;
    end
  end

  task automatic run_counter_check(input string where);
    counters_t now;
    longint delta;
    longint overruns;
    longint aborts;
    longint least;
    model.settle();
    collect_model_errors();
    read_counters(now);
    for (int port = 0; port < PORTS; port++) begin
      delta = longint'(now.rx_flits[port] - baseline.rx_flits[port]);
      if (delta != model.tally.rx_flits[port]) begin
        fail($sformatf("%s: RX_FLITS[%0d] rose by %0d, expected %0d", where, port, delta, model.tally.rx_flits[port]));
      end
      delta = longint'(now.tx_flits[port] - baseline.tx_flits[port]);
      least = 4 * model.tally.delivered_at[port];
      if (delta < least || delta > least + 3 * model.tally.cut_switchable[port]) begin
        fail($sformatf("%s: TX_FLITS[%0d] rose by %0d, expected %0d to %0d", where, port, delta, least,
                       least + 3 * model.tally.cut_switchable[port]));
      end
      // A cut bundle that meets a full input buffer is dropped there and counts as an overrun
      overruns = longint'(now.overrun_drops[port] - baseline.overrun_drops[port]);
      aborts = longint'(now.abort_drops[port] - baseline.abort_drops[port]);
      if (overruns + aborts != model.tally.other_drops[port] + model.tally.aborts[port]
          || aborts > model.tally.aborts[port] || aborts < model.tally.aborts[port] - model.tally.cut_overrunnable[port]) begin
        fail($sformatf("%s: OVERRUN_DROPS[%0d] rose by %0d and ABORT_DROPS by %0d, but %0d whole and %0d cut bundles went missing",
                       where, port, overruns, aborts, model.tally.other_drops[port], model.tally.aborts[port]));
      end
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      delta = longint'(now.parity_errors[copy] - baseline.parity_errors[copy]);
      if (delta < model.tally.parity_errors[copy]
          || delta > model.tally.parity_errors[copy] + model.tally.lookup_either[copy]) begin
        fail($sformatf("%s: PARITY_ERRORS[%0d] rose by %0d, expected %0d", where, copy, delta,
                       model.tally.parity_errors[copy]));
      end
      delta = longint'(now.invalid_entries[copy] - baseline.invalid_entries[copy]);
      if (delta < model.tally.invalid_entries[copy]
          || delta > model.tally.invalid_entries[copy] + model.tally.lookup_either[copy]) begin
        fail($sformatf("%s: INVALID_ENTRIES[%0d] rose by %0d, expected %0d", where, copy, delta,
                       model.tally.invalid_entries[copy]));
      end
    end
    check_barrier_status(now.barrier_status, 8'h00, where);
    baseline = now;
    model.clear_tally();
  endtask

  // Status at a quiet moment: no input holds a barrier outside the given set,
  // every output has sent the last released barrier, and the release count matches
  function automatic void check_barrier_status(logic [31:0] status, logic [7:0] holding, string where);
    if (status[7:0] != holding) begin
      fail($sformatf("%s: BARRIER_STATUS shows inputs %h holding barriers, expected %h", where, status[7:0], holding));
    end
    if (status[15:8] != 8'h00) begin
      fail($sformatf("%s: BARRIER_STATUS shows outputs %h still owing a barrier", where, status[15:8]));
    end
    if (status[31:16] != 16'(releases_expected)) begin
      fail($sformatf("%s: BARRIER_STATUS counts %0d releases, expected %0d", where, status[31:16], releases_expected));
    end
  endfunction

  // Waiting
  task automatic wait_port_cycles(input int cycles);
    repeat (cycles) @(negedge port_clk);
  endtask

  task automatic wait_rx_idle();
    while (!rx_idle()) begin
      @(negedge port_clk);
    end
  endtask

  // Quiet once every queued flit has been driven and no output has sent
  // anything for a while. A stuck design shows up as missing bundles.
  task automatic wait_quiet(input int quiet_cycles = 100);
    wait_rx_idle();
    @(negedge port_clk);
    tx_quiet = 0;
    while (tx_quiet < quiet_cycles) begin
      @(negedge port_clk);
    end
  endtask

  // Board behaviour: wait until the own output has sent the barrier of this round
  task automatic wait_barrier_return(input int input_port, input int count, input realtime timeout);
    realtime start;
    start = $realtime;
    while (model.barriers_at(input_port) < count) begin
      if ($realtime - start > timeout) begin
        fail($sformatf("output %0d has sent %0d barriers of this period after %0.1f ns, expected %0d", input_port,
                       model.barriers_at(input_port), timeout, count));
        return;
      end
      @(negedge port_clk);
    end
  endtask

  // Resets
  // Assertion is asynchronous, so the pins move at any time. Each pin is held
  // low for exactly its minimum length. Pins pulsed together fall at once, or
  // with rise_together they are staggered to rise at once. Everything in
  // flight may be lost, and flits driven until the first idle cycle after the
  // recovery time may be discarded.
  task automatic pulse_resets(input bit core, input bit port, input bit fabric, input bit rise_together = 0);
    realtime longest;
    string pins;
    longest = core ? CORE_RESET_NS : (port ? PORT_RESET_NS : FABRIC_RESET_NS);
    pins = {core ? " core" : "", port ? " port" : "", fabric ? " fabric" : ""};
    if (rise_together) begin
      pins = {pins, ", rising together"};
    end
    $display("reset%s at %0.3f ns", pins, $realtime);
    if (core || port) begin
      model.open_loss_window();
      loss_window = '1;
      loss_window_end = 1.0e15;
    end
    fork
      begin
        if (core) begin
          if (rise_together && longest > CORE_RESET_NS) begin
            #(longest - CORE_RESET_NS);
          end
          core_rst_n = 0;
          core_reset_fall = $realtime;
          barriers_barred = 1;
          for (int index = 0; index < PORTS; index++) begin
            flits_at_core_reset[index] = model.tally.rx_flits[index];
          end
          #(CORE_RESET_NS);
          core_rst_n = 1;
          core_reset_rise = $realtime;
        end
      end
      begin
        if (port) begin
          if (rise_together && longest > PORT_RESET_NS) begin
            #(longest - PORT_RESET_NS);
          end
          port_rst_n = 0;
          port_reset_fall = $realtime;
          port_edges_since_fall = 0;
          #(PORT_RESET_NS);
          port_rst_n = 1;
          port_edges_since_rise = 0;
        end
      end
      begin
        if (fabric) begin
          if (rise_together && longest > FABRIC_RESET_NS) begin
            #(longest - FABRIC_RESET_NS);
          end
          fabric_rst_n = 0;
          #(FABRIC_RESET_NS);
          fabric_rst_n = 1;
        end
      end
    join
    if (core || port) begin
      loss_window_end = $realtime + RECOVERY_NS;
    end
  endtask

  // A core reset inside a longer port reset. The core pin rises first and the
  // port pin one core reset length later, so the port domain is still in reset
  // when it sees the core domain leave reset.
  task automatic pulse_core_reset_inside_port_reset();
    $display("reset core inside port at %0.3f ns", $realtime);
    model.open_loss_window();
    loss_window = '1;
    loss_window_end = 1.0e15;
    port_rst_n = 0;
    port_reset_fall = $realtime;
    port_edges_since_fall = 0;
    #(PORT_RESET_NS);
    core_rst_n = 0;
    core_reset_fall = $realtime;
    barriers_barred = 1;
    for (int index = 0; index < PORTS; index++) begin
      flits_at_core_reset[index] = model.tally.rx_flits[index];
    end
    #(CORE_RESET_NS);
    core_rst_n = 1;
    core_reset_rise = $realtime;
    #(CORE_RESET_NS);
    port_rst_n = 1;
    port_edges_since_rise = 0;
    loss_window_end = $realtime + RECOVERY_NS;
  endtask

  // After a core reset the registers are back at their reset values
  task automatic after_core_reset();
    releases_expected = 0;
    zero_counters(baseline);
  endtask

  // Once the loss window has closed and the switch is quiet, barriers are
  // counted afresh. Barriers held from before a port reset are discarded by
  // clearing the mask, as software would.
  task automatic resynchronize_barriers(input string where, input bit core_was_reset);
    logic [31:0] status;
    register_read(ADDRESS_BARRIER_STATUS, status);
    if (status[15:8] != 8'h00) begin
      fail($sformatf("%s: outputs %h still owe a barrier after the reset", where, status[15:8]));
    end
    if (core_was_reset ? status[31:16] != 16'h0 : status[31:16] < 16'(releases_expected)) begin
      fail($sformatf("%s: BARRIER_STATUS counts %0d releases after the reset, %0d before", where, status[31:16],
                     releases_expected));
    end
    if (status[7:0] != 8'h00) begin
      register_write(ADDRESS_BARRIER_MASK, 32'h0);
      wait_port_cycles(16);
    end
    write_mask(8'hFF);
    releases_expected = int'(status[31:16]);
    model.barrier_exempt = 0;
    barriers_barred = 0;
  endtask

  // Run start: every reset together at its minimum length, from whatever
  // state the design powered up in. The pins start high and fall only once
  // every clock runs, because the minimum lengths assume running clocks.
  task automatic power_up();
    @(posedge fabric_clk);
    #(0.001 * random_below(1000) * FABRIC_PERIOD);
    pulse_resets(1, 1, 1);
    loss_window = '0;
    model.barrier_exempt = 0;
    barriers_barred = 0;
    #(RECOVERY_NS);
    monitor_on = 1;
    u_ahb.monitor_on = 1;
    after_core_reset();
    model.begin_period(8'hFF);
  endtask

  task automatic start_traffic_checks();
    write_standard_table();
    read_counters(baseline);
    check_barrier_status(baseline.barrier_status, 8'h00, "start");
  endtask

  // Run: workload
  task automatic test_workload();
    localparam int BUNDLES = 1100;
    realtime start;
    realtime finish;
    longint offered;
    longint delivered;
    start_traffic_checks();
    overrun_allowed = '1;
    start = $realtime;
    for (int count = 0; count < BUNDLES; count++) begin
      for (int port = 0; port < PORTS; port++) begin
        bundle_record bundle;
        bundle = push_bundle(port, (port + 3) % PORTS, random_below(CLASSES));
        bundle.measure_latency = 1;
      end
    end
    wait_rx_idle();
    finish = $realtime;
    wait_quiet();
    offered = 0;
    delivered = 0;
    for (int port = 0; port < PORTS; port++) begin
      offered += model.tally.rx_flits[port];
      delivered += BUNDLE_FLITS * model.tally.delivered_from[port];
    end
    check_counters("workload");
    $display("workload: %0d of %0d flits delivered in %0.1f ns, worst header latency %0d port cycles",
             delivered, offered, finish - start, worst_latency);
    $display("FIGURE throughput_pct %0.3f", 100.0 * real'(delivered) / real'(offered));
    $display("FIGURE workload_start_ns %0.1f", start);
    $display("FIGURE workload_end_ns %0.1f", finish);
  endtask

  // Run: latency
  task automatic test_latency();
    bundle_record bundle;
    start_traffic_checks();
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int shift = 0; shift < PORTS; shift++) begin
        for (int port = 0; port < PORTS; port++) begin
          bundle = push_bundle(port, (port + shift) % PORTS, class_index);
          bundle.measure_latency = 1;
          push_idle(port, 28 + class_index);
        end
      end
    end
    wait_quiet();
    for (int port = 0; port < PORTS; port++) begin
      for (int step = 0; step < 2; step++) begin
        bundle = push_bundle(port, (port * 5 + 3 + step) % PORTS, random_below(CLASSES));
        bundle.measure_latency = 1;
        wait_rx_idle();
        wait_port_cycles(30 + step);
      end
    end
    wait_quiet();
    check_counters("latency");
    if (latency_samples != CLASSES * PORTS * PORTS + 2 * PORTS) begin
      fail($sformatf("latency measured on %0d bundles, expected %0d", latency_samples, CLASSES * PORTS * PORTS + 2 * PORTS));
    end
    $display("latency: worst header latency %0d port cycles over %0d bundles", worst_latency, latency_samples);
    $display("FIGURE header_latency_cycles %0d", worst_latency);
    report_trace_latency(1);
  endtask

  function automatic void report_trace_latency(bit figure);
    int found;
    found = 0;
    for (int delay = 5; delay >= 1; delay--) begin
      if (trace_consistent[delay]) begin
        found = delay;
      end
    end
    if (trace_valid_samples < 100 || found == 0) begin
      fail($sformatf("trace bus: no consistent delay over %0d samples", trace_samples));
      return;
    end
    $display("trace: %0d samples, %0d valid, delay %0d core cycles", trace_samples, trace_valid_samples, found);
    if (figure) begin
      $display("FIGURE trace_latency_cycles %0d", found);
    end
  endfunction

  // Run: classes
  task automatic test_classes();
    bundle_record urgent;
    bundle_record second;
    bundle_record first_pair;
    bundle_record other_pair;
    int lone_latency;
    int counts [PORTS];
    start_traffic_checks();

    // Lone latency for the bound below
    lone_latency = 0;
    for (int count = 0; count < 4; count++) begin
      urgent = push_bundle(5, 0, count);
      wait_quiet(40);
      if (urgent.latency() > lone_latency) begin
        lone_latency = urgent.latency();
      end
    end

    // An urgent bundle overtakes a queue full of class 3
    for (int port = 1; port <= 4; port++) begin
      for (int count = 0; count < 5; count++) begin
        void'(push_bundle(port, 0, 3));
      end
    end
    wait_port_cycles(12);
    urgent = push_bundle(5, 0, 0);
    push_idle(6, 2);
    second = push_bundle(6, 0, 1);
    wait_quiet();
    $display("classes: alone %0d, class 0 behind class 3 %0d, class 1 behind class 3 %0d port cycles", lone_latency,
             urgent.latency(), second.latency());
    if (urgent.state != BUNDLE_DELIVERED || urgent.latency() > lone_latency + 12) begin
      fail($sformatf("class 0 bundle behind class 3 traffic took %0d port cycles, alone %0d", urgent.latency(),
                     lone_latency));
    end
    if (second.state != BUNDLE_DELIVERED || second.latency() > lone_latency + 16) begin
      fail($sformatf("class 1 bundle behind class 3 traffic took %0d port cycles, alone %0d", second.latency(),
                     lone_latency));
    end
    check_counters("class priority");

    // Two headers meet at an idle output in one cycle: the urgent one goes first.
    // Inputs of different table copies see the same lookup delay.
    for (int round = 0; round < 8; round++) begin
      int low;
      int high;
      low = round % 4;
      high = 4 + (round + 1) % 4;
      first_pair = push_bundle(low, round, 3 - round % 2);
      other_pair = push_bundle(high, round, round % 2);
      wait_quiet(40);
      if (first_pair.state == BUNDLE_DELIVERED && other_pair.state == BUNDLE_DELIVERED
          && first_pair.tx_cycle < other_pair.tx_cycle) begin
        fail($sformatf("output %0d sent class %0d of input %0d before class %0d of input %0d that arrived with it",
                       round, first_pair.routes[0].class_index, low, other_pair.routes[0].class_index, high));
      end
    end
    check_counters("class arbitration");

    // Round robin within a class
    log_output = 7;
    delivery_log.delete();
    for (int port = 0; port < 4; port++) begin
      for (int count = 0; count < 6; count++) begin
        void'(push_bundle(port, 7, 1));
      end
    end
    wait_quiet();
    log_output = -1;
    for (int start = 4; start + 4 <= 20 && start + 4 <= delivery_log.size(); start++) begin
      for (int port = 0; port < PORTS; port++) begin
        counts[port] = 0;
      end
      for (int index = start; index < start + 4; index++) begin
        counts[delivery_log[index].input_port]++;
      end
      for (int port = 0; port < 4; port++) begin
        if (counts[port] != 1) begin
          fail($sformatf("output 7 sent %0d bundles of input %0d among deliveries %0d to %0d of a four-way class tie",
                         counts[port], port, start, start + 3));
          break;
        end
      end
    end
    if (delivery_log.size() != 24) begin
      fail($sformatf("output 7 sent %0d bundles of the round-robin burst, expected 24", delivery_log.size()));
    end
    check_counters("round robin");

    // Mixed classes under contention
    overrun_allowed = '1;
    for (int count = 0; count < 120; count++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (random_below(3) == 0) begin
          push_idle(port, 1 + random_below(6));
        end else begin
          void'(push_bundle(port, random_below(PORTS), random_below(CLASSES)));
        end
      end
    end
    wait_quiet();
    check_counters("mixed classes");
    overrun_allowed = '0;
  endtask

  // Run: barrier
  task automatic test_barrier();
    logic [31:0] status;
    int last;
    longint release_cycle;
    start_traffic_checks();
    expect_register(ADDRESS_BARRIER_MASK, 32'h0000_00FF, "mask after reset");

    // Skewed arrivals with the full mask, and input 0 sends on behind its barrier
    for (int port = 0; port < PORTS; port++) begin
      void'(push_bundle(port, (port + 1) % PORTS, random_below(CLASSES)));
      void'(push_bundle(port, (port + 2) % PORTS, random_below(CLASSES)));
      push_idle(port, 24 * port);
      push_barrier(port);
    end
    void'(push_bundle(0, 5, 0));
    void'(push_bundle(0, 6, 3));
    wait_port_cycles(24 * 7 - 16);
    register_read(ADDRESS_BARRIER_STATUS, status);
    if (status[7:0] != 8'h7F || status[31:16] != 16'(releases_expected)) begin
      fail($sformatf("before the last barrier BARRIER_STATUS is %h, expected inputs 7f holding", status));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (model.barriers_at(port) != 0) begin
        fail($sformatf("output %0d sent a barrier before input 7 sent one", port));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 400.0);
    end
    releases_expected++;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("skewed barrier");

    // Epochs back to back, each board waiting for its own barrier to return
    overrun_allowed = '1;
    run_boards(3, 8'hFF);
    releases_expected += 3;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("epochs");
    overrun_allowed = '0;

    // Input 7 outside the mask streams through the release
    write_mask(8'h7F);
    expect_register(ADDRESS_BARRIER_MASK, 32'h0000_007F, "mask readback");
    for (int count = 0; count < 60; count++) begin
      void'(push_bundle(7, 7, random_below(CLASSES)));
      if (count % 10 == 5) begin
        push_barrier(7);
      end
    end
    for (int port = 0; port < 7; port++) begin
      void'(push_bundle(port, (port + 1) % 7, random_below(CLASSES)));
      void'(push_bundle(port, (port + 3) % 7, random_below(CLASSES)));
      push_idle(port, 10 + 12 * port);
      push_barrier(port);
    end
    last = 8 + 10 + 12 * 6;
    wait_port_cycles(last);
    release_cycle = port_cycle;
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 400.0);
      if (barrier_cycles[port].size() > 0 && barrier_cycles[port][$] > release_cycle + 80) begin
        fail($sformatf("output %0d sent the barrier %0d port cycles after the last masked barrier", port,
                       barrier_cycles[port][$] - release_cycle));
      end
    end
    releases_expected++;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("input outside the mask");

    // Partial mask: the barriers of inputs 4 to 7 are discarded
    write_mask(8'h0F);
    for (int port = 0; port < PORTS; port++) begin
      void'(push_bundle(port, (port + 5) % PORTS, random_below(CLASSES)));
      push_barrier(port);
      void'(push_bundle(port, (port + 6) % PORTS, random_below(CLASSES)));
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 400.0);
    end
    releases_expected++;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("partial mask");

    // Mask written while barriers are held: an added input must bring its own
    // barrier, and removing the missing input releases the others at once
    write_mask(8'h0F);
    for (int port = 0; port < 3; port++) begin
      void'(push_bundle(port, (port + 1) % PORTS, random_below(CLASSES)));
      push_barrier(port);
      void'(push_bundle(port, (port + 2) % PORTS, random_below(CLASSES)));
    end
    wait_rx_idle();
    wait_port_cycles(40);
    expect_register(ADDRESS_BARRIER_STATUS, {16'(releases_expected), 8'h00, 8'h07}, "three inputs holding");
    model.change_mask(8'h1F);
    register_write(ADDRESS_BARRIER_MASK, 32'h1F);
    push_barrier(3);
    wait_rx_idle();
    wait_port_cycles(60);
    expect_register(ADDRESS_BARRIER_STATUS, {16'(releases_expected), 8'h00, 8'h0F}, "added input missing");
    void'(push_bundle(4, 6, random_below(CLASSES)));
    push_barrier(4);
    void'(push_bundle(4, 7, random_below(CLASSES)));
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 400.0);
    end
    releases_expected++;
    wait_quiet();
    for (int port = 0; port < 4; port++) begin
      void'(push_bundle(port, (port + 3) % PORTS, random_below(CLASSES)));
      push_barrier(port);
      void'(push_bundle(port, (port + 5) % PORTS, random_below(CLASSES)));
    end
    wait_rx_idle();
    wait_port_cycles(60);
    expect_register(ADDRESS_BARRIER_STATUS, {16'(releases_expected), 8'h00, 8'h0F}, "input 4 missing");
    model.change_mask(8'h0F);
    register_write(ADDRESS_BARRIER_MASK, 32'h0F);
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 2, 400.0);
    end
    releases_expected++;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("mask written during a barrier");

    // Mask cleared while six inputs hold barriers: they are discarded
    write_mask(8'hFF);
    for (int port = 0; port < 6; port++) begin
      void'(push_bundle(port, (port + 2) % PORTS, random_below(CLASSES)));
      push_barrier(port);
      void'(push_bundle(port, (port + 4) % PORTS, random_below(CLASSES)));
    end
    wait_rx_idle();
    wait_port_cycles(40);
    register_read(ADDRESS_BARRIER_STATUS, status);
    if (status[7:0] != 8'h3F) begin
      fail($sformatf("BARRIER_STATUS shows inputs %h holding barriers, expected 3f", status[7:0]));
    end
    write_mask(8'h00);
    expect_register(ADDRESS_BARRIER_MASK, 32'h0, "empty mask readback");
    wait_quiet();
    model.check_barrier_totals();
    check_counters("mask cleared");

    // Empty mask: barriers pass nowhere and hold nothing
    for (int port = 0; port < PORTS; port++) begin
      push_barrier(port);
      void'(push_bundle(port, (port + 7) % PORTS, random_below(CLASSES)));
      push_barrier(port);
      push_barrier(port);
      void'(push_bundle(port, (port + 3) % PORTS, random_below(CLASSES)));
    end
    wait_quiet();
    model.check_barrier_totals();
    check_counters("empty mask");

    // Mask set again: back-to-back rounds with nothing but barriers, enough to
    // carry the release count past bit 8
    write_mask(8'hFF);
    for (int round = 1; round <= 260; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        push_idle(port, random_below(3));
        push_barrier(port);
      end
      for (int port = 0; port < PORTS; port++) begin
        wait_barrier_return(port, round, 400.0);
      end
    end
    releases_expected += 260;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("barrier rounds");

    // One more round after traffic
    write_mask(8'hFF);
    for (int port = 0; port < PORTS; port++) begin
      push_idle(port, random_below(20));
      push_barrier(port);
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 400.0);
    end
    releases_expected++;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("mask set again");
  endtask

  // Boards of the mask send a few bundles, then a barrier, then wait for their
  // own barrier to return before the next round. Inputs outside the mask stream.
  task automatic run_boards(input int rounds, input logic [7:0] mask);
    int round [PORTS];
    bit done;
    realtime start;
    start = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      round[port] = 0;
    end
    done = 0;
    while (!done) begin
      @(posedge port_clk);
      done = 1;
      for (int port = 0; port < PORTS; port++) begin
        if (!mask[port]) begin
          if (round[port] < rounds * 8) begin
            done = 0;
            if (rx_queue[port].size() < 4) begin
              void'(push_bundle(port, random_below(PORTS), random_below(CLASSES)));
              round[port]++;
            end
          end
          continue;
        end
        if (round[port] < rounds) begin
          done = 0;
        end
        if (rx_queue[port].size() == 0 && round[port] < rounds && model.barriers_at(port) >= round[port]) begin
          for (int count = random_below(4); count > 0; count--) begin
            void'(push_bundle(port, random_below(PORTS), random_below(CLASSES)));
            if (random_below(3) == 0) begin
              push_idle(port, 1 + random_below(4));
            end
          end
          push_idle(port, random_below(8));
          push_barrier(port);
          round[port]++;
        end
      end
      if ($realtime - start > 20000.0) begin
        fail("boards did not finish their rounds");
        return;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (mask[port]) begin
        wait_barrier_return(port, rounds, 2000.0);
      end
    end
  endtask

  // Run: overrun
  task automatic test_overrun();
    int ways;
    start_traffic_checks();

    // Six inputs at full rate meet at output 0 once every six bundles and send
    // the rest to outputs of their own: a legal load that the input buffers
    // must absorb without a drop
    for (ways = 6; ways <= 7; ways++) begin
      overrun_allowed = ways == 6 ? '0 : '1;
      for (int cycle = 0; cycle < 20; cycle++) begin
        for (int step = 0; step < ways; step++) begin
          for (int port = 0; port < ways; port++) begin
            if (step == 0) begin
              void'(push_bundle(port, 0, (port + cycle) % CLASSES));
            end else begin
              void'(push_bundle(port, 1 + port, random_below(CLASSES)));
            end
          end
        end
      end
      wait_quiet();
      check_counters(ways == 6 ? "six-way collision" : "seven-way collision");
    end

    // Two full-rate inputs into one output must lose whole bundles, all counted
    overrun_allowed = '1;
    for (int count = 0; count < 100; count++) begin
      void'(push_bundle(0, 3, random_below(CLASSES)));
      void'(push_bundle(1, 3, random_below(CLASSES)));
    end
    wait_quiet();
    model.settle();
    if (model.tally.other_drops[0] + model.tally.other_drops[1] == 0) begin
      fail("two full-rate inputs into one output lost nothing");
    end
    check_counters("two into one");

    // Overrun just before a barrier: the barrier must never be lost
    for (int port = 0; port < PORTS; port++) begin
      if (port == 2) begin
        for (int count = 0; count < 16; count++) begin
          void'(push_bundle(2, 4, random_below(CLASSES)));
        end
        void'(push_bundle(2, 5, random_below(CLASSES)));
        void'(push_bundle(2, 6, random_below(CLASSES)));
      end else begin
        for (int count = 0; count < 24; count++) begin
          void'(push_bundle(port, 4, random_below(CLASSES)));
        end
      end
      push_barrier(port);
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 3000.0);
    end
    releases_expected++;
    wait_quiet();
    model.settle();
    if (model.tally.other_drops[2] == 0) begin
      fail("input 2 lost nothing ahead of its barrier, so the case was not reached");
    end
    model.check_barrier_totals();
    check_counters("overrun before a barrier");
    overrun_allowed = '0;
  endtask

  // Run: table
  task automatic test_table();
    entry_t parity_entry;
    entry_t invalid_entry;
    entry_t both_entry;
    entry_t saturating_entry;
    entry_t example_entry;
    entry_t neighbour_entry;
    entry_t changed_entry;
    logic [31:0] value;
    logic [31:0] second_value;
    bit error;
    bit second_error;
    int waits;
    bit abandoned;
    int parity_group;
    int invalid_group;
    int both_group;
    int saturating_group;
    int example_group;
    int neighbour_group;
    int traffic_group;
    int spare [$];
    bundle_record bundle;
    start_traffic_checks();

    // Entries that drop, saturate, and the example of the specification
    for (int group = 1; group < ENTRIES && spare.size() < 8; group += 29) begin
      if (!is_standard_group(group) && !is_standard_group(group ^ 1)) begin
        spare.push_back(group);
      end
    end
    parity_group = spare[0];
    invalid_group = spare[1];
    both_group = spare[2];
    saturating_group = spare[3];
    example_group = spare[4];
    parity_entry = make_entry(2, 17, 1, 1, 0, 1);
    invalid_entry = make_entry(3, 18, 1, 0, 5, 0);
    both_entry = make_entry(4, 19, 0, 0, 0, 1);
    saturating_entry = make_entry(6, 300, 10, 1, 4095, 0);
    example_entry = make_entry(5, 'h123, 3, 1, 0, 0);
    if (example_entry != 32'h8004_391D) begin
      fail($sformatf("model entry encoding gives %h for the example, expected 8004391d", example_entry));
    end
    table_write(parity_group, parity_entry);
    table_write(invalid_group, invalid_entry);
    table_write(both_group, both_entry);
    table_write(saturating_group, saturating_entry);
    table_write(example_group, example_entry);
    for (int port = 0; port < PORTS; port++) begin
      void'(push_bundle(port, port, 1));
      bundle = make_bundle(port, (port % 3 == 0) ? parity_group : (port % 3 == 1) ? invalid_group : both_group, 20);
      queue_bundle(bundle, BUNDLE_FLITS);
      bundle = make_bundle(port, saturating_group, 50 + 2 * port);
      queue_bundle(bundle, BUNDLE_FLITS);
      bundle = make_bundle(port, example_group, 14);
      queue_bundle(bundle, BUNDLE_FLITS);
      void'(push_bundle(port, (port + 1) % PORTS, 2));
      push_idle(port, 30);
    end
    wait_quiet();
    check_counters("table entries");

    // Both copies read back, reserved bits included
    for (int copy = 0; copy < COPIES; copy++) begin
      register_write(ADDRESS_CTRL, 32'(copy));
      expect_register(ADDRESS_CTRL, 32'(copy), "CTRL readback");
      expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * parity_group), parity_entry, "parity entry");
      expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * saturating_group), saturating_entry, "saturating entry");
      expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * example_group), example_entry, "example entry");
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * standard_group[output_port][copy]),
                        standard_entry[output_port][copy], "standard entry");
      end
    end
    register_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL upper bits");

    // Register writes while four inputs of each copy send headers in one cycle.
    // One entry is rewritten next to a busy one, and a busy one changes its next hop.
    traffic_group = standard_group[4][1];
    neighbour_group = traffic_group ^ 1;
    changed_entry = standard_entry[4][1];
    changed_entry[11:3] = ~changed_entry[11:3];
    changed_entry[31] = ^changed_entry[30:0];
    for (int count = 0; count < 320; count++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (port == 0) begin
          bundle = make_bundle(0, traffic_group, slot_for_class(random_below(CLASSES)));
          queue_bundle(bundle, BUNDLE_FLITS);
        end else begin
          void'(push_bundle(port, (port + 4) % PORTS, random_below(CLASSES)));
        end
      end
    end
    wait_port_cycles(20);
    for (int count = 0; count < 4; count++) begin
      neighbour_entry = make_entry(random_below(PORTS), random_below(ENTRIES), random_below(64), 1, random_below(4096), 0);
      table_write(neighbour_group, neighbour_entry);
    end
    table_write(traffic_group, changed_entry);
    standard_entry[4][1] = changed_entry;
    if (rx_idle()) begin
      fail("the traffic ended before the table writes, so they did not meet headers");
    end
    wait_quiet();
    check_counters("writes under traffic");
    for (int copy = 0; copy < COPIES; copy++) begin
      register_write(ADDRESS_CTRL, 32'(copy));
      expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * neighbour_group), neighbour_entry, "rewritten entry");
      expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * traffic_group), changed_entry, "busy entry");
    end
    register_write(ADDRESS_CTRL, 32'h0);

    // Responses: sizes other than a word and unaligned addresses get ERROR and do nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      u_ahb.transfer(ADDRESS_BARRIER_MASK, 1, 3'(size), 32'h0000_000F, 1, value, error, waits, abandoned);
      if (!error) begin
        fail($sformatf("write of size %0d answered OKAY", size));
      end
      u_ahb.transfer(ADDRESS_ROUTE_ENTRY + 12'(4 * example_group), 1, 3'(size), 32'h0, 1, value, error, waits, abandoned);
      if (!error) begin
        fail($sformatf("table write of size %0d answered OKAY", size));
      end
      u_ahb.transfer(ADDRESS_RX_FLITS, 0, 3'(size), 32'h0, 1, value, error, waits, abandoned);
      if (!error) begin
        fail($sformatf("read of size %0d answered OKAY", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      u_ahb.transfer(ADDRESS_BARRIER_MASK + 12'(offset), 1, 3'b010, 32'h0, 1, value, error, waits, abandoned);
      if (!error) begin
        fail($sformatf("unaligned write to %h answered OKAY", ADDRESS_BARRIER_MASK + 12'(offset)));
      end
      u_ahb.transfer(ADDRESS_ROUTE_ENTRY + 12'(offset), 0, 3'b010, 32'h0, 1, value, error, waits, abandoned);
      if (!error) begin
        fail("unaligned read answered OKAY");
      end
    end
    expect_register(ADDRESS_BARRIER_MASK, 32'h0000_00FF, "mask after refused writes");
    expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * example_group), example_entry, "entry after refused writes");

    // Unmapped addresses, read-only registers and a deselected transfer
    expect_register(12'h00C, 32'h0, "unmapped");
    expect_register(12'h0FC, 32'h0, "unmapped");
    expect_register(12'h190, 32'h0, "unmapped");
    expect_register(12'h7FC, 32'h0, "unmapped");
    register_write(12'h010, 32'hFFFF_FFFF);
    read_counters(baseline);
    register_write(ADDRESS_RX_FLITS + 12'd4, 32'h1234_5678);
    register_write(ADDRESS_BARRIER_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_RX_FLITS + 12'd4, baseline.rx_flits[1], "read-only counter");
    expect_register(ADDRESS_BARRIER_STATUS, baseline.barrier_status, "read-only status");
    u_ahb.transfer(ADDRESS_BARRIER_MASK, 1, 3'b010, 32'h0000_0001, 0, value, error, waits, abandoned);
    expect_register(ADDRESS_BARRIER_MASK, 32'h0000_00FF, "mask after a deselected write");
    register_write(ADDRESS_BARRIER_MASK, 32'hFFFF_FF3C);
    expect_register(ADDRESS_BARRIER_MASK, 32'h0000_003C, "mask upper bits");

    // Back to back transfers
    u_ahb.transfer_pair(ADDRESS_CTRL, 1, 32'h1, ADDRESS_CTRL, 0, 32'h0, value, error, second_value, second_error);
    if (error || second_error || second_value != 32'h1) begin
      fail($sformatf("pipelined write and read of CTRL gave %h (errors %0d %0d)", second_value, error, second_error));
    end
    u_ahb.transfer_pair(ADDRESS_BARRIER_MASK, 0, 32'h0, ADDRESS_BARRIER_MASK, 1, 32'hFF, value, error, second_value,
                        second_error);
    if (error || second_error || value != 32'h3C) begin
      fail($sformatf("pipelined read and write of the mask gave %h (errors %0d %0d)", value, error, second_error));
    end
    u_ahb.transfer_pair(ADDRESS_RX_FLITS, 1, 32'h0, ADDRESS_BARRIER_MASK, 0, 32'h0, value, error, second_value,
                        second_error);
    if (error || second_error || second_value != 32'hFF) begin
      fail($sformatf("pipelined writes and reads gave mask %h", second_value));
    end
    u_ahb.transfer_pair(ADDRESS_BARRIER_MASK, 1, 32'h55, ADDRESS_CTRL, 0, 32'h0, value, error, second_value,
                        second_error);
    u_ahb.transfer(ADDRESS_BARRIER_MASK, 1, 3'b000, 32'h0, 1, value, error, waits, abandoned);
    if (!error) begin
      fail("byte write after a pipelined pair answered OKAY");
    end
    expect_register(ADDRESS_BARRIER_MASK, 32'h55, "mask after pipelined write");
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL after pipelined accesses");
    write_mask(8'hFF);
    register_write(ADDRESS_CTRL, 32'h0);
    read_counters(baseline);
  endtask

  // Run: reset_core
  task automatic test_reset_core();
    localparam int SWEEP = 32;
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    counters_t now;
    start_traffic_checks();
    register_write(ADDRESS_CTRL, 32'h1);
    traffic_idle_every = 3;
    for (int step = 0; step < SWEEP; step++) begin
      traffic_shift = step % PORTS;
      traffic_on = 1;
      wait_port_cycles(24);

      // Probe: bundles, a barrier round and a register read, so that the sweep
      // meets every cycle of the FIFO, queue, boundary and bridge crossings
      @(negedge port_clk);
      for (int port = 0; port < PORTS; port++) begin
        push_barrier(port);
      end
      fork
        begin
          logic [31:0] ignored;
          bit ignored_error;
          int ignored_waits;
          bit ignored_abandoned;
          u_ahb.transfer(ADDRESS_BARRIER_STATUS, 0, 3'b010, 32'h0, 1, ignored, ignored_error, ignored_waits,
                         ignored_abandoned);
        end
      join_none
      #(step * core_period + 0.05 * (step % 7));

      // Reset at its minimum length, with a register access in the middle of it.
      // CTRL was left at 1 by the previous step and must come back as 0.
      fork
        pulse_resets(1, 0, 0);
        begin
          #(CORE_RESET_NS / 2.0);
          u_ahb.transfer(ADDRESS_CTRL, 0, 3'b010, 32'h0, 1, value, error, waits, abandoned);
          if (!error && !abandoned) begin
            fail("register read in the middle of a core reset answered OKAY");
          end
        end
      join
      after_core_reset();

      // A write in the first fabric cycle after the reset: refused, or done
      u_ahb.transfer(ADDRESS_BARRIER_MASK, 1, 3'b010, 32'h0000_00FE, 1, value, error, waits, abandoned);
      #(RECOVERY_NS);
      expect_register(ADDRESS_BARRIER_MASK, error ? 32'hFF : 32'hFE, "mask after a write right behind the core reset");
      expect_register(ADDRESS_CTRL, 32'h0, "CTRL after a core reset");
      register_write(ADDRESS_CTRL, 32'h1);
      write_mask(8'hFF);

      // Bundles sent after the recovery must all arrive
      traffic_on = 0;
      wait_quiet(60);
      model.settle();
      collect_model_errors();
      resynchronize_barriers("core reset", 1);
      for (int port = 0; port < PORTS; port++) begin
        push_barrier(port);
      end
      for (int port = 0; port < PORTS; port++) begin
        wait_barrier_return(port, 1, 400.0);
      end
      releases_expected++;
    end

    // Counters count from the last reset on: at most the flits sent since it
    // began, and at least those sent after its loss window. Nothing overran.
    wait_quiet();
    model.settle();
    collect_model_errors();
    read_counters(now);
    for (int port = 0; port < PORTS; port++) begin
      if (now.overrun_drops[port] != 0) begin
        fail($sformatf("OVERRUN_DROPS[%0d] is %0d after core resets with no contention", port, now.overrun_drops[port]));
      end
      if (now.rx_flits[port] > model.tally.rx_flits[port] - flits_at_core_reset[port]
          || now.rx_flits[port] < model.tally.rx_flits[port] - flits_at_window_close[port]) begin
        fail($sformatf("RX_FLITS[%0d] is %0d after the last core reset, expected %0d to %0d", port, now.rx_flits[port],
                       model.tally.rx_flits[port] - flits_at_window_close[port],
                       model.tally.rx_flits[port] - flits_at_core_reset[port]));
      end
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      if (now.parity_errors[copy] != 0 || now.invalid_entries[copy] != 0) begin
        fail($sformatf("table errors counted in copy %0d after core resets", copy));
      end
    end
    check_barrier_status(now.barrier_status, 8'h00, "after core resets");
    model.clear_tally();
    baseline = now;
    clean_round("after core resets");
  endtask

  // A last stretch of plain traffic and a barrier round, counted exactly
  task automatic clean_round(input string where);
    model.barrier_exempt = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int count = 0; count < 6; count++) begin
        void'(push_bundle(port, (port + count) % PORTS, random_below(CLASSES)));
      end
      push_barrier(port);
      void'(push_bundle(port, (port + 1) % PORTS, random_below(CLASSES)));
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 1000.0);
    end
    releases_expected++;
    wait_quiet();
    model.check_barrier_totals();
    check_counters(where);
  endtask

  // Port reset released in step with port_clk, 0.1 ns after a falling edge, at
  // chosen leads of the first core edge over the sixth port edge. Input p sends
  // a bundle with its header on port edge RELEASE_PROBE + p. The specification
  // gives the first accepted header exactly, and every later one is accepted.
  task automatic check_port_release();
    localparam int RELEASE_PROBE = 9;
    localparam real RELEASE_OFFSET = 0.1;
    // Two leads under 0.09 ns, where the exit is one port edge shorter, and four over it
    real core_lead [6] = '{0.045, 0.075, 0.3, 0.55, 0.8, 1.05};
    bundle_record probe [PORTS];
    realtime sixth_edge;
    real since_core_edge;
    real lead;
    int expected;
    int first;
    int earliest;
    int latest;
    string outcome;
    earliest = 1000;
    latest = 0;
    wait_quiet(20);
    foreach (core_lead[step]) begin
      // Falling edge that gives the chosen lead
      forever begin
        @(negedge port_clk);
        sixth_edge = $realtime + PORT_RESET_NS + PORT_PERIOD / 2.0 + 5 * PORT_PERIOD;
        since_core_edge = sixth_edge - core_edge_time;
        lead = core_period - (since_core_edge - core_period * $floor(since_core_edge / core_period));
        if (lead > core_lead[step] - 0.015 && lead < core_lead[step] + 0.015) begin
          break;
        end
      end
      #(RELEASE_OFFSET);
      pulse_resets(0, 1, 0);

      // Probes, queue slot k is sampled on port edge k + 2
      for (int port = 0; port < PORTS; port++) begin
        push_idle(port, RELEASE_PROBE + port - 2);
        probe[port] = push_bundle(port, (port + step) % PORTS, random_below(CLASSES));
        push_idle(port, 1);
      end

      // First accepted edge from the clock edges: the fourth port edge after the
      // fourth core edge after the sixth port edge
      wait (port_edges_since_rise == 6);
      sixth_edge = $realtime;
      @(posedge core_clk);
      lead = $realtime - sixth_edge;
      repeat (3) @(posedge core_clk);
      expected = port_edges_since_rise + 4;

      // Outcome of every probe
      #(RECOVERY_NS);
      wait_quiet(60);
      model.settle();
      collect_model_errors();
      first = 0;
      for (int port = PORTS - 1; port >= 0; port--) begin
        if (probe[port].state == BUNDLE_DELIVERED) begin
          first = RELEASE_PROBE + port;
        end
        if ((probe[port].state == BUNDLE_DELIVERED) != (RELEASE_PROBE + port >= expected)) begin
          outcome = probe[port].state == BUNDLE_DELIVERED ? "accepted" : "discarded";
          fail($sformatf("port reset released in step, core edge %0.3f ns after the sixth port edge: header on edge %0d %s, first expected on edge %0d",
                         lead, RELEASE_PROBE + port, outcome, expected));
        end
      end
      $display("port reset released in step, core edge %0.3f ns after the sixth port edge: first header accepted on edge %0d, expected %0d",
               lead, first, expected);
      earliest = expected < earliest ? expected : earliest;
      latest = expected > latest ? expected : latest;
      resynchronize_barriers("port reset released in step", 0);
    end

    // Both cases of the rule must have come up, else the phase choice failed
    if (earliest == latest) begin
      fail($sformatf("every release in step expected the first header on edge %0d", earliest));
    end
    wait_quiet();
    model.settle();
    collect_model_errors();
    read_counters(baseline);
    model.clear_tally();
    $display("reset_port: first header accepted on port edges %0d to %0d after a release in step", earliest, latest);
  endtask

  // Run: reset_port
  task automatic test_reset_port();
    localparam int SWEEP = 24;
    counters_t now;
    start_traffic_checks();
    traffic_idle_every = 4;
    for (int step = 0; step < SWEEP; step++) begin
      traffic_shift = (step * 3) % PORTS;
      traffic_on = 1;
      wait_port_cycles(20);
      @(negedge port_clk);
      for (int port = 0; port < PORTS; port++) begin
        push_barrier(port);
      end

      // Assertion swept over the cycles of a bundle's trip, release at every flit position
      #(step * PORT_PERIOD + 0.11 * (step % 5));
      fork
        pulse_resets(0, 1, 0);
        expect_register(ADDRESS_BARRIER_MASK, 32'hFF, "register read during a port reset");
      join
      #(RECOVERY_NS);
      traffic_on = 0;
      wait_quiet(60);
      model.settle();
      collect_model_errors();
      resynchronize_barriers("port reset", 0);
      for (int port = 0; port < PORTS; port++) begin
        push_barrier(port);
      end
      for (int port = 0; port < PORTS; port++) begin
        wait_barrier_return(port, 1, 400.0);
      end
      releases_expected++;
    end

    // The sweep must have cut bundles at the outputs. Nothing overran and no
    // table error. Each reset aborts at most one open bundle per input.
    $display("reset_port: %0d bundles cut at the outputs in %0d port resets", output_cuts, SWEEP);
    if (output_cuts == 0) begin
      fail("no port reset met a bundle leaving an output, so the cut was never checked");
    end
    wait_quiet();
    model.settle();
    collect_model_errors();
    read_counters(now);
    for (int port = 0; port < PORTS; port++) begin
      if (now.overrun_drops[port] != baseline.overrun_drops[port]) begin
        fail($sformatf("OVERRUN_DROPS[%0d] rose during port resets with no contention", port));
      end
      if (now.abort_drops[port] - baseline.abort_drops[port] > SWEEP) begin
        fail($sformatf("ABORT_DROPS[%0d] rose by %0d in %0d port resets", port,
                       now.abort_drops[port] - baseline.abort_drops[port], SWEEP));
      end
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      if (now.parity_errors[copy] != baseline.parity_errors[copy]
          || now.invalid_entries[copy] != baseline.invalid_entries[copy]) begin
        fail($sformatf("table errors counted in copy %0d during port resets", copy));
      end
    end
    model.clear_tally();
    baseline = now;
    check_port_release();
    clean_round("after port resets");
  endtask

  // Run: reset_fabric
  task automatic test_reset_fabric();
    localparam int SWEEP = 20;
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    int witness;
    entry_t old_entry;
    entry_t new_entry;
    logic [31:0] control;
    int cut_accesses;
    start_traffic_checks();
    cut_accesses = 0;
    write_mask(8'h7E);
    register_write(ADDRESS_CTRL, 32'h1);
    witness = ((5 * 37 + 11) + 256) % ENTRIES;
    while (is_standard_group(witness)) begin
      witness = (witness + 3) % ENTRIES;
    end
    old_entry = make_entry(1, 2, 3, 1, 0, 0);
    table_write(witness, old_entry);

    // The data path runs through every fabric reset and loses nothing
    traffic_idle_every = 5;
    traffic_on = 1;
    for (int step = 0; step < SWEEP; step++) begin
      traffic_shift = step % PORTS;
      new_entry = make_entry(step % PORTS, step, 0, 1, step, 0);

      // A register access cut by the reset at a swept point of its crossing
      fork
        begin
          if (step % 2 == 0) begin
            u_ahb.transfer(ADDRESS_ROUTE_ENTRY + 12'(4 * standard_group[1][2]), 0, 3'b010, 32'h0, 1, value, error,
                           waits, abandoned);
          end else begin
            u_ahb.transfer(ADDRESS_ROUTE_ENTRY + 12'(4 * witness), 1, 3'b010, new_entry, 1, value, error, waits,
                           abandoned);
          end
        end
        begin
          @(negedge fabric_clk);
          #(2.5 * step + 0.3);
          pulse_resets(0, 0, 1);
        end
      join

      // Access in the first fabric cycle after the pin rises. The reset acts only
      // from its third edge, so the access is cut by it, ignored, or served.
      // A cut write may have reached the core and taken effect.
      if (step % 2 == 0) begin
        u_ahb.transfer(ADDRESS_CTRL, 1, 3'b010, 32'h0, 1, value, error, waits, abandoned);
        control = waits == 0 ? 32'h1 : 32'h0;
      end else begin
        u_ahb.transfer(ADDRESS_ROUTE_ENTRY + 12'(4 * standard_group[2][1]), 0, 3'b010, 32'h0, 1, value, error,
                       waits, abandoned);
        control = 32'h1;
        if (!abandoned && waits > 0 && !error && value != standard_entry[2][1]) begin
          fail($sformatf("read right after a fabric reset returned %h, expected %h", value, standard_entry[2][1]));
        end
      end
      if (error) begin
        fail("access right after a fabric reset answered ERROR");
      end
      cut_accesses += abandoned;
      #(RECOVERY_NS);

      // Core-domain registers kept, and no stale answer
      if (step % 2 == 0 && abandoned) begin
        register_read(ADDRESS_CTRL, control);
        if (control > 32'h1) begin
          fail($sformatf("CTRL reads %h after a write cut by a fabric reset", control));
        end
      end
      expect_register(ADDRESS_CTRL, control, "CTRL across a fabric reset");
      register_write(ADDRESS_CTRL, 32'h1);
      expect_register(ADDRESS_BARRIER_MASK, 32'h7E, "mask across a fabric reset");
      expect_register(ADDRESS_ROUTE_ENTRY + 12'(4 * standard_group[6][3]), standard_entry[6][3], "entry after a fabric reset");
      if (step % 2 == 1) begin
        register_read(ADDRESS_ROUTE_ENTRY + 12'(4 * witness), value);
        if (value != old_entry && value != new_entry) begin
          fail($sformatf("entry written across a fabric reset reads %h, expected %h or %h", value, old_entry, new_entry));
        end
        table_write(witness, old_entry);
      end
    end
    traffic_on = 0;
    $display("reset_fabric: %0d of %0d accesses right after the reset were cut by it", cut_accesses, SWEEP);
    wait_quiet();
    check_counters("fabric resets");
    write_mask(8'hFF);
    register_write(ADDRESS_CTRL, 32'h0);
    check_capture_fabric_clock();
  endtask

  // Capture mode with scan_en low and no capture burst. The fabric domain runs
  // on scan_clk, so while scan_clk is held low a transfer driven on fabric_clk
  // must leave every AHB output as it was, and the first scan_clk edge must take it.
  task automatic check_capture_fabric_clock();
    logic [31:0] hrdata_before;
    wait_quiet(20);
    monitor_on = 0;
    u_ahb.monitor_on = 0;
    hrdata_before = ahb_hrdata;

    // Mode change with every clock stopped
    clocks_held = 1;
    #(2 * SCAN_PERIOD);
    test_mode = 1;
    scan_clock_held = 1;
    clocks_held = 0;
    #(4 * FABRIC_PERIOD);

    // Transfer with scan_clk held low
    @(negedge fabric_clk);
    u_ahb.drive_address(ADDRESS_CTRL, 0, 3'b010, 1);
    repeat (16) begin
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== hrdata_before) begin
        fail($sformatf("capture mode with scan_clk stopped: hreadyout %b hresp %b hrdata %h moved on fabric_clk",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end

    // The core domain has no clock, so the slave waits after the first scan_clk edge
    scan_clock_held = 0;
    @(posedge scan_clk);
    @(negedge scan_clk);
    u_ahb.drive_idle();
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) begin
      fail($sformatf("capture mode: hreadyout %b hresp %b after a transfer on scan_clk, expected wait states",
                     ahb_hreadyout, ahb_hresp));
    end

    // Back to functional mode, then every reset as at power-up
    clocks_held = 1;
    #(2 * SCAN_PERIOD);
    test_mode = 0;
    scan_clock_held = 0;
    clocks_held = 0;
    #(4 * FABRIC_PERIOD);
    pulse_resets(1, 1, 1);
    loss_window = '0;
    #(RECOVERY_NS);
    monitor_on = 1;
    u_ahb.monitor_on = 1;
    after_core_reset();
    model.begin_period(8'hFF);
    model.barrier_exempt = 0;
    barriers_barred = 0;
    model.clear_tally();
    read_counters(baseline);
    check_barrier_status(baseline.barrier_status, 8'h00, "after capture mode");
    clean_round("after capture mode");
  endtask

  // Two bundles of one class from inputs of different table copies reach an
  // idle output in the same cycle; the expected one must leave first
  task automatic check_pair_order(input int winner, input int loser, input int output_port, input int class_index,
                                  input string where);
    bundle_record first;
    bundle_record second;
    first = push_bundle(winner, output_port, class_index);
    second = push_bundle(loser, output_port, class_index);
    wait_quiet(40);
    if (first.state == BUNDLE_DELIVERED && second.state == BUNDLE_DELIVERED && first.tx_cycle > second.tx_cycle) begin
      fail($sformatf("%s: output %0d granted input %0d before input %0d", where, output_port, loser, winner));
    end
  endtask

  // Run: reset_all
  task automatic test_reset_all();
    counters_t now;
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    start_traffic_checks();
    for (int step = 0; step < 3; step++) begin
      traffic_shift = random_below(PORTS);
      traffic_idle_every = 2 + random_below(4);
      overrun_allowed = '0;
      traffic_on = 1;
      wait_port_cycles(40 + random_below(60));
      if (step == 1) begin
        for (int port = 0; port < PORTS; port++) begin
          push_barrier(port);
        end
      end
      #(random_below(1000) * 0.001 * FABRIC_PERIOD);

      // All three at once, then a bundle on every port in the first port cycle
      // after the release, which the ports must discard until an idle cycle
      traffic_on = 0;
      fork
        pulse_resets(1, 1, 1, step == 1);
        begin
          #(CORE_RESET_NS - 0.3);
          flush_rx();
          for (int port = 0; port < PORTS; port++) begin
            void'(push_bundle(port, (port + 1) % PORTS, 0));
          end
        end
      join
      after_core_reset();
      u_ahb.transfer(ADDRESS_BARRIER_MASK, 0, 3'b010, 32'h0, 1, value, error, waits, abandoned);
      if (!abandoned && waits > 0 && !error && value != 32'hFF) begin
        fail($sformatf("mask read right after all resets gave %h", value));
      end
      #(RECOVERY_NS);
      wait_quiet(60);
      model.settle();
      collect_model_errors();
      model.clear_tally();
      read_counters(now);
      for (int port = 0; port < PORTS; port++) begin
        if (now.rx_flits[port] != 0 || now.tx_flits[port] != 0 || now.abort_drops[port] != 0
            || now.overrun_drops[port] != 0) begin
          fail($sformatf("port %0d counters after all resets: rx %0d tx %0d overrun %0d abort %0d, expected 0", port,
                         now.rx_flits[port], now.tx_flits[port], now.overrun_drops[port], now.abort_drops[port]));
        end
      end
      baseline = now;
      check_barrier_status(now.barrier_status, 8'h00, "after all resets");

      // Round robin restarts with input 0 first: 2 beats 6, then 7 beats 3
      check_pair_order(2, 6, 3, 2, "first decision after a core reset");
      check_pair_order(7, 3, 3, 2, "second decision after a core reset");
      model.begin_period(8'hFF);
      model.barrier_exempt = 0;
      barriers_barred = 0;
      clean_round("after all resets");
    end

    // Nested resets after a release of barriers alone, which leaves every
    // queue's epoch boundary at its zeroed pointers. No output may send a
    // barrier afterwards until the inputs bring new ones.
    pulse_resets(1, 1, 1);
    after_core_reset();
    #(RECOVERY_NS);
    wait_quiet(60);
    model.settle();
    collect_model_errors();
    model.clear_tally();
    resynchronize_barriers("all resets before the nested ones", 1);
    for (int port = 0; port < PORTS; port++) begin
      push_barrier(port);
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 400.0);
    end
    releases_expected++;
    wait_quiet(60);
    pulse_core_reset_inside_port_reset();
    after_core_reset();
    #(RECOVERY_NS);
    wait_quiet(200);
    model.settle();
    collect_model_errors();
    model.clear_tally();
    read_counters(now);
    baseline = now;
    check_barrier_status(now.barrier_status, 8'h00, "after a core reset inside a port reset");
    model.begin_period(8'hFF);
    model.barrier_exempt = 0;
    barriers_barred = 0;
    clean_round("after a core reset inside a port reset");
    $display("reset_all: %0d bundles cut at the outputs", output_cuts);
  endtask

  // Run: abort
  task automatic test_abort();
    bundle_record bundle;
    counters_t now;
    start_traffic_checks();

    // Idle in place of payload 1, 2 or 3, then the output must be free again.
    // Idle cycles carry random data, which the ports must ignore.
    idle_noise = 1;
    for (int flits = 1; flits < BUNDLE_FLITS; flits++) begin
      void'(push_cut_bundle(0, 2, flits));
      void'(push_bundle(0, 2, random_below(CLASSES)));
      push_idle(1, 2);
      void'(push_bundle(1, 2, random_below(CLASSES)));
      push_idle(0, 20);
      push_idle(1, 20);
    end
    wait_quiet(40);

    // Cut while its header waits behind another input's bundle
    for (int count = 0; count < 10; count++) begin
      void'(push_bundle(3, 5, random_below(CLASSES)));
    end
    push_idle(4, 2);
    void'(push_cut_bundle(4, 5, 2));
    void'(push_bundle(4, 5, random_below(CLASSES)));
    wait_quiet(40);

    // A barrier flit in payload position is payload
    bundle = make_bundle(6, standard_group[1][0], 20);
    bundle.flits[2] = {2'b01, 62'(next_random())};
    queue_bundle(bundle, BUNDLE_FLITS);
    wait_quiet(40);
    check_counters("idle in mid-bundle");

    // A barrier right after a cut bundle still gets through
    void'(push_cut_bundle(3, 6, 2));
    push_barrier(3);
    for (int port = 0; port < PORTS; port++) begin
      if (port != 3) begin
        void'(push_bundle(port, (port + 1) % PORTS, random_below(CLASSES)));
        push_barrier(port);
      end
      void'(push_bundle(port, 6, random_below(CLASSES)));
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_barrier_return(port, 1, 400.0);
    end
    releases_expected++;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("barrier after a cut bundle");

    // Port reset in the middle of a bundle on every input, then the same outputs again
    for (int port = 0; port < PORTS; port++) begin
      void'(push_bundle(port, (port + 2) % PORTS, random_below(CLASSES)));
    end
    wait_port_cycles(2);
    #(0.3);
    pulse_resets(0, 1, 0);
    #(RECOVERY_NS);
    wait_quiet(60);
    model.settle();
    collect_model_errors();
    model.clear_tally();
    read_counters(now);
    for (int port = 0; port < PORTS; port++) begin
      if (now.abort_drops[port] - baseline.abort_drops[port] > 1) begin
        fail($sformatf("ABORT_DROPS[%0d] rose by %0d for one cut bundle", port,
                       now.abort_drops[port] - baseline.abort_drops[port]));
      end
      if (now.overrun_drops[port] != baseline.overrun_drops[port]) begin
        fail($sformatf("OVERRUN_DROPS[%0d] rose across a port reset with no contention", port));
      end
    end
    baseline = now;
    resynchronize_barriers("port reset in mid-bundle", 0);
    for (int port = 0; port < PORTS; port++) begin
      void'(push_bundle(port, (port + 2) % PORTS, random_below(CLASSES)));
      void'(push_bundle((port + 1) % PORTS, (port + 2) % PORTS, random_below(CLASSES)));
    end
    wait_quiet();
    check_counters("after a port reset in mid-bundle");
    clean_round("abort");
  endtask

  // Run: mixed
  task automatic test_mixed();
    start_traffic_checks();
    overrun_allowed = '1;
    idle_noise = 1;
    for (int count = 0; count < 150; count++) begin
      for (int port = 0; port < PORTS; port++) begin
        case (random_below(10))
          0: push_idle(port, 1 + random_below(8));
          1: void'(push_cut_bundle(port, random_below(PORTS), 1 + random_below(3)));
          default: void'(push_bundle(port, random_below(PORTS), random_below(CLASSES)));
        endcase
      end
    end
    wait_quiet();
    check_counters("random traffic");
    run_boards(4, 8'hFF);
    releases_expected += 4;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("random epochs");
    write_mask(8'h9C);
    run_boards(3, 8'h9C);
    releases_expected += 3;
    wait_quiet();
    model.check_barrier_totals();
    check_counters("random epochs with a partial mask");
    write_mask(8'hFF);
    overrun_allowed = '0;
  endtask

  // Main
  initial begin
    core_clk = 0;
    port_clk = 0;
    fabric_clk = 0;
    scan_clk = 0;
    clocks_held = 0;
    scan_clock_held = 0;
    core_rst_n = 1;
    port_rst_n = 1;
    fabric_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rx_data = '0;
    rx_valid = '0;
    trace_in_data = '0;
    trace_in_valid = 0;
    error_count = 0;
    first_error = "";
    monitor_on = 0;
    port_cycle = 0;
    core_cycle = 0;
    core_reset_fall = 0.0;
    core_reset_rise = 0.0;
    port_reset_fall = 0.0;
    port_edges_since_fall = 1000;
    port_edges_since_rise = 1000;
    output_cuts = 0;
    barriers_barred = 0;
    overrun_allowed = '0;
    loss_window = '0;
    loss_window_end = 0.0;
    idle_noise = 0;
    traffic_on = 0;
    traffic_shift = 0;
    traffic_idle_every = 0;
    tx_quiet = 0;
    worst_latency = 0;
    latency_samples = 0;
    log_output = -1;
    releases_expected = 0;
    trace_consistent = '1;
    trace_samples = 0;
    trace_valid_samples = 0;
    for (int port = 0; port < PORTS; port++) begin
      next_serial[port] = 0;
      flits_at_core_reset[port] = 0;
      flits_at_window_close[port] = 0;
      traffic_bundles[port] = 0;
      tx_position[port] = 0;
      tx_start_cycle[port] = 0;
      tx_start_time[port] = 0.0;
    end
    for (int slot = 0; slot < TRACE_HISTORY; slot++) begin
      trace_history_valid[slot] = 0;
      trace_history_data[slot] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("errors=%d", errors_shown)) begin
      errors_shown = 40;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    trace_random_state = random_state ^ 64'hD1B5_4A32_D192_ED03;
    void'(next_random());
    void'(next_trace_random());
    model = new(LOOKUP_WINDOW_NS);
    time_limit = 60000.0;

    fork
      run_clock_core(0.1 + 0.001 * random_below(1000) * core_period);
      run_clock_port(0.1 + 0.001 * random_below(1000) * PORT_PERIOD);
      run_clock_fabric(0.1 + 0.001 * random_below(1000) * FABRIC_PERIOD);
      run_clock_scan();
      run_traffic();
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "classes": test_classes();
      "barrier": test_barrier();
      "overrun": test_overrun();
      "table": test_table();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "reset_fabric": test_reset_fabric();
      "reset_all": test_reset_all();
      "abort": test_abort();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "latency") begin
      report_trace_latency(0);
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    while ($realtime < time_limit) begin
      #(1000.0);
    end
    fail($sformatf("watchdog: test %s still running at %0.1f ns", test_name, $realtime));
    finish_run();
  end

endmodule
