// Core side of the register bridge. It takes a fabric request once the synchronized request is
// up, copies its address and data, runs one access in status_registers and raises the acknowledge
// with the read data held beside it. The acknowledge falls when the request does. An access that
// is still running when the core sees a fabric reset completes without an acknowledge, because a
// table access can't be withdrawn and its answer would otherwise go to the next request.
module ahb_bridge (
  input  logic        clock,
  input  logic        reset,
  input  logic        fabric_reset,

  // Fabric side, held stable while the request is up
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,

  // Register access in the core domain
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        request_seen;
  logic        fabric_reset_seen;
  logic        start;
  logic        busy_q;
  logic        discard_q;
  logic        acknowledge_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;

  // Crossing synchronizers
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (bridge_request),
    .data_out (request_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (fabric_reset),
    .data_out (fabric_reset_seen)
  );

  assign start = request_seen & ~busy_q & ~acknowledge_q;

  // Handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      busy_q <= 1'b0;
      discard_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end else if (access_done) begin
        busy_q <= 1'b0;
      end

      if (access_done) begin
        discard_q <= 1'b0;
      end else if (busy_q && fabric_reset_seen) begin
        discard_q <= 1'b1;
      end

      if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end else if (access_done && !discard_q) begin
        acknowledge_q <= 1'b1;
      end
    end
  end

  // Access copy, taken while the fabric holds it stable
  always_ff @(posedge clock) begin
    if (start) begin
      write_q <= bridge_write;
      address_q <= bridge_address;
      write_data_q <= bridge_write_data;
    end
  end

  // Answer, held until the next access completes
  always_ff @(posedge clock) begin
    if (access_done && !discard_q) begin
      read_data_q <= access_read_data;
    end
  end

  assign access_valid = busy_q;
  assign access_write = write_q;
  assign access_address = address_q;
  assign access_write_data = write_data_q;

  assign bridge_acknowledge = acknowledge_q;
  assign bridge_read_data = read_data_q;

endmodule
