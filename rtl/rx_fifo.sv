// Receive FIFO from the port clock into the core clock, FIFO_DEPTH entries of tagged flits.
// Both pointers count 0 .. 2*FIFO_DEPTH-1 and cross as Gray(position + 8 - FIFO_DEPTH), the
// middle of the 4-bit reflected Gray sequence, so every step including the wrap changes one bit.
// The write pointer only steps, or goes to zero in a port reset, and the core side copies it
// whenever it is in reset or sees the port side in reset, which empties the FIFO. The port side
// stops writing while it sees that copy going on, and after its own reset it waits until the
// core side has copied its pointer and stopped again.
module rx_fifo
  import kogel_xbr_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input  logic                  scan_enable,

  input  logic                  write_clock,
  input  logic                  write_reset,
  input  logic                  write_enable,
  input  logic [FIFO_WIDTH-1:0] write_data,
  output logic                  write_active,
  output logic                  write_ready,

  input  logic                  read_clock,
  input  logic                  read_reset,
  input  logic                  read_enable,
  output logic                  read_valid,
  output logic [FIFO_WIDTH-1:0] read_data,
  output logic                  write_side_reset
);

  localparam logic [3:0] LAST = 4'(2 * FIFO_DEPTH - 1);
  localparam logic [3:0] OFFSET = 4'(8 - FIFO_DEPTH);
  localparam logic [4:0] DEPTH = 5'(FIFO_DEPTH);

  function automatic logic [3:0] code_of(input logic [3:0] position);
    logic [3:0] value;
    value = position + OFFSET;
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] position_of(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    value[2] = value[3] ^ code[2];
    value[1] = value[2] ^ code[1];
    value[0] = value[1] ^ code[0];
    return value - OFFSET;
  endfunction

  logic [3:0] write_position;
  logic [3:0] write_position_next;
  logic [3:0] write_code;
  logic       write_reset_delayed;
  logic       write_reset_flag;
  logic [3:0] read_code_seen;
  logic [3:0] read_position_seen;
  logic       copy_seen;
  logic       copy_high_seen;
  logic       write_running;
  logic       write_full;
  logic       write_accept;

  logic [3:0] read_position;
  logic [3:0] read_position_next;
  logic [3:0] read_code;
  logic [3:0] write_code_seen;
  logic       copy_condition;
  logic       copy_delayed;
  logic       copy_flag;
  logic       read_empty;
  logic       read_accept;

  logic [FIFO_DEPTH-1:0][FIFO_WIDTH-1:0] entry;

  // Write pointer
  // In reset the pointer goes to zero from the second cycle on, so the reset flag always
  // reaches the core side no later than the pointer jump.
  always_comb begin
    write_position_next = write_position;
    if (write_reset) begin
      if (write_reset_delayed) begin
        write_position_next = 4'd0;
      end
    end else if (write_accept) begin
      if (write_position == LAST) begin
        write_position_next = 4'd0;
      end else begin
        write_position_next = write_position + 4'd1;
      end
    end
  end

  always_ff @(posedge write_clock) begin
    write_position <= write_position_next;
    write_code <= code_of(write_position_next);
  end

  // Port reset state to the core side
  // The flag stays up two cycles past the last pointer change.
  always_ff @(posedge write_clock) begin
    write_reset_delayed <= write_reset;
    write_reset_flag <= write_reset || write_reset_delayed;
  end

  // Core side seen from the port side
  // No reset here: the copy flag must pass while the port side is itself in reset.
  sync_2ff #(
    .WIDTH (5)
  ) u_read_to_write_sync (
    .clock    (write_clock),
    .reset    (1'b0),
    .data_in  ({read_code, copy_flag}),
    .data_out ({read_code_seen, copy_seen})
  );

  assign read_position_seen = position_of(read_code_seen);

  // Exit handshake of the port side
  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_running <= 1'b0;
      copy_high_seen <= copy_seen;
    end else if (!write_running) begin
      if (copy_seen) begin
        copy_high_seen <= 1'b1;
      end else if (copy_high_seen) begin
        write_running <= 1'b1;
      end
    end
  end

  // Full when the writer is exactly one lap ahead of the read pointer it sees
  assign write_full = {1'b0, write_position} == {1'b0, read_position_seen} + DEPTH
                   || {1'b0, write_position} + DEPTH == {1'b0, read_position_seen};
  assign write_active = write_running && !write_reset && !copy_seen;
  assign write_ready = write_active && !write_full;
  assign write_accept = write_enable && write_ready;

  // Entries
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clock;
    logic [FIFO_WIDTH-1:0] entry_data;

    assign entry_write = write_accept
                      && (write_position == 4'(index) || write_position == 4'(index + FIFO_DEPTH));

    clock_gate u_clock_gate (
      .clock       (write_clock),
      .enable      (entry_write),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign entry[index] = entry_data;
  end

  // Port side seen from the core side
  sync_2ff #(
    .WIDTH (5)
  ) u_write_to_read_sync (
    .clock    (read_clock),
    .reset    (1'b0),
    .data_in  ({write_code, write_reset_flag}),
    .data_out ({write_code_seen, write_side_reset})
  );

  // Read pointer
  // The copy starts one cycle after the copy flag rises and the flag stays up two cycles past
  // the last copy, so the port side never uses a read pointer caught in a multi-bit jump.
  assign copy_condition = read_reset || write_side_reset;

  always_ff @(posedge read_clock) begin
    copy_delayed <= copy_condition;
    copy_flag <= copy_condition || copy_delayed;
  end

  always_comb begin
    read_position_next = read_position;
    if (copy_condition) begin
      if (copy_delayed) begin
        read_position_next = position_of(write_code_seen);
      end
    end else if (read_accept) begin
      if (read_position == LAST) begin
        read_position_next = 4'd0;
      end else begin
        read_position_next = read_position + 4'd1;
      end
    end
  end

  always_ff @(posedge read_clock) begin
    read_position <= read_position_next;
    read_code <= code_of(read_position_next);
  end

  assign read_empty = read_code == write_code_seen;
  assign read_valid = !copy_condition && !read_empty;
  assign read_accept = read_enable && read_valid;

  always_comb begin
    read_data = '0;
    for (int index = 0; index < FIFO_DEPTH; index++) begin
      if (read_position == 4'(index) || read_position == 4'(index + FIFO_DEPTH)) begin
        read_data = read_data | entry[index];
      end
    end
  end

endmodule
