// 8x8 flit crossbar: one-hot multiplexers at each output and the output registers
module crossbar (
  input  logic         core_clock,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic [511:0] request_data,
  input  logic [15:0]  request_class,
  input  logic [7:0]   request_first,
  input  logic [7:0]   request_last,
  input  logic [7:0]   request_abort,
  input  logic [63:0]  arbiter_grant,
  output logic [7:0]   input_grant,
  output logic [7:0]   queue_write_valid,
  output logic [511:0] queue_write_data,
  output logic [15:0]  queue_write_class,
  output logic [7:0]   queue_write_first,
  output logic [7:0]   queue_write_last,
  output logic [7:0]   queue_write_abort,
  output logic [7:0]   event_tx_flit
);

  // grant back to the inputs
  always_comb begin
    input_grant = '0;
    for (int o = 0; o < 8; o++) begin
      input_grant = input_grant | arbiter_grant[8*o +: 8];
    end
  end

  for (genvar o = 0; o < 8; o++) begin : g_output
    logic [7:0]  grant;
    logic        flit_clock;
    logic [63:0] select_data;
    logic [1:0]  select_class;
    logic        select_first;
    logic        select_last;
    logic        select_abort;
    logic [63:0] flit_data;
    logic [1:0]  flit_class;
    logic        flit_first;
    logic        flit_last;
    logic        flit_abort;

    assign grant = arbiter_grant[8*o +: 8];

    always_comb begin
      select_data = '0;
      select_class = '0;
      select_first = 1'b0;
      select_last = 1'b0;
      select_abort = 1'b0;
      for (int i = 0; i < 8; i++) begin
        select_data = select_data | (request_data[64*i +: 64] & {64{grant[i]}});
        select_class = select_class | (request_class[2*i +: 2] & {2{grant[i]}});
        select_first = select_first | (request_first[i] & grant[i]);
        select_last = select_last | (request_last[i] & grant[i]);
        select_abort = select_abort | (request_abort[i] & grant[i]);
      end
    end

    // The flit registers load only on a grant and hold otherwise, since the queue reads
    // them only while queue_write_valid is set.
    clock_gate u_flit_gate (
      .clock       (core_clock),
      .enable      (|grant),
      .scan_enable (scan_en),
      .gated_clock (flit_clock)
    );

    always_ff @(posedge flit_clock) begin
      flit_data <= select_data;
      flit_class <= select_class;
      flit_first <= select_first;
      flit_last <= select_last;
      flit_abort <= select_abort;
    end

    assign queue_write_data[64*o +: 64] = flit_data;
    assign queue_write_class[2*o +: 2] = flit_class;
    assign queue_write_first[o] = flit_first;
    assign queue_write_last[o] = flit_last;
    assign queue_write_abort[o] = flit_abort;

    always_ff @(posedge core_clock) begin
      if (core_rst) begin
        queue_write_valid[o] <= 1'b0;
      end else begin
        queue_write_valid[o] <= |grant;
      end
    end
  end

  assign event_tx_flit = queue_write_valid & ~queue_write_abort;

endmodule
