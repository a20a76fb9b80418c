// Reset synchronizer with test bypass and two retiming stages
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic sync_stage1;
  logic sync_stage2;
  logic release_n;
  logic retime_stage1;
  logic retime_stage2;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // The pin drives the retiming stages directly in test mode, so the tester controls reset.
  assign release_n = test_mode ? reset_n : sync_stage2;

  // Retiming stages
  // Plain flops, so the synchronous reset of the domain also asserts only on a clock edge.
  always_ff @(posedge clock) begin
    retime_stage1 <= ~release_n;
    retime_stage2 <= retime_stage1;
  end

  assign reset = retime_stage2;

endmodule
