// Four-state power-up of kogel_xbr: no control output unknown once reset has acted
`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_PERIOD_PS = 1250;
  localparam int PORT_PERIOD_PS = 1280;
  localparam int FABRIC_PERIOD_PS = 5000;
  localparam int SCAN_PERIOD_PS = 10000;

  // Reset is held for 400 ns, far beyond every domain's minimum, and the outputs are checked
  // from 300 ns, when every domain has had 60 or more clock edges in reset.
  localparam int RESET_RELEASE_PS = 400000;
  localparam int CHECK_START_PS = 300000;
  localparam int END_PS = 1600000;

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

  // Clocks with unrelated start phases
  initial begin
    core_clk = 1'b0;
    #(313);
    forever #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;
  end

  initial begin
    port_clk = 1'b0;
    #(707);
    forever #(PORT_PERIOD_PS / 2) port_clk = ~port_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(1171);
    forever #(FABRIC_PERIOD_PS / 2) fabric_clk = ~fabric_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD_PS / 2) scan_clk = ~scan_clk;
  end

  // Inputs at known values, resets asserted from power-up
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
    ahb_hready = 1'b1;

    #(RESET_RELEASE_PS);
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  end

  // Checked control outputs
  int unsigned failures;
  logic checking;

  task automatic check_known(input string name, input logic [15:0] value, input int width);
    logic unknown;
    string bits;
    unknown = 1'b0;
    bits = "";
    for (int index = width - 1; index >= 0; index--) begin
      bits = {bits, $sformatf("%b", value[index])};
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        unknown = 1'b1;
      end
    end
    if (unknown) begin
      if (failures < 20) begin
        $display("ERROR: %s is %s at %0t ps", name, bits, $time);
      end
      failures++;
    end
  endtask

  task automatic check_all();
    check_known("tx_valid", {8'h00, tx_valid}, 8);
    check_known("trace_out_valid", {15'h0000, trace_out_valid}, 1);
    check_known("ahb_hreadyout", {15'h0000, ahb_hreadyout}, 1);
    check_known("ahb_hresp", {15'h0000, ahb_hresp}, 1);
    check_known("scan_out", scan_out, 16);
  endtask

  // Every change of a checked output and every edge of its own clock is sampled.
  always @(tx_valid or trace_out_valid or ahb_hreadyout or ahb_hresp or scan_out) begin
    if (checking) begin
      check_all();
    end
  end

  always @(posedge core_clk or posedge port_clk or posedge fabric_clk) begin
    if (checking) begin
      check_all();
    end
  end

  initial begin
    failures = 0;
    checking = 1'b0;
    $display("four-state reset: checking tx_valid[7:0], trace_out_valid, ahb_hreadyout, ahb_hresp, scan_out[15:0]");
    $display("reset released at %0d ns, checked from %0d ns to %0d ns", RESET_RELEASE_PS / 1000,
             CHECK_START_PS / 1000, END_PS / 1000);

    #(CHECK_START_PS);
    checking = 1'b1;
    check_all();

    #(END_PS - CHECK_START_PS);
    checking = 1'b0;

    // Data outputs are reported only, because they may hold unknown data while their valid is low
    $display("data outputs at the end: tx_data %0s, trace_out_data %0s, ahb_hrdata %0s",
             (^tx_data === 1'bx) ? "unknown" : "known",
             (^trace_out_data === 1'bx) ? "unknown" : "known",
             (^ahb_hrdata === 1'bx) ? "unknown" : "known");
    $display("control outputs at the end: tx_valid %b, trace_out_valid %b, ahb_hreadyout %b, ahb_hresp %b, scan_out %h",
             tx_valid, trace_out_valid, ahb_hreadyout, ahb_hresp, scan_out);

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d unknown samples)", failures);
    end
    $finish;
  end

endmodule
