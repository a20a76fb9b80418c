// Barrier release for the whole switch. When every input in the mask holds a barrier at its
// head and every output has sent the previous barrier, we consume those barriers, hold the
// masked inputs and then tell every queue to record its published bundle pointers as the
// epoch boundary. An empty mask releases nothing, and a barrier at the head of an input
// outside the mask is consumed at once.
module barrier_control (
  input  logic        core_clock,
  input  logic        core_rst,
  input  logic [7:0]  head_barrier,
  input  logic [7:0]  barrier_mask,
  input  logic [7:0]  output_barrier_sent,
  output logic [7:0]  barrier_consume,
  output logic [7:0]  barrier_hold,
  output logic        record_boundary,
  output logic [15:0] barrier_epoch_count
);

  logic [7:0] waiting;
  logic       release_start;
  logic       consume_stage;

  // A barrier consumed last cycle still shows at the head for this one.
  assign waiting = head_barrier & ~barrier_consume;

  assign release_start = ~consume_stage & ~record_boundary & (|barrier_mask) & (&(waiting | ~barrier_mask)) & (&output_barrier_sent);

  // The last flit ahead of a barrier was granted no later than the cycle in which we see the
  // barrier, and a grant reaches the queue's write pointer two cycles later (crossbar register,
  // then publish). So record_boundary comes two cycles after release_start, and the masked
  // inputs are held from the consume until then so that none of their next-epoch flits is
  // granted before the record.
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      consume_stage <= 1'b0;
      record_boundary <= 1'b0;
      barrier_hold <= '0;
    end else begin
      consume_stage <= release_start;
      record_boundary <= consume_stage;
      if (release_start) begin
        barrier_hold <= barrier_mask;
      end else if (record_boundary) begin
        barrier_hold <= '0;
      end
    end
  end

  // consume pulses
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      barrier_consume <= '0;
    end else if (release_start) begin
      barrier_consume <= barrier_mask | (waiting & ~barrier_mask);
    end else begin
      barrier_consume <= waiting & ~barrier_mask;
    end
  end

  // released epochs
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      barrier_epoch_count <= '0;
    end else if (record_boundary) begin
      barrier_epoch_count <= barrier_epoch_count + 16'd1;
    end
  end

endmodule
