// Trace bus pass-through, two core-clock register stages
module trace_pipe (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic [255:0] trace_in_data,
  input  logic         trace_in_valid,
  output logic [255:0] trace_out_data,
  output logic         trace_out_valid
);

  logic         stage1_clock;
  logic         stage2_clock;
  logic [255:0] stage1_data;
  logic [255:0] stage2_data;
  logic         stage1_valid;
  logic         stage2_valid;

  // Valid stages
  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= trace_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Data stages, clocked only when they take a valid word
  clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (trace_in_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= trace_in_data;
  end

  clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_data <= stage1_data;
  end

  assign trace_out_data = stage2_data;
  assign trace_out_valid = stage2_valid;

endmodule
