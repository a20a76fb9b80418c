// AHB wait states of kogel_xbr over the phase of the core clock against the fabric clock
`timescale 1ps / 100fs

module wait_states_tb;

  localparam real CORE_PERIOD_PS = 1250.0;
  localparam real PORT_PERIOD_PS = 1280.0;
  localparam real SCAN_PERIOD_PS = 10000.0;
  localparam real DRIVE_DELAY_PS = 1000.0;
  localparam int WAIT_LIMIT = 40;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_BARRIER_MASK = 12'h004;
  localparam logic [11:0] ADDRESS_REVISION = 12'h00C;
  localparam logic [11:0] ADDRESS_RX_FLITS = 12'h100;
  localparam logic [11:0] ADDRESS_ROUTE_ENTRY = 12'h800;

  // Access kinds, and whether the address phase followed an idle cycle or the previous transfer
  localparam int REGISTER_READ = 0;
  localparam int REGISTER_WRITE = 1;
  localparam int TABLE_READ = 2;
  localparam int TABLE_WRITE = 3;
  localparam int KINDS = 4;
  localparam int AFTER_IDLE = 0;
  localparam int BACK_TO_BACK = 1;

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
  logic [15:0]  scan_out;
  logic [511:0] rx_data;
  logic [7:0]   rx_valid;
  logic [511:0] tx_data;
  logic [7:0]   tx_valid;
  logic [255:0] trace_in_data;
  logic         trace_in_valid;
  logic [255:0] trace_out_data;
  logic         trace_out_valid;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  kogel_xbr dut (.*);

  // The block is the only slave on the bus.
  assign ahb_hready = ahb_hreadyout;

  // Settings
  // A sweep can be split between runs, each starting first_phase steps on.
  real fabric_period_ps;
  real step_ps;
  int  first_phase;
  int  phases;

  // Core and fabric clocks
  // The core clock starts half a step off the fabric clock, so that no core edge ever falls
  // exactly on a fabric edge. At an exact tie the zero-delay order of the two domains decides
  // what a synchronizer takes, where a real flop could resolve either way.
  real core_stretch_ps;
  realtime last_core_edge;

  initial begin
    real stretch;
    if (!$value$plusargs("fabric_period_ps=%f", fabric_period_ps)) begin
      fabric_period_ps = 5000.0;
    end
    if (!$value$plusargs("step_ps=%f", step_ps)) begin
      step_ps = 1.0;
    end
    if (!$value$plusargs("first_phase=%d", first_phase)) begin
      first_phase = 0;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 1250;
    end
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_stretch_ps = 0.0;
    fork
      begin
        #((first_phase + 0.5) * step_ps + 0.5 * CORE_PERIOD_PS);
        forever begin
          core_clk = 1'b1;
          last_core_edge = $realtime;
          stretch = core_stretch_ps;
          core_stretch_ps = 0.0;
          #(0.5 * CORE_PERIOD_PS + stretch);
          core_clk = 1'b0;
          #(0.5 * CORE_PERIOD_PS);
        end
      end
      begin
        #1;
        forever begin
          #(0.5 * fabric_period_ps);
          fabric_clk = ~fabric_clk;
        end
      end
    join
  end

  initial begin
    port_clk = 1'b0;
    forever #(0.5 * PORT_PERIOD_PS) port_clk = ~port_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(0.5 * SCAN_PERIOD_PS) scan_clk = ~scan_clk;
  end

  // Results
  int      transfers [KINDS][2];
  int      least [KINDS][2];
  int      most [KINDS][2];
  real     least_phase [KINDS][2];
  real     most_phase [KINDS][2];
  int      histogram [KINDS][2][WAIT_LIMIT + 1];
  real     lowest_phase;
  real     highest_phase;
  int      failures;
  logic [31:0] entry_written;

  function automatic string kind_name(int kind);
    case (kind)
      REGISTER_READ: return "register read";
      REGISTER_WRITE: return "register write";
      TABLE_READ: return "table read";
      default: return "table write";
    endcase
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR at %0t ps: %s", $realtime, message);
    end
  endfunction

  // Phase of the core clock at a fabric edge: time from the edge to the next core edge
  function automatic real phase_at(realtime fabric_edge);
    real phase;
    phase = last_core_edge - fabric_edge;
    while (phase <= 0.0) begin
      phase += CORE_PERIOD_PS;
    end
    while (phase > CORE_PERIOD_PS) begin
      phase -= CORE_PERIOD_PS;
    end
    return phase;
  endfunction

  function automatic string spread(int kind, int start);
    string text;
    text = "";
    for (int waits = 0; waits <= WAIT_LIMIT; waits++) begin
      if (histogram[kind][start][waits] > 0) begin
        text = {text, $sformatf(" %0d:%0d", waits, histogram[kind][start][waits])};
      end
    end
    return text;
  endfunction

  function automatic void record(int kind, int start, int waits, real phase);
    transfers[kind][start]++;
    lowest_phase = phase < lowest_phase ? phase : lowest_phase;
    highest_phase = phase > highest_phase ? phase : highest_phase;
    histogram[kind][start][waits]++;
    if (waits < least[kind][start]) begin
      least[kind][start] = waits;
      least_phase[kind][start] = phase;
    end
    if (waits > most[kind][start]) begin
      most[kind][start] = waits;
      most_phase[kind][start] = phase;
    end
  endfunction

  // Bus master
  function automatic logic [11:0] address_of(int kind, int index);
    case (kind)
      REGISTER_READ: begin
        case (index % 3)
          0: return ADDRESS_REVISION;
          1: return ADDRESS_CTRL;
          default: return ADDRESS_RX_FLITS + 12'(4 * (index % 8));
        endcase
      end
      REGISTER_WRITE: return ADDRESS_BARRIER_MASK;
      default: return ADDRESS_ROUTE_ENTRY + 12'(4 * 37);
    endcase
  endfunction

  task automatic drive_address(int kind, logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = kind == REGISTER_WRITE || kind == TABLE_WRITE;
    ahb_hsize = 3'b010;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic next_cycle();
    @(posedge fabric_clk);
    #(DRIVE_DELAY_PS);
  endtask

  // Data phase: hreadyout is read in the middle of each cycle, and every low cycle is one wait
  // state. The transfer ends at the edge after the first high cycle.
  task automatic data_phase(int kind, logic [31:0] write_data, logic [31:0] expected, output int waits);
    waits = 0;
    ahb_hwdata = write_data;
    while (!ahb_hreadyout && waits < WAIT_LIMIT) begin
      waits++;
      next_cycle();
    end
    if (waits >= WAIT_LIMIT) begin
      fail($sformatf("%s: hreadyout still low after %0d cycles", kind_name(kind), waits));
    end
    if (ahb_hresp) begin
      fail($sformatf("%s: ERROR response", kind_name(kind)));
    end
    if (kind == TABLE_READ && ahb_hrdata !== expected) begin
      fail($sformatf("table read returns %h, expected %h", ahb_hrdata, expected));
    end
  endtask

  // One transfer after an idle cycle, or two back to back with the second address phase held
  // through the first one's wait states
  task automatic transfer_pair(int first, int second, bit pair, int index);
    realtime first_edge;
    realtime second_edge;
    real first_phase;
    real second_phase;
    int waits;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] first_expected;

    drive_idle();
    next_cycle();
    first_data = 32'($urandom);
    first_expected = entry_written;
    drive_address(first, address_of(first, index));
    next_cycle();
    first_edge = $realtime - DRIVE_DELAY_PS;
    first_phase = phase_at(first_edge);
    if (pair) begin
      drive_address(second, address_of(second, index + 1));
    end else begin
      drive_idle();
    end
    data_phase(first, first_data, first_expected, waits);
    record(first, AFTER_IDLE, waits, first_phase);
    if (first == TABLE_WRITE) begin
      entry_written = first_data;
    end
    if (!pair) begin
      return;
    end

    second_data = 32'($urandom);
    next_cycle();
    second_edge = $realtime - DRIVE_DELAY_PS;
    second_phase = phase_at(second_edge);
    drive_idle();
    data_phase(second, second_data, entry_written, waits);
    record(second, BACK_TO_BACK, waits, second_phase);
    if (second == TABLE_WRITE) begin
      entry_written = second_data;
    end
  endtask

  // Sweep
  initial begin
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_data = '0;
    rx_valid = '0;
    trace_in_data = '0;
    trace_in_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    failures = 0;
    lowest_phase = CORE_PERIOD_PS;
    highest_phase = 0.0;
    foreach (transfers[kind, start]) begin
      transfers[kind][start] = 0;
      histogram[kind][start] = '{default: 0};
      least[kind][start] = WAIT_LIMIT;
      most[kind][start] = -1;
      least_phase[kind][start] = 0.0;
      most_phase[kind][start] = 0.0;
    end

    #200000;
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #200000;
    next_cycle();

    // Both table copies hold the entry that the reads expect.
    entry_written = 32'h0;
    transfer_pair(TABLE_WRITE, TABLE_WRITE, 0, 0);
    for (int phase = 0; phase < phases; phase++) begin
      for (int first = 0; first < KINDS; first++) begin
        transfer_pair(first, first, 0, phase);
        for (int second = 0; second < KINDS; second++) begin
          transfer_pair(first, second, 1, phase);
        end
      end

      // The core clock's next high phase is stretched by one step while the bus is idle, which
      // moves every later core edge against the fabric clock.
      core_stretch_ps = step_ps;
      next_cycle();
      next_cycle();
    end

    $display("sweep: fabric period %.1f ps, core period %.1f ps, phases %0d to %0d, %.2f ps apart", fabric_period_ps,
             CORE_PERIOD_PS, first_phase, first_phase + phases - 1, step_ps);
    $display("sweep: core edges from %.1f to %.1f ps after the address edge", lowest_phase, highest_phase);
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int start = 0; start < 2; start++) begin
        $display("WAITS %-14s %-12s min %0d max %0d transfers %0d, by count%s (min at phase %.1f ps, max at %.1f ps)",
                 kind_name(kind), start == AFTER_IDLE ? "after-idle" : "back-to-back", least[kind][start],
                 most[kind][start], transfers[kind][start], spread(kind, start), least_phase[kind][start],
                 most_phase[kind][start]);
        if (transfers[kind][start] == 0) begin
          fail($sformatf("no %s transfer was counted", kind_name(kind)));
        end
      end
    end
    if (failures == 0) begin
      $display("WAIT STATES PASS");
    end else begin
      $display("WAIT STATES FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
