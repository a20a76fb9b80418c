// Control and status registers, event counters and route table access in the core domain. One
// bridge access is served at a time. A register access is served in the cycle it is taken and
// answered in the next, a table access waits for the route lookups to acknowledge. Table writes go
// to both copies, reads to the copy that CTRL selects.
module status_registers (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // Bridge access
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // Event pulses
  input  logic [7:0]  event_rx_flit,
  input  logic [7:0]  event_tx_flit,
  input  logic [7:0]  event_overrun_drop,
  input  logic [7:0]  event_abort_drop,
  input  logic [1:0]  event_parity_error,
  input  logic [1:0]  event_invalid_entry,

  // Barrier status and mask
  input  logic [7:0]  head_barrier,
  input  logic [7:0]  output_barrier_sent,
  input  logic [15:0] barrier_epoch_count,
  output logic [7:0]  barrier_mask,

  // Route table access, copy c on bit c and on table_read_data[32*c+:32]
  output logic [1:0]  table_request,
  output logic        table_write,
  output logic [8:0]  table_index,
  output logic [31:0] table_write_data,
  input  logic [1:0]  table_ack,
  input  logic [63:0] table_read_data
);

  localparam int NUM_COUNTERS = 36;

  // Word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_BARRIER_MASK = 10'h001;
  localparam logic [9:0] ADDRESS_BARRIER_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_COUNTER_BASE = 10'h040;

  logic [NUM_COUNTERS-1:0]       counter_event;
  logic [NUM_COUNTERS-1:0]       counter_event_q;
  logic [NUM_COUNTERS-1:0][31:0] counter_value;
  logic                          table_read_copy;
  logic [7:0]                    barrier_mask_q;
  logic [1:0]                    table_pending;
  logic                          done_q;
  logic [31:0]                   read_data_q;
  logic                          accept;
  logic                          table_access;
  logic [9:0]                    counter_offset;
  logic [31:0]                   register_value;
  logic [1:0]                    table_remaining;

  // Event counters, in address order
  assign counter_event = {
    event_invalid_entry,
    event_parity_error,
    event_abort_drop,
    event_overrun_drop,
    event_tx_flit,
    event_rx_flit
  };

  // Events are registered first so that the counter clock gates see a full cycle of enable
  // setup. A read adds the registered event back in, so it still includes every count up to
  // the previous cycle.
  always_ff @(posedge clock) begin
    if (reset) begin
      counter_event_q <= '0;
    end else begin
      counter_event_q <= counter_event;
    end
  end

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    clock_gate u_counter_gate (
      .clock       (clock),
      .enable      (counter_event_q[index] | reset),
      .scan_enable (scan_enable),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[index] = count;
  end

  // Access decode
  assign accept = access_valid & ~done_q & (table_pending == 2'b00);
  assign table_access = access_address[9];
  assign counter_offset = access_address - ADDRESS_COUNTER_BASE;

  always_comb begin
    register_value = '0;
    if (access_address == ADDRESS_CTRL) begin
      register_value[0] = table_read_copy;
    end else if (access_address == ADDRESS_BARRIER_MASK) begin
      register_value[7:0] = barrier_mask_q;
    end else if (access_address == ADDRESS_BARRIER_STATUS) begin
      register_value = {barrier_epoch_count, ~output_barrier_sent, head_barrier};
    end else if (counter_offset < 10'(NUM_COUNTERS)) begin
      register_value = counter_value[counter_offset[5:0]] + {31'd0, counter_event_q[counter_offset[5:0]]};
    end
  end

  // Writable registers
  always_ff @(posedge clock) begin
    if (reset) begin
      table_read_copy <= 1'b0;
      barrier_mask_q <= 8'hff;
    end else if (accept && access_write) begin
      if (access_address == ADDRESS_CTRL) begin
        table_read_copy <= access_write_data[0];
      end
      if (access_address == ADDRESS_BARRIER_MASK) begin
        barrier_mask_q <= access_write_data[7:0];
      end
    end
  end

  // Access sequencing
  assign table_remaining = table_pending & ~table_ack;

  always_ff @(posedge clock) begin
    if (reset) begin
      table_pending <= 2'b00;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (accept && table_access && access_write) begin
        table_pending <= 2'b11;
      end else if (accept && table_access) begin
        table_pending <= {table_read_copy, ~table_read_copy};
      end else if (accept) begin
        done_q <= 1'b1;
      end else if (table_pending != 2'b00) begin
        table_pending <= table_remaining;
        done_q <= (table_remaining == 2'b00);
      end
    end
  end

  // Read data
  always_ff @(posedge clock) begin
    if (accept && !table_access) begin
      read_data_q <= register_value;
    end else if (table_ack[0] && table_pending[0] && !access_write) begin
      read_data_q <= table_read_data[31:0];
    end else if (table_ack[1] && table_pending[1] && !access_write) begin
      read_data_q <= table_read_data[63:32];
    end
  end

  assign access_done = done_q;
  assign access_read_data = read_data_q;

  assign barrier_mask = barrier_mask_q;

  assign table_request = table_pending;
  assign table_write = access_write;
  assign table_index = access_address[8:0];
  assign table_write_data = access_write_data;

endmodule
