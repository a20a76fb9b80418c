// The arbiter of one output picks the input that may send it a flit in this core cycle.
// While the output is free it grants a bundle header whose deadline class has a free slot
// in the output's queue (class_credit), the earliest class first and round robin among the
// inputs of that class. The winner then owns the output, and we grant it in every cycle in
// which it presents a request until its last flit (an abort also carries last) has gone.
module output_arbiter #(
  parameter int OUTPUT_INDEX = 0
) (
  input  logic        core_clock,
  input  logic        core_rst,
  input  logic [7:0]  request_valid,
  input  logic [23:0] request_output,
  input  logic [15:0] request_class,
  input  logic [7:0]  request_first,
  input  logic [7:0]  request_last,
  input  logic [3:0]  class_credit,
  output logic [7:0]  arbiter_grant
);

  localparam logic [2:0] OUTPUT_ID = 3'(OUTPUT_INDEX);

  logic [7:0]      request_here;
  logic [3:0][7:0] class_request;
  logic [3:0][7:0] class_pick;
  logic [3:0][7:0] priority_mask;
  logic [3:0]      class_active;
  logic [3:0]      class_select;
  logic [7:0]      header_grant;
  logic            locked;
  logic [7:0]      lock_owner;

  // Bits above the lowest set bit, so a winner's mask gives priority to the inputs after it.
  function automatic logic [7:0] bits_above_lowest(input logic [7:0] bits);
    logic [7:0] seen;
    seen[0] = bits[0];
    for (int k = 1; k < 8; k++) begin
      seen[k] = seen[k-1] | bits[k];
    end
    return {seen[6:0], 1'b0};
  endfunction

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      below[k] = below[k-1] | bits[k-1];
    end
    return bits & ~below;
  endfunction

  // requests for this output
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      request_here[i] = request_valid[i] & (request_output[3*i +: 3] == OUTPUT_ID);
    end
  end

  // round robin within each class
  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [7:0] masked_request;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        class_request[c][i] = request_here[i] & request_first[i] & (request_class[2*i +: 2] == 2'(c));
      end
    end

    assign masked_request = class_request[c] & priority_mask[c];
    assign class_pick[c] = (|masked_request) ? lowest_one(masked_request) : lowest_one(class_request[c]);
    assign class_active[c] = (|class_request[c]) & class_credit[c];
  end

  // earliest class with a credit
  assign class_select[0] = class_active[0];
  assign class_select[1] = class_active[1] & ~class_active[0];
  assign class_select[2] = class_active[2] & ~(|class_active[1:0]);
  assign class_select[3] = class_active[3] & ~(|class_active[2:0]);

  always_comb begin
    header_grant = '0;
    for (int c = 0; c < 4; c++) begin
      header_grant = header_grant | (class_pick[c] & {8{class_select[c]}});
    end
  end

  assign arbiter_grant = locked ? (lock_owner & request_here) : header_grant;

  // lock for the bundle
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      locked <= 1'b0;
      lock_owner <= '0;
    end else if (!locked) begin
      locked <= |header_grant;
      lock_owner <= header_grant;
    end else if (|(arbiter_grant & request_last)) begin
      locked <= 1'b0;
    end
  end

  // move the class pointer past the winner
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      priority_mask <= '0;
    end else if (!locked) begin
      for (int c = 0; c < 4; c++) begin
        if (class_select[c]) begin
          priority_mask[c] <= bits_above_lowest(header_grant);
        end
      end
    end
  end

endmodule
