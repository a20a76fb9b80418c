// Input stage: moves flits from the receive FIFO into a 32-entry buffer and presents the oldest
// one to the arbiters. A header enters the buffer only if it finds HEADER_ROOM free entries, a
// route slot and a lookup slot, otherwise its whole bundle is dropped at the FIFO output.
// Its lookup goes out as it enters, and the routes come back in order into the route queue.
// Flits leave the buffer through a prefetch register for the head register, where a header gets
// its route, a cut-short bundle turns into an abort and a barrier waits for barrier_control.
module input_stage
  import kogel_xbr_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  input  logic                   fifo_valid,
  input  logic [FIFO_WIDTH-1:0]  fifo_data,
  input  logic                   fifo_write_side_reset,
  output logic                   fifo_read,

  output logic                   lookup_request,
  output logic [GROUP_WIDTH-1:0] lookup_group,
  input  logic                   lookup_ack,
  input  logic                   lookup_result_valid,
  input  logic                   lookup_result_drop,
  input  logic [2:0]             lookup_result_output,
  input  logic [GROUP_WIDTH-1:0] lookup_result_next_hop,
  input  logic [SLOT_WIDTH-1:0]  lookup_result_adjust,

  output logic                   request_valid,
  output logic [2:0]             request_output,
  output logic [1:0]             request_class,
  output logic                   request_first,
  output logic                   request_last,
  output logic                   request_abort,
  output logic [FLIT_WIDTH-1:0]  request_data,
  input  logic                   grant,

  output logic                   head_barrier,
  input  logic                   barrier_consume,
  input  logic                   barrier_hold,

  output logic                   event_rx_flit,
  output logic                   event_overrun_drop,
  output logic                   event_abort_drop
);

  localparam int ROUTE_WIDTH = 1 + 3 + GROUP_WIDTH + SLOT_WIDTH;
  localparam logic [5:0] HEADER_LIMIT = 6'(INPUT_BUFFER_DEPTH - HEADER_ROOM);
  localparam logic [5:0] BUFFER_FULL = 6'(INPUT_BUFFER_DEPTH);
  localparam logic [3:0] ROUTE_FULL = 4'(ROUTE_QUEUE_DEPTH);

  // FIFO output
  logic [TAG_WIDTH-1:0] fifo_tag;
  logic                 header_room;
  logic                 entry_room;
  logic                 fifo_accept;
  logic                 fifo_discard;
  logic                 header_accept;
  logic                 header_reject;
  logic                 overrun_dropping;
  logic                 port_reset_seen;
  logic                 marker_pending;
  logic                 marker_write;
  logic                 buffer_write;
  logic [TAG_WIDTH-1:0] buffer_write_tag;
  logic                 lookup_pop;
  logic                 lookup_waiting;
  logic [GROUP_WIDTH-1:0] lookup_waiting_group;

  // Buffer
  logic [5:0]            buffer_count;
  logic [4:0]            buffer_write_address;
  logic [4:0]            buffer_read_address;
  logic [FIFO_WIDTH-1:0] buffer_read_data;
  logic                  entry_valid;
  logic [TAG_WIDTH-1:0]  entry_tag;
  logic [FLIT_WIDTH-1:0] entry_data;

  // Route queue
  logic [ROUTE_QUEUE_DEPTH-1:0][ROUTE_WIDTH-1:0] route_entry;
  logic [2:0]             route_write_pointer;
  logic [2:0]             route_read_pointer;
  logic [3:0]             route_count;
  logic [3:0]             route_reserved;
  logic                   route_from_queue;
  logic                   route_available;
  logic [ROUTE_WIDTH-1:0] route_result;
  logic [ROUTE_WIDTH-1:0] route_selected;
  logic                   route_drop;
  logic [2:0]             route_output;
  logic [GROUP_WIDTH-1:0] route_next_hop;
  logic [SLOT_WIDTH-1:0]  route_adjust;
  logic                   route_push;

  // Decode
  logic                  bundle_open;
  logic [1:0]            payload_count;
  logic [2:0]            bundle_output;
  logic [1:0]            bundle_class;
  logic [SLOT_WIDTH:0]   slot_sum;
  logic [SLOT_WIDTH-1:0] new_slot;
  logic                  decode_ready;
  logic                  decode_consume;
  logic                  decode_route;
  logic                  decode_step;
  logic                  item_valid;
  logic                  item_barrier;
  logic [2:0]            item_output;
  logic [1:0]            item_class;
  logic                  item_first;
  logic                  item_last;
  logic                  item_abort;
  logic [FLIT_WIDTH-1:0] item_data;

  // Prefetch and head
  logic                  prefetch_valid;
  logic                  prefetch_clock;
  logic                  prefetch_barrier;
  logic [2:0]            prefetch_output;
  logic [1:0]            prefetch_class;
  logic                  prefetch_first;
  logic                  prefetch_last;
  logic                  prefetch_abort;
  logic [FLIT_WIDTH-1:0] prefetch_data;
  logic                  head_valid;
  logic                  head_clock;
  logic                  head_free;
  logic                  head_discard;
  logic                  next_barrier;
  logic                  head_valid_loaded;
  logic                  head_valid_held;
  logic                  prefetch_valid_held;

  // Marker for a port reset
  // A port reset drops what was still in the FIFO, so we put an abort marker behind everything
  // that was read before it. A bundle still open when the marker is decoded is cut short.
  always_ff @(posedge clock) begin
    if (reset) begin
      port_reset_seen <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      port_reset_seen <= fifo_write_side_reset;
      if (fifo_write_side_reset && !port_reset_seen) begin
        marker_pending <= 1'b1;
      end else if (entry_room) begin
        marker_pending <= 1'b0;
      end
    end
  end

  assign marker_write = marker_pending && entry_room;

  // FIFO read and room rules
  assign fifo_tag = fifo_data[FIFO_WIDTH-1:FLIT_WIDTH];
  assign header_room = buffer_count <= HEADER_LIMIT && route_reserved != ROUTE_FULL && !lookup_waiting;
  assign entry_room = buffer_count != BUFFER_FULL;

  always_comb begin
    fifo_accept = 1'b0;
    fifo_discard = 1'b0;
    if (fifo_valid && !marker_pending) begin
      case (fifo_tag)
        TAG_HEADER: begin
          fifo_accept = header_room;
          fifo_discard = !header_room;
        end
        TAG_BARRIER: begin
          fifo_accept = entry_room;
        end
        default: begin
          fifo_discard = overrun_dropping;
          fifo_accept = !overrun_dropping && entry_room;
        end
      endcase
    end
  end

  assign fifo_read = fifo_accept || fifo_discard;
  assign header_accept = fifo_accept && fifo_tag == TAG_HEADER;
  assign header_reject = fifo_discard && fifo_tag == TAG_HEADER;

  always_ff @(posedge clock) begin
    if (reset) begin
      overrun_dropping <= 1'b0;
    end else if (fifo_read && fifo_tag != TAG_PAYLOAD) begin
      overrun_dropping <= header_reject;
    end
  end

  // Lookup requests
  // The route lookup takes a request within three cycles, so with whole bundles the previous
  // request is gone when the next header arrives. The second slot only serves a header that
  // closely follows a cut-short bundle.
  assign lookup_pop = lookup_request && lookup_ack;

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_request <= 1'b0;
      lookup_waiting <= 1'b0;
    end else if (header_accept && !lookup_pop) begin
      lookup_request <= 1'b1;
      lookup_waiting <= lookup_request;
    end else if (lookup_pop && !header_accept) begin
      lookup_request <= lookup_waiting;
      lookup_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (header_accept && (!lookup_request || lookup_pop)) begin
      lookup_group <= fifo_data[GROUP_MSB:GROUP_LSB];
    end else if (lookup_pop) begin
      lookup_group <= lookup_waiting_group;
    end
  end

  always_ff @(posedge clock) begin
    if (header_accept && lookup_request && !lookup_pop) begin
      lookup_waiting_group <= fifo_data[GROUP_MSB:GROUP_LSB];
    end
  end

  // Buffer
  input_buffer u_input_buffer (
    .clock         (clock),
    .scan_enable   (scan_enable),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    ({buffer_write_tag, fifo_data[FLIT_WIDTH-1:0]}),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  assign buffer_write = fifo_accept || marker_write;
  assign buffer_write_tag = marker_write ? TAG_ABORT : fifo_tag;
  assign entry_valid = buffer_count != 6'd0;
  assign entry_tag = buffer_read_data[FIFO_WIDTH-1:FLIT_WIDTH];
  assign entry_data = buffer_read_data[FLIT_WIDTH-1:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_write_address <= 5'd0;
      buffer_read_address <= 5'd0;
      buffer_count <= 6'd0;
    end else begin
      if (buffer_write) begin
        buffer_write_address <= buffer_write_address + 5'd1;
      end
      if (decode_step && decode_consume) begin
        buffer_read_address <= buffer_read_address + 5'd1;
      end
      buffer_count <= buffer_count + 6'(buffer_write) - 6'(decode_step && decode_consume);
    end
  end

  // Route queue
  // A slot is reserved when the header enters the buffer and freed when the header is decoded.
  // Routes come back in request order, so the queue can never overflow.
  assign route_from_queue = route_count != 4'd0;
  assign route_available = route_from_queue || lookup_result_valid;
  assign route_result = {lookup_result_drop, lookup_result_output, lookup_result_next_hop, lookup_result_adjust};
  assign route_selected = route_from_queue ? route_entry[route_read_pointer] : route_result;
  assign {route_drop, route_output, route_next_hop, route_adjust} = route_selected;
  assign route_push = lookup_result_valid && !(decode_step && decode_route && !route_from_queue);

  for (genvar index = 0; index < ROUTE_QUEUE_DEPTH; index++) begin : g_route_entry
    logic                   route_clock;
    logic [ROUTE_WIDTH-1:0] route_data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (route_push && route_write_pointer == 3'(index)),
      .scan_enable (scan_enable),
      .gated_clock (route_clock)
    );

    always_ff @(posedge route_clock) begin
      route_data <= route_result;
    end

    assign route_entry[index] = route_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      route_write_pointer <= 3'd0;
      route_read_pointer <= 3'd0;
      route_count <= 4'd0;
      route_reserved <= 4'd0;
    end else begin
      if (route_push) begin
        route_write_pointer <= route_write_pointer + 3'd1;
      end
      if (decode_step && decode_route && route_from_queue) begin
        route_read_pointer <= route_read_pointer + 3'd1;
      end
      route_count <= route_count + 4'(route_push) - 4'(decode_step && decode_route && route_from_queue);
      route_reserved <= route_reserved + 4'(header_accept) - 4'(decode_step && decode_route);
    end
  end

  // Header rewrite
  assign slot_sum = {1'b0, entry_data[SLOT_MSB:SLOT_LSB]} + {1'b0, route_adjust};
  assign new_slot = slot_sum[SLOT_WIDTH] ? '1 : slot_sum[SLOT_WIDTH-1:0];

  // Decode of the oldest buffer entry
  always_comb begin
    decode_ready = 1'b0;
    decode_consume = 1'b0;
    decode_route = 1'b0;
    item_valid = 1'b0;
    item_barrier = 1'b0;
    item_output = bundle_output;
    item_class = bundle_class;
    item_first = 1'b0;
    item_last = 1'b0;
    item_abort = 1'b0;
    item_data = entry_data;
    if (bundle_open) begin
      if (entry_valid && entry_tag == TAG_PAYLOAD) begin
        decode_ready = 1'b1;
        decode_consume = 1'b1;
        item_valid = 1'b1;
        item_last = payload_count == 2'd2;
      end else if (entry_valid) begin
        decode_ready = 1'b1;
        decode_consume = entry_tag == TAG_ABORT;
        item_valid = 1'b1;
        item_last = 1'b1;
        item_abort = 1'b1;
      end
    end else if (entry_valid) begin
      case (entry_tag)
        TAG_HEADER: begin
          if (route_available) begin
            decode_ready = 1'b1;
            decode_consume = 1'b1;
            decode_route = 1'b1;
            item_valid = !route_drop;
            item_output = route_output;
            item_class = new_slot[SLOT_WIDTH-1:SLOT_WIDTH-2];
            item_first = 1'b1;
            item_data = {entry_data[TYPE_MSB:TYPE_LSB], route_next_hop, new_slot, entry_data[LENGTH_MSB:0]};
          end
        end
        TAG_BARRIER: begin
          decode_ready = 1'b1;
          decode_consume = 1'b1;
          item_valid = 1'b1;
          item_barrier = 1'b1;
        end
        default: begin
          decode_ready = 1'b1;
          decode_consume = 1'b1;
        end
      endcase
    end
  end

  // The buffer is decoded only into an empty prefetch register, so nothing here waits on grant
  assign decode_step = decode_ready && !prefetch_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      bundle_open <= 1'b0;
      payload_count <= 2'd0;
    end else if (decode_step) begin
      if (bundle_open) begin
        bundle_open <= !item_abort && !item_last;
        payload_count <= payload_count + 2'd1;
      end else begin
        bundle_open <= item_valid && item_first;
        payload_count <= 2'd0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bundle_output <= 3'd0;
      bundle_class <= 2'd0;
    end else if (decode_step && !bundle_open) begin
      bundle_output <= item_output;
      bundle_class <= item_class;
    end
  end

  // Prefetch register
  clock_gate u_prefetch_clock_gate (
    .clock       (clock),
    .enable      (!prefetch_valid),
    .scan_enable (scan_enable),
    .gated_clock (prefetch_clock)
  );

  always_ff @(posedge prefetch_clock) begin
    prefetch_barrier <= item_barrier;
    prefetch_output <= item_output;
    prefetch_class <= item_class;
    prefetch_first <= item_first;
    prefetch_last <= item_last;
    prefetch_abort <= item_abort;
    prefetch_data <= item_data;
  end

  // Head register
  // The grant only opens the clock gate and picks the valid bits. Everything loaded is ready
  // before it, so the 32:1 buffer read stays out of the arbitration loop. An abort found while
  // the bundle's header still waits at the head removes the header, unless it is granted in
  // that very cycle.
  assign head_free = !head_valid || grant || (head_barrier && barrier_consume);
  assign head_discard = decode_step && item_abort && head_valid && request_first;

  assign head_valid_loaded = prefetch_valid || (decode_step && item_valid);
  assign head_valid_held = head_valid && !head_discard;
  assign prefetch_valid_held = prefetch_valid || (decode_step && item_valid && !head_discard);
  assign next_barrier = prefetch_valid ? prefetch_barrier : item_barrier;

  clock_gate u_head_clock_gate (
    .clock       (clock),
    .enable      (head_free),
    .scan_enable (scan_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (prefetch_valid) begin
      request_output <= prefetch_output;
      request_class <= prefetch_class;
      request_first <= prefetch_first;
      request_last <= prefetch_last;
      request_abort <= prefetch_abort;
      request_data <= prefetch_data;
    end else begin
      request_output <= item_output;
      request_class <= item_class;
      request_first <= item_first;
      request_last <= item_last;
      request_abort <= item_abort;
      request_data <= item_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_barrier <= 1'b0;
      request_valid <= 1'b0;
      prefetch_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_valid_loaded;
      head_barrier <= head_valid_loaded && next_barrier;
      request_valid <= head_valid_loaded && !next_barrier && !barrier_hold;
      prefetch_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_held;
      request_valid <= head_valid_held && !head_barrier && !barrier_hold;
      prefetch_valid <= prefetch_valid_held;
    end
  end

  // Status events
  always_ff @(posedge clock) begin
    if (reset) begin
      event_rx_flit <= 1'b0;
      event_overrun_drop <= 1'b0;
      event_abort_drop <= 1'b0;
    end else begin
      event_rx_flit <= fifo_read && fifo_tag != TAG_ABORT;
      event_overrun_drop <= header_reject;
      event_abort_drop <= decode_step && item_abort;
    end
  end

endmodule
