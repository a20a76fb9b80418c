// Port side of one output's deadline queue and its transmit register. In a cycle with no
// bundle in progress we pick the earliest class whose synchronized write pointer shows a
// whole bundle and, while an epoch boundary is pending, only a class that has not reached
// it, then read the four flits in consecutive cycles so that the next bundle can follow
// without a gap. Once every class has reached the boundary we send one barrier flit and
// acknowledge it, and a bundle that has started always finishes. On a reset of either side we
// follow the core side: while we are in reset or see the core in reset, we copy its write
// pointers and acknowledge any request, and our copy flag (core_reset_seen) holds it still.
module tx_port (
  input  logic        port_clock,
  input  logic        port_rst,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [11:0] write_pointer,
  output logic [11:0] read_pointer,
  input  logic        boundary_request,
  input  logic [11:0] boundary_pointer,
  output logic        boundary_ack,
  input  logic        port_reset_seen,
  output logic        core_reset_seen,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic [63:0] tx_data,
  output logic        tx_valid
);

  import kogel_xbr_pkg::BARRIER_FLIT;

  logic [11:0] write_pointer_sync;
  logic        core_reset_sync;
  logic [1:0]  core_reset_held;
  logic        core_reset_view;
  logic        follow;
  logic        copy_delayed;
  logic        copy_flag;
  logic        copying;
  logic        port_reset_echo;
  logic        request_sync;
  logic        ready;
  logic [11:0] read_gray;
  logic [11:0] read_binary;
  logic [11:0] boundary_q;
  logic [3:0]  before_boundary;
  logic [3:0]  eligible;
  logic        request_taken;
  logic        ack_q;
  logic        pending;
  logic        reading;
  logic [1:0]  reading_class;
  logic [1:0]  reading_slot;
  logic [1:0]  reading_flit;
  logic        reading_last;
  logic [1:0]  chosen_class;
  logic [1:0]  start_slot;
  logic        start;
  logic        send_barrier;
  logic        data_valid;
  logic        barrier_valid;
  logic        tx_clock;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // core domain state
  sync_2ff #(.WIDTH(12)) u_write_pointer_sync (
    .clock    (port_clock),
    .reset    (1'b0),
    .data_in  (write_pointer),
    .data_out (write_pointer_sync)
  );

  sync_2ff u_core_reset_sync (
    .clock    (port_clock),
    .reset    (1'b0),
    .data_in  (core_rst),
    .data_out (core_reset_sync)
  );

  sync_2ff u_port_echo_sync (
    .clock    (port_clock),
    .reset    (1'b0),
    .data_in  (port_reset_seen),
    .data_out (port_reset_echo)
  );

  sync_2ff u_request_sync (
    .clock    (port_clock),
    .reset    (1'b0),
    .data_in  (boundary_request),
    .data_out (request_sync)
  );

  // We keep seeing the core in reset for two cycles after the synchronizer shows its release.
  // One late synchronizer stage can hold back the zeroed write pointer by a cycle, and the last
  // copy must still see it.
  always_ff @(posedge port_clock) begin
    core_reset_held <= {core_reset_held[0], core_reset_sync};
  end

  assign core_reset_view = core_reset_sync | (|core_reset_held);
  assign follow = port_rst | core_reset_view;

  // The copy flag rises a cycle before the first copy and stays up two cycles past the last.
  always_ff @(posedge port_clock) begin
    copy_delayed <= follow;
    copy_flag <= follow | copy_delayed;
  end

  assign copying = follow & copy_delayed & ~reading;
  assign core_reset_seen = copy_flag;

  assign ready = ~port_rst & ~core_reset_view & ~port_reset_echo;
  assign pending = request_taken ^ ack_q;

  // class choice
  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [2:0] distance;

    assign read_binary[3*c +: 3] = gray_to_binary(read_gray[3*c +: 3]);
    assign distance = boundary_q[3*c +: 3] - read_binary[3*c +: 3];

    // One to four bundles short of the boundary. A distance of five to seven means that a
    // bundle published after the boundary had already started when the request arrived.
    assign before_boundary[c] = (distance != 3'd0) & (~distance[2] | (distance[1:0] == 2'd0));
    assign eligible[c] = (read_gray[3*c +: 3] != write_pointer_sync[3*c +: 3]) & (~pending | before_boundary[c]);
  end

  assign read_pointer = read_gray;

  // earliest class first
  assign chosen_class = eligible[0] ? 2'd0 : (eligible[1] ? 2'd1 : (eligible[2] ? 2'd2 : 2'd3));

  assign start = ready & ~reading & (|eligible);
  assign send_barrier = ready & ~reading & pending & ~(|before_boundary);
  assign reading_last = reading & (reading_flit == 2'd3);

  // SRAM read, flit 0 straight from the choice
  assign read_enable = reading | start;
  assign start_slot = read_binary[3*chosen_class +: 2];
  assign read_address = reading ? {reading_class, reading_slot, reading_flit} : {chosen_class, start_slot, 2'd0};

  always_ff @(posedge port_clock) begin
    if (port_rst) begin
      reading <= 1'b0;
      reading_class <= '0;
      reading_slot <= '0;
      reading_flit <= '0;
    end else if (start) begin
      reading <= 1'b1;
      reading_class <= chosen_class;
      reading_slot <= start_slot;
      reading_flit <= 2'd1;
    end else if (reading_last) begin
      reading <= 1'b0;
    end else if (reading) begin
      reading_flit <= reading_flit + 2'd1;
    end
  end

  // Read pointers. A copy empties the queue, and a bundle in progress is finished first unless
  // our own reset has cut it.
  always_ff @(posedge port_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (copying) begin
        read_gray[3*c +: 3] <= write_pointer_sync[3*c +: 3];
      end else if (!port_rst && reading_last && reading_class == 2'(c)) begin
        read_gray[3*c +: 3] <= binary_to_gray(read_binary[3*c +: 3] + 3'd1);
      end
    end
  end

  // Epoch boundary handshake. While we follow, a request is acknowledged without a barrier,
  // which drops a pending boundary.
  always_ff @(posedge port_clock) begin
    if (follow) begin
      request_taken <= request_sync;
      ack_q <= request_sync;
    end else if (!port_reset_echo) begin
      request_taken <= request_sync;
      if (send_barrier) begin
        ack_q <= request_taken;
      end
    end
  end

  // The boundary is held by the core side from its request to our acknowledge, so we load it
  // once, in the cycle in which the synchronized request first differs from the taken one.
  always_ff @(posedge port_clock) begin
    if (ready && request_sync != request_taken) begin
      boundary_q <= boundary_pointer;
    end
  end

  assign boundary_ack = ack_q;

  // transmit register
  always_ff @(posedge port_clock) begin
    if (port_rst) begin
      data_valid <= 1'b0;
      barrier_valid <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
      barrier_valid <= send_barrier;
      tx_valid <= data_valid | barrier_valid;
    end
  end

  // The data register loads only with a flit to send, and in reset so that the pins are known.
  clock_gate u_tx_gate (
    .clock       (port_clock),
    .enable      (data_valid | barrier_valid | port_rst),
    .scan_enable (scan_en),
    .gated_clock (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    if (port_rst) begin
      tx_data <= '0;
    end else if (barrier_valid) begin
      tx_data <= BARRIER_FLIT;
    end else begin
      tx_data <= read_data;
    end
  end

endmodule
