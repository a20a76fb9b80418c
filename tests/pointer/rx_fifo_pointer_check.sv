// Formal harness for the receive FIFO pointer code
module rx_fifo_pointer_check
  import kogel_xbr_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input logic                  clock,
  input logic                  scan_enable,
  input logic                  write_reset,
  input logic                  write_enable,
  input logic [FIFO_WIDTH-1:0] write_data,
  input logic                  read_reset,
  input logic                  read_enable
);

  localparam logic [3:0] LAST = 4'(2 * FIFO_DEPTH - 1);

  logic                  write_active;
  logic                  write_ready;
  logic                  read_valid;
  logic [FIFO_WIDTH-1:0] read_data;
  logic                  write_side_reset;

  // One clock drives both sides. Each pointer register is updated by its own side only, so the
  // step rule of either side does not depend on how the two clocks interleave.
  rx_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .scan_enable      (scan_enable),
    .write_clock      (clock),
    .write_reset      (write_reset),
    .write_enable     (write_enable),
    .write_data       (write_data),
    .write_active     (write_active),
    .write_ready      (write_ready),
    .read_clock       (clock),
    .read_reset       (read_reset),
    .read_enable      (read_enable),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .write_side_reset (write_side_reset)
  );

  function automatic logic one_bit(input logic [3:0] difference);
    return difference != 4'd0 && (difference & (difference - 4'd1)) == 4'd0;
  endfunction

  function automatic logic [3:0] following(input logic [3:0] position);
    return (position == LAST) ? 4'd0 : position + 4'd1;
  endfunction

  // Power-up: both resets for the first eight cycles, free inputs after that
  logic [3:0] cycle = 4'd0;
  logic       write_reset_past;
  logic       copy_past;
  logic [3:0] write_position_past;
  logic [3:0] write_code_past;
  logic [3:0] read_position_past;
  logic [3:0] read_code_past;

  always_ff @(posedge clock) begin
    if (cycle < 4'd8) begin
      assume (write_reset && read_reset);
      cycle <= cycle + 4'd1;
    end

    write_reset_past <= write_reset;
    copy_past <= u_fifo.copy_condition;
    write_position_past <= u_fifo.write_position;
    write_code_past <= u_fifo.write_code;
    read_position_past <= u_fifo.read_position;
    read_code_past <= u_fifo.read_code;

    if (cycle >= 4'd8) begin
      // positions stay in range
      assert (u_fifo.write_position <= LAST);
      assert (u_fifo.read_position <= LAST);

      // outside its own reset and copy a pointer only steps or holds
      if (!write_reset_past) begin
        if (u_fifo.write_position == write_position_past) begin
          assert (u_fifo.write_code == write_code_past);
        end else begin
          assert (u_fifo.write_position == following(write_position_past));
          assert (one_bit(u_fifo.write_code ^ write_code_past));
        end
        cover (write_position_past == LAST && u_fifo.write_position == 4'd0);
      end

      if (!copy_past) begin
        if (u_fifo.read_position == read_position_past) begin
          assert (u_fifo.read_code == read_code_past);
        end else begin
          assert (u_fifo.read_position == following(read_position_past));
          assert (one_bit(u_fifo.read_code ^ read_code_past));
        end
        cover (read_position_past == LAST && u_fifo.read_position == 4'd0);
      end
    end
  end

endmodule
