// Receive port: samples the PHY, frames bundles and writes tagged flits into the receive FIFO.
// After an idle cycle a barrier keeps the header position, and any other flit starts a bundle
// whose next three flits are payload. A bundle cut short after its header went into the FIFO is
// closed with an abort marker, on the idle cycle or, if the FIFO was full, at the first cycle
// with room. While the FIFO write side is inactive (a reset of either side, or the exit
// handshake after a port reset) and until the next idle cycle, every flit is discarded.
module rx_port
  import kogel_xbr_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic [FLIT_WIDTH-1:0] rx_data,
  input  logic                  rx_valid,
  input  logic                  fifo_active,
  input  logic                  fifo_ready,
  output logic                  fifo_write,
  output logic [FIFO_WIDTH-1:0] fifo_write_data
);

  logic                  sample_clock;
  logic [FLIT_WIDTH-1:0] sample_data;
  logic                  sample_valid;

  logic       resync;
  logic [1:0] position;
  logic       bundle_open;
  logic       marker_owed;

  logic is_barrier_type;
  logic at_header;
  logic flit_header;
  logic flit_barrier;
  logic flit_payload;
  logic flit_last;
  logic marker_due;
  logic write_marker;
  logic write_header;
  logic write_barrier;
  logic write_payload;
  logic [TAG_WIDTH-1:0] write_tag;

  // Input register
  clock_gate u_sample_clock_gate (
    .clock       (clock),
    .enable      (rx_valid),
    .scan_enable (scan_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_data <= rx_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
    end
  end

  // Flit position
  assign is_barrier_type = sample_data[TYPE_MSB:TYPE_LSB] == TYPE_BARRIER;
  assign at_header = position == 2'd0;
  assign flit_header = sample_valid && at_header && !is_barrier_type;
  assign flit_barrier = sample_valid && at_header && is_barrier_type;
  assign flit_payload = sample_valid && !at_header;
  assign flit_last = sample_valid && position == 2'd3;

  // Write choice
  // An owed marker goes first, so the flit arriving in that cycle is lost as if the FIFO were
  // full. This only happens after an overrun, when flits are being lost anyway.
  assign marker_due = !resync && (marker_owed || (!sample_valid && bundle_open));
  assign write_marker = marker_due && fifo_ready;
  assign write_header = !resync && !marker_due && flit_header && fifo_ready;
  assign write_barrier = !resync && !marker_due && flit_barrier && fifo_ready;
  assign write_payload = !resync && !marker_due && flit_payload && bundle_open && fifo_ready;

  always_comb begin
    write_tag = TAG_PAYLOAD;
    if (write_marker) begin
      write_tag = TAG_ABORT;
    end else if (write_header) begin
      write_tag = TAG_HEADER;
    end else if (write_barrier) begin
      write_tag = TAG_BARRIER;
    end
  end

  assign fifo_write = write_marker || write_header || write_barrier || write_payload;
  assign fifo_write_data = {write_tag, sample_data};

  // Framing state
  always_ff @(posedge clock) begin
    if (reset || !fifo_active) begin
      resync <= 1'b1;
      position <= 2'd0;
      bundle_open <= 1'b0;
      marker_owed <= 1'b0;
    end else begin
      if (!sample_valid) begin
        resync <= 1'b0;
      end

      if (!sample_valid || flit_barrier || flit_last) begin
        position <= 2'd0;
      end else begin
        position <= position + 2'd1;
      end

      if (resync) begin
        bundle_open <= 1'b0;
        marker_owed <= 1'b0;
      end else if (marker_due) begin
        bundle_open <= 1'b0;
        marker_owed <= !fifo_ready;
      end else if (flit_header) begin
        bundle_open <= fifo_ready;
      end else if (flit_payload && bundle_open) begin
        bundle_open <= fifo_ready && !flit_last;
        marker_owed <= !fifo_ready;
      end
    end
  end

endmodule
