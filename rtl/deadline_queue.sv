// Core side of one output's deadline queue. Bundles from the crossbar output register are
// written into the two-clock SRAM at {class, slot, flit}, and we publish a class's 3-bit Gray
// bundle pointer when the last flit is in, so the transmit port only ever sees whole bundles.
// A slot is taken when its header is granted and comes back when the port's read pointer
// passes it. That round trip takes 12 to 14 port cycles (five core cycles to publish, two or
// three port cycles to synchronize, four reads, two or three core cycles back and one for the
// credit register), and four slots of one class last 16 port cycles at full rate. On a reset
// of either side the transmit port follows us: we zero our pointers in our own reset, the
// port copies them, and its copy flag (on core_reset_seen) tells us when it has finished.
module deadline_queue (
  input  logic        core_clock,
  input  logic        core_rst,
  input  logic        port_clock,
  input  logic        port_rst,
  input  logic        queue_write_valid,
  input  logic [63:0] queue_write_data,
  input  logic [1:0]  queue_write_class,
  input  logic        queue_write_first,
  input  logic        queue_write_last,
  input  logic        queue_write_abort,
  output logic [3:0]  class_credit,
  input  logic        record_boundary,
  output logic        output_barrier_sent,
  output logic [11:0] write_pointer,
  input  logic [11:0] read_pointer,
  output logic        boundary_request,
  output logic [11:0] boundary_pointer,
  input  logic        boundary_ack,
  output logic        port_reset_seen,
  input  logic        core_reset_seen,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic [11:0] read_pointer_sync;
  logic        copy_seen;
  logic        copy_high_seen;
  logic        running;
  logic        core_rst_delayed;
  logic        ack_sync;
  logic        ready;
  logic [11:0] write_gray;
  logic [11:0] write_binary;
  logic [11:0] read_binary;
  logic [11:0] stored_bundles;
  logic [11:0] boundary_q;
  logic        request_q;
  logic        open;
  logic [1:0]  open_class;
  logic [1:0]  flit_count;
  logic        discard;
  logic [1:0]  write_class;
  logic [1:0]  write_slot;
  logic [1:0]  write_flit;
  logic        keep;
  logic        write_enable;
  logic        publish;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // port domain state
  sync_2ff #(.WIDTH(12)) u_read_pointer_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (read_pointer),
    .data_out (read_pointer_sync)
  );

  sync_2ff u_port_reset_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (port_rst),
    .data_out (port_reset_seen)
  );

  sync_2ff u_copy_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (core_reset_seen),
    .data_out (copy_seen)
  );

  sync_2ff u_ack_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (boundary_ack),
    .data_out (ack_sync)
  );

  // Exit wait after our own reset. We move nothing until the copy flag has been seen high and
  // then low again, because the port may copy our pointers until the flag falls.
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      running <= 1'b0;
      copy_high_seen <= copy_seen;
    end else if (!running) begin
      if (copy_seen) begin
        copy_high_seen <= 1'b1;
      end else if (copy_high_seen) begin
        running <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    core_rst_delayed <= core_rst;
  end

  // The read pointer may jump while the copy flag is up, so credits and writes stop then.
  assign ready = ~core_rst & running & ~port_reset_seen & ~copy_seen;

  for (genvar c = 0; c < 4; c++) begin : g_pointer
    assign write_binary[3*c +: 3] = gray_to_binary(write_gray[3*c +: 3]);
    assign read_binary[3*c +: 3] = gray_to_binary(read_pointer_sync[3*c +: 3]);
    assign stored_bundles[3*c +: 3] = write_binary[3*c +: 3] - read_binary[3*c +: 3];
  end

  assign write_pointer = write_gray;
  assign boundary_pointer = boundary_q;

  // write address
  assign write_class = queue_write_first ? queue_write_class : open_class;
  assign write_slot = write_binary[3*write_class +: 2];
  assign write_flit = queue_write_first ? 2'd0 : flit_count;

  // A bundle is kept only if the queue was ready from its header to its last flit.
  assign keep = ready & (queue_write_first | ~discard);
  assign write_enable = queue_write_valid & ~queue_write_abort & keep;
  assign publish = queue_write_valid & queue_write_last & ~queue_write_abort & keep;

  // open bundle
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      open <= 1'b0;
      open_class <= '0;
      flit_count <= '0;
      discard <= 1'b0;
    end else if (queue_write_valid & queue_write_first) begin
      open <= 1'b1;
      open_class <= queue_write_class;
      flit_count <= 2'd1;
      discard <= ~ready;
    end else begin
      if (queue_write_valid & queue_write_last) begin
        open <= 1'b0;
      end
      if (queue_write_valid) begin
        flit_count <= flit_count + 2'd1;
      end
      if (!ready) begin
        discard <= 1'b1;
      end
    end
  end

  // Write pointers go to zero from the second cycle of our reset on, so the port side sees
  // core_rst no later than the jump. A port reset leaves them alone.
  always_ff @(posedge core_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (core_rst) begin
        if (core_rst_delayed) begin
          write_gray[3*c +: 3] <= '0;
        end
      end else if (publish && write_class == 2'(c)) begin
        write_gray[3*c +: 3] <= binary_to_gray(write_binary[3*c +: 3] + 3'd1);
      end
    end
  end

  // The credit register lags the pointers by one cycle. That is safe because a header granted
  // two or three cycles after the previous one follows an abort, and a bundle granted four or
  // more cycles earlier already counts as open or published. No credit is given during the
  // exit wait, so the inputs hold their bundles instead of losing them here.
  always_ff @(posedge core_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (core_rst || !running) begin
        class_credit[c] <= 1'b0;
      end else begin
        class_credit[c] <= ~stored_bundles[3*c+2] & ~(stored_bundles[3*c+1] & stored_bundles[3*c] & open & (open_class == 2'(c)));
      end
    end
  end

  // epoch boundary, held from the request toggle to its acknowledge
  always_ff @(posedge core_clock) begin
    if (ready & record_boundary) begin
      boundary_q <= write_binary;
    end
  end

  // A pending request is closed by the port side, which acknowledges it while it follows us.
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      if (core_rst_delayed) begin
        request_q <= 1'b0;
      end
    end else if (ready & record_boundary) begin
      request_q <= ~request_q;
    end
  end

  assign boundary_request = request_q;

  // An output whose port domain is in reset counts as having sent its barrier. Until the exit
  // wait after a core reset is over it counts as not sent, because the port side would still
  // drop a boundary recorded then.
  assign output_barrier_sent = port_reset_seen | (ready & (request_q == ack_sync));

  sram_64x64_2clk u_sram (
    .write_clock   (core_clock),
    .write_enable  (write_enable),
    .write_address ({write_class, write_slot, write_flit}),
    .write_data    (queue_write_data),
    .read_clock    (port_clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
