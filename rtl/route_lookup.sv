// Route lookup for four inputs on one copy of the route table, a 256x64 SRAM with two entries a
// word. Each cycle one waiting header is picked round robin, and its word goes through the
// address register, the SRAM and the output register, where its half is checked (parity first,
// then valid) and returned to the input. With whole bundles an input has at most one header
// waiting, so a header waits at most three cycles, one behind each other input, and its route is
// in the output register six cycles after the header was read from its receive FIFO. Table
// accesses never add to this wait, because a read, and each of the two halves of an entry
// write, only takes a cycle in which no header waits.
module route_lookup
  import kogel_xbr_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     scan_enable,

  input  logic [3:0]               lookup_request,
  input  logic [4*GROUP_WIDTH-1:0] lookup_group,
  output logic [3:0]               lookup_ack,
  output logic [3:0]               result_valid,
  output logic                     result_drop,
  output logic [2:0]               result_output,
  output logic [GROUP_WIDTH-1:0]   result_next_hop,
  output logic [SLOT_WIDTH-1:0]    result_adjust,

  input  logic                     table_request,
  input  logic                     table_write,
  input  logic [GROUP_WIDTH-1:0]   table_index,
  input  logic [ENTRY_WIDTH-1:0]   table_write_data,
  output logic                     table_ack,
  output logic [ENTRY_WIDTH-1:0]   table_read_data,

  output logic                     event_parity_error,
  output logic                     event_invalid_entry
);

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_READING,
    TABLE_WRITE_WAIT,
    TABLE_WRITING
  } table_state_t;

  logic [1:0]             priority_index;
  logic                   lookup_any;
  logic [1:0]             winner_index;
  logic [GROUP_WIDTH-1:0] winner_group;

  table_state_t           table_state;
  logic                   table_issue_read;
  logic                   table_issue_write;
  logic                   table_clock;
  logic [FLIT_WIDTH-1:0]  table_word;
  logic [FLIT_WIDTH-1:0]  merged_word;

  logic                   access_valid;
  logic                   access_write;
  logic                   access_lookup;
  logic [1:0]             access_owner;
  logic                   access_half;
  logic [7:0]             access_address;

  logic                   read_lookup;
  logic                   read_table;
  logic [1:0]             read_owner;
  logic                   read_half;
  logic [FLIT_WIDTH-1:0]  read_word;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic                   parity_error;
  logic                   entry_invalid;
  logic                   result_clock;

  // Round robin among waiting headers
  always_comb begin
    winner_index = priority_index;
    for (int offset = 3; offset >= 0; offset--) begin
      if (lookup_request[2'(priority_index + 2'(offset))]) begin
        winner_index = 2'(priority_index + 2'(offset));
      end
    end
  end

  assign lookup_any = |lookup_request;
  assign lookup_ack = lookup_any ? 4'b0001 << winner_index : 4'b0000;
  assign winner_group = lookup_group[GROUP_WIDTH*winner_index +: GROUP_WIDTH];

  always_ff @(posedge clock) begin
    if (reset) begin
      priority_index <= 2'd0;
    end else if (lookup_any) begin
      priority_index <= winner_index + 2'd1;
    end
  end

  // Table access sequencer
  // No new access starts in the cycle of table_ack, while the request is still up.
  assign table_issue_read = table_state == TABLE_IDLE && table_request && !table_ack && !lookup_any;
  assign table_issue_write = table_state == TABLE_WRITE_WAIT && !lookup_any;

  always_ff @(posedge clock) begin
    if (reset) begin
      table_state <= TABLE_IDLE;
      table_ack <= 1'b0;
    end else begin
      table_ack <= 1'b0;
      case (table_state)
        TABLE_IDLE: begin
          if (table_issue_read) begin
            table_state <= TABLE_READING;
          end
        end
        TABLE_READING: begin
          if (read_table) begin
            if (table_write) begin
              table_state <= TABLE_WRITE_WAIT;
            end else begin
              table_state <= TABLE_IDLE;
              table_ack <= 1'b1;
            end
          end
        end
        TABLE_WRITE_WAIT: begin
          if (table_issue_write) begin
            table_state <= TABLE_WRITING;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
          table_ack <= 1'b1;
        end
      endcase
    end
  end

  assign merged_word = table_index[0] ? {table_write_data, table_word[ENTRY_WIDTH-1:0]}
                                      : {table_word[FLIT_WIDTH-1:ENTRY_WIDTH], table_write_data};
  assign table_read_data = table_index[0] ? table_word[FLIT_WIDTH-1:ENTRY_WIDTH] : table_word[ENTRY_WIDTH-1:0];

  // Address register
  always_ff @(posedge clock) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= lookup_any || table_issue_read || table_issue_write;
    end
  end

  always_ff @(posedge clock) begin
    access_write <= table_issue_write;
    access_lookup <= lookup_any;
    access_owner <= winner_index;
    if (lookup_any) begin
      access_address <= winner_group[GROUP_WIDTH-1:1];
      access_half <= winner_group[0];
    end else begin
      access_address <= table_index[GROUP_WIDTH-1:1];
      access_half <= table_index[0];
    end
  end

  // Table SRAM
  sram_256x64 u_table_ram (
    .clock      (clock),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_address),
    .write_data (merged_word),
    .read_data  (read_word)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_table <= 1'b0;
    end else begin
      read_lookup <= access_valid && access_lookup;
      read_table <= access_valid && !access_lookup && !access_write;
    end
  end

  always_ff @(posedge clock) begin
    read_owner <= access_owner;
    read_half <= access_half;
  end

  // Entry check
  assign read_entry = read_half ? read_word[FLIT_WIDTH-1:ENTRY_WIDTH] : read_word[ENTRY_WIDTH-1:0];
  assign parity_error = ^read_entry;
  assign entry_invalid = !read_entry[ENTRY_VALID];

  // Output register
  clock_gate u_result_clock_gate (
    .clock       (clock),
    .enable      (read_lookup),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_drop <= parity_error || entry_invalid;
    result_output <= read_entry[ENTRY_PORT_MSB:ENTRY_PORT_LSB];
    result_next_hop <= read_entry[ENTRY_HOP_MSB:ENTRY_HOP_LSB];
    result_adjust <= read_entry[ENTRY_ADJUST_MSB:ENTRY_ADJUST_LSB];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= 4'b0000;
      event_parity_error <= 1'b0;
      event_invalid_entry <= 1'b0;
    end else begin
      result_valid <= read_lookup ? 4'b0001 << read_owner : 4'b0000;
      event_parity_error <= read_lookup && parity_error;
      event_invalid_entry <= read_lookup && !parity_error && entry_invalid;
    end
  end

  clock_gate u_table_clock_gate (
    .clock       (clock),
    .enable      (read_table),
    .scan_enable (scan_enable),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_word <= read_word;
  end

endmodule
