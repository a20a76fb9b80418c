// Capture bursts of both clock controllers, seen at the pins
`timescale 1ns/1ps
`include "ahb_driver.sv"

module kogel_xbr_capture_tb;
  import kogel_xbr_model::*;

  localparam real PORT_PERIOD = 1.28;
  localparam real FABRIC_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real CORE_RESET_NS = 20.0;
  localparam real RECOVERY_NS = 80.0;
  localparam int SHIFT_PULSES = 6;
  localparam int LOAD_PULSE = 2;
  localparam int CAPTURES = 6;
  localparam int SOURCE = 2;
  localparam int TARGET = 5;
  localparam int GROUP = 301;
  localparam logic [11:0] ADDRESS_ROUTE_ENTRY = 12'h800;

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
  int seed;
  real core_period;
  int error_count;
  string first_error;
  longint unsigned random_state;
  int pulse_reports;

  // Burst length load and capture window, read by burst_length_load in each controller
  bit burst_load;
  int burst_length;
  bit capture_window;

  function automatic void fail(string text);
    error_count++;
    if (first_error == "") begin
      first_error = text;
    end
    $display("ERROR t=%0.3f ns %s", $realtime, text);
  endfunction

  function automatic void count_pulses(string where, int pulses);
    pulse_reports++;
    if (pulses != burst_length) begin
      fail($sformatf("%s: %0d capture pulses, %0d loaded", where, pulses, burst_length));
    end
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Clocks
  // The functional clocks stop low while held. The scan clock is pulsed by the shift task.
  bit clocks_held;

  task automatic run_clock(ref logic clock, input real period, input realtime offset);
    #(offset);
    forever begin
      #(period / 2.0);
      if (clock || !clocks_held) begin
        clock = ~clock;
      end
    end
  endtask

  task automatic hold_clocks();
    clocks_held = 1;
    #(2 * FABRIC_PERIOD);
  endtask

  // Every reset at its minimum length, the pins falling together
  task automatic reset_all();
    core_rst_n = 0;
    port_rst_n = 0;
    fabric_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
    port_rst_n = 1;
    fabric_rst_n = 1;
    #(RECOVERY_NS);
  endtask

  task automatic table_write(input int index, input entry_t value);
    logic [31:0] ignored;
    bit error;
    int waits;
    bit abandoned;
    u_ahb.transfer(ADDRESS_ROUTE_ENTRY + 12'(4 * index), 1, 3'b010, value, 1, ignored, error, waits, abandoned);
    if (error || abandoned) begin
      fail($sformatf("table write of entry %0d answered %s", index, abandoned ? "nothing" : "ERROR"));
    end
  endtask

  // One bundle from SOURCE to TARGET. Afterwards tx_data of TARGET holds the last payload flit.
  task automatic send_bundle(output logic [63:0] last_flit);
    logic [63:0] flits [BUNDLE_FLITS];
    int waited;
    int received;
    flits[0] = make_header(2'b00, GROUP, 5, 3, SOURCE, 1, 23'(next_random()));
    for (int index = 1; index < BUNDLE_FLITS; index++) begin
      flits[index] = next_random();
    end
    for (int index = 0; index < BUNDLE_FLITS; index++) begin
      @(negedge port_clk);
      rx_valid[SOURCE] = 1;
      rx_data[64*SOURCE +: 64] = flits[index];
    end
    @(negedge port_clk);
    rx_valid[SOURCE] = 0;
    rx_data[64*SOURCE +: 64] = '0;

    waited = 0;
    received = 0;
    while (received < BUNDLE_FLITS && waited < 200) begin
      @(negedge port_clk);
      waited++;
      if (tx_valid[TARGET]) begin
        if (received > 0 && tx_data[64*TARGET +: 64] != flits[received]) begin
          fail($sformatf("flit %0d of the bundle left as %h, sent as %h", received, tx_data[64*TARGET +: 64],
                         flits[received]));
        end
        received++;
      end
    end
    if (received < BUNDLE_FLITS) begin
      fail($sformatf("output %0d sent %0d flits of the bundle", TARGET, received));
    end
    repeat (4) @(negedge port_clk);
    last_flit = flits[BUNDLE_FLITS - 1];
  endtask

  // Shift with the burst length loaded on one pulse. The shift opens every clock gate, so
  // tx_data reloads the word held at the queue's read port, the last payload flit. The port
  // reset pin falls before the last pulse. In test mode it drives the two retiming flops
  // directly, so the first capture pulse raises the port reset and only a second one clears tx_data.
  task automatic shift(input logic [255:0] trace_word);
    trace_in_valid = 1;
    trace_in_data = trace_word;
    for (int pulse = 1; pulse <= SHIFT_PULSES; pulse++) begin
      #(SCAN_PERIOD / 2.0);
      burst_load = pulse == LOAD_PULSE;
      if (pulse == SHIFT_PULSES) begin
        port_rst_n = 0;
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
      burst_load = 0;
    end
  endtask

  // One capture: shift, lower scan_en with scan_clk low, let the bursts pass, compare the pins
  task automatic capture(input int length, input logic [63:0] held_flit);
    logic [255:0] shifted;
    logic [255:0] captured;
    string expected_word;
    burst_length = length;
    expected_word = length == 2 ? "captured" : "shifted";
    shifted = {next_random(), next_random(), next_random(), next_random()};
    captured = {next_random(), next_random(), next_random(), next_random()};
    shift(shifted);
    trace_in_data = captured;

    // Before the capture the pins show the shifted state
    #(SCAN_PERIOD / 2.0);
    if (trace_out_data != shifted || tx_data[64*TARGET +: 64] != held_flit || tx_valid != '0) begin
      fail($sformatf("after the shift: trace_out %h tx_data %h tx_valid %b", trace_out_data[63:0],
                     tx_data[64*TARGET +: 64], tx_valid));
    end

    // A second pulse moves the new word into the second trace stage and lets the port reset
    // clear tx_data
    #(0.001 * (next_random() % 1000) * core_period);
    capture_window = 1;
    scan_en = 0;
    #(12 * PORT_PERIOD);
    capture_window = 0;
    if (trace_out_data != (length == 2 ? captured : shifted)) begin
      fail($sformatf("burst of %0d: trace_out_data %h, expected the %s word", length, trace_out_data[63:0],
                     expected_word));
    end
    if (tx_data[64*TARGET +: 64] != (length == 2 ? 64'h0 : held_flit)) begin
      fail($sformatf("burst of %0d: tx_data of output %0d is %h, expected %h", length, TARGET,
                     tx_data[64*TARGET +: 64], length == 2 ? 64'h0 : held_flit));
    end
    $display("capture %0d pulses: trace_out %h, tx_data %h", length, trace_out_data[63:0], tx_data[64*TARGET +: 64]);
    #(SCAN_PERIOD / 2.0);
    scan_en = 1;
    port_rst_n = 1;
  endtask

  initial begin
    logic [63:0] held_flit;
    int lengths [CAPTURES];

    core_clk = 0;
    port_clk = 0;
    fabric_clk = 0;
    scan_clk = 0;
    clocks_held = 0;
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
    pulse_reports = 0;
    burst_load = 0;
    burst_length = 0;
    capture_window = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(next_random());
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end

    fork
      run_clock(core_clk, core_period, 0.37);
      run_clock(port_clk, PORT_PERIOD, 0.11);
      run_clock(fabric_clk, FABRIC_PERIOD, 1.3);
    join_none

    // Functional mode: route one group and leave a payload flit on tx_data
    #(3 * FABRIC_PERIOD);
    reset_all();
    table_write(GROUP, make_entry(TARGET, 77, 0, 1, 0, 0));
    send_bundle(held_flit);

    // Into test mode with every clock stopped
    hold_clocks();
    scan_en = 1;
    test_mode = 1;
    clocks_held = 0;

    lengths = '{1, 2, 2, 1, 2, 1};
    for (int index = 0; index < CAPTURES; index++) begin
      capture(lengths[index], held_flit);
    end
    if (pulse_reports != 2 * CAPTURES) begin
      fail($sformatf("%0d pulse counts reported for %0d captures of two controllers", pulse_reports, CAPTURES));
    end

    // Back to functional mode, and the switch still routes
    hold_clocks();
    test_mode = 0;
    scan_en = 0;
    clocks_held = 0;
    trace_in_valid = 0;
    #(3 * FABRIC_PERIOD);
    reset_all();
    send_bundle(held_flit);

    $display("capture: %0d captures, %0d errors at %0.1f ns", CAPTURES, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL capture: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20000.0);
    fail("watchdog: still running at 20 us");
    $display("BENCH FAIL capture: watchdog");
    $finish;
  end

endmodule
