// Input buffer storage: one write port, one read port, one clock gate per entry
module input_buffer
  import kogel_xbr_pkg::*;
(
  input  logic                  clock,
  input  logic                  scan_enable,
  input  logic                  write_enable,
  input  logic [4:0]            write_address,
  input  logic [FIFO_WIDTH-1:0] write_data,
  input  logic [4:0]            read_address,
  output logic [FIFO_WIDTH-1:0] read_data
);

  logic [INPUT_BUFFER_DEPTH-1:0][FIFO_WIDTH-1:0] entry;

  for (genvar index = 0; index < INPUT_BUFFER_DEPTH; index++) begin : g_entry
    logic                  entry_clock;
    logic [FIFO_WIDTH-1:0] entry_data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (write_enable && write_address == 5'(index)),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign entry[index] = entry_data;
  end

  assign read_data = entry[read_address];

endmodule
