// Kogel-XBR switch core, top level
module kogel_xbr
  import kogel_xbr_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // PHY ports
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_valid,
  output logic [511:0] tx_data,
  output logic [7:0]   tx_valid,

  // Trace bus
  input  logic [255:0] trace_in_data,
  input  logic         trace_in_valid,
  output logic [255:0] trace_out_data,
  output logic         trace_out_valid,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  logic         core_clock;
  logic         port_clock;
  logic         fabric_clock;
  logic         core_rst;
  logic         port_rst;
  logic         fabric_rst;

  logic [7:0]   request_valid;
  logic [23:0]  request_output;
  logic [15:0]  request_class;
  logic [7:0]   request_first;
  logic [7:0]   request_last;
  logic [7:0]   request_abort;
  logic [511:0] request_data;
  logic [7:0]   input_grant;
  logic [63:0]  arbiter_grant;

  logic [7:0]   lookup_request;
  logic [71:0]  lookup_group;
  logic [7:0]   lookup_ack;
  logic [7:0]   lookup_result_valid;
  logic [1:0]   lookup_result_drop;
  logic [5:0]   lookup_result_output;
  logic [17:0]  lookup_result_next_hop;
  logic [11:0]  lookup_result_adjust;

  logic [7:0]   queue_write_valid;
  logic [511:0] queue_write_data;
  logic [15:0]  queue_write_class;
  logic [7:0]   queue_write_first;
  logic [7:0]   queue_write_last;
  logic [7:0]   queue_write_abort;
  logic [31:0]  class_credit;

  logic [7:0]   head_barrier;
  logic [7:0]   barrier_consume;
  logic [7:0]   barrier_hold;
  logic [7:0]   barrier_mask;
  logic [7:0]   output_barrier_sent;
  logic         record_boundary;
  logic [15:0]  barrier_epoch_count;

  logic [7:0]   event_rx_flit;
  logic [7:0]   event_tx_flit;
  logic [7:0]   event_overrun_drop;
  logic [7:0]   event_abort_drop;
  logic [1:0]   event_parity_error;
  logic [1:0]   event_invalid_entry;

  logic [1:0]   table_request;
  logic         table_write;
  logic [8:0]   table_index;
  logic [31:0]  table_write_data;
  logic [1:0]   table_ack;
  logic [63:0]  table_read_data;

  logic         bridge_request;
  logic         bridge_write;
  logic [9:0]   bridge_address;
  logic [31:0]  bridge_write_data;
  logic         bridge_acknowledge;
  logic [31:0]  bridge_read_data;
  logic         access_valid;
  logic         access_write;
  logic [9:0]   access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic [31:0]  access_read_data;

  // Clocks
  clock_controller u_core_clock_controller (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .scan_enable      (scan_en),
    .clock_out        (core_clock)
  );

  clock_controller u_port_clock_controller (
    .functional_clock (port_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .scan_enable      (scan_en),
    .clock_out        (port_clock)
  );

  fabric_clock_mux u_fabric_clock_mux (
    .fabric_clock (fabric_clk),
    .scan_clock   (scan_clk),
    .test_mode    (test_mode),
    .clock_out    (fabric_clock)
  );

  // Resets
  reset_sync u_core_reset (
    .clock     (core_clock),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_rst)
  );

  reset_sync u_port_reset (
    .clock     (port_clock),
    .reset_n   (port_rst_n),
    .test_mode (test_mode),
    .reset     (port_rst)
  );

  reset_sync u_fabric_reset (
    .clock     (fabric_clock),
    .reset_n   (fabric_rst_n),
    .test_mode (test_mode),
    .reset     (fabric_rst)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Per-port units
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic        fifo_active;
    logic        fifo_ready;
    logic        fifo_write;
    logic [65:0] fifo_write_data;
    logic        fifo_read;
    logic        fifo_valid;
    logic [65:0] fifo_data;
    logic        fifo_write_side_reset;

    logic [11:0] write_pointer;
    logic [11:0] read_pointer;
    logic        boundary_request;
    logic [11:0] boundary_pointer;
    logic        boundary_ack;
    logic        port_reset_seen;
    logic        core_reset_seen;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;

    // Receive
    rx_port u_rx_port (
      .clock           (port_clock),
      .reset           (port_rst),
      .scan_enable     (scan_en),
      .rx_data         (rx_data[64*p +: 64]),
      .rx_valid        (rx_valid[p]),
      .fifo_active     (fifo_active),
      .fifo_ready      (fifo_ready),
      .fifo_write      (fifo_write),
      .fifo_write_data (fifo_write_data)
    );

    rx_fifo #(
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_rx_fifo (
      .scan_enable      (scan_en),
      .write_clock      (port_clock),
      .write_reset      (port_rst),
      .write_enable     (fifo_write),
      .write_data       (fifo_write_data),
      .write_active     (fifo_active),
      .write_ready      (fifo_ready),
      .read_clock       (core_clock),
      .read_reset       (core_rst),
      .read_enable      (fifo_read),
      .read_valid       (fifo_valid),
      .read_data        (fifo_data),
      .write_side_reset (fifo_write_side_reset)
    );

    input_stage u_input_stage (
      .clock                  (core_clock),
      .reset                  (core_rst),
      .scan_enable            (scan_en),
      .fifo_valid             (fifo_valid),
      .fifo_data              (fifo_data),
      .fifo_write_side_reset  (fifo_write_side_reset),
      .fifo_read              (fifo_read),
      .lookup_request         (lookup_request[p]),
      .lookup_group           (lookup_group[9*p +: 9]),
      .lookup_ack             (lookup_ack[p]),
      .lookup_result_valid    (lookup_result_valid[p]),
      .lookup_result_drop     (lookup_result_drop[p/4]),
      .lookup_result_output   (lookup_result_output[3*(p/4) +: 3]),
      .lookup_result_next_hop (lookup_result_next_hop[9*(p/4) +: 9]),
      .lookup_result_adjust   (lookup_result_adjust[6*(p/4) +: 6]),
      .request_valid          (request_valid[p]),
      .request_output         (request_output[3*p +: 3]),
      .request_class          (request_class[2*p +: 2]),
      .request_first          (request_first[p]),
      .request_last           (request_last[p]),
      .request_abort          (request_abort[p]),
      .request_data           (request_data[64*p +: 64]),
      .grant                  (input_grant[p]),
      .head_barrier           (head_barrier[p]),
      .barrier_consume        (barrier_consume[p]),
      .barrier_hold           (barrier_hold[p]),
      .event_rx_flit          (event_rx_flit[p]),
      .event_overrun_drop     (event_overrun_drop[p]),
      .event_abort_drop       (event_abort_drop[p])
    );

    // Output p
    output_arbiter #(
      .OUTPUT_INDEX (p)
    ) u_output_arbiter (
      .core_clock     (core_clock),
      .core_rst       (core_rst),
      .request_valid  (request_valid),
      .request_output (request_output),
      .request_class  (request_class),
      .request_first  (request_first),
      .request_last   (request_last),
      .class_credit   (class_credit[4*p +: 4]),
      .arbiter_grant  (arbiter_grant[8*p +: 8])
    );

    deadline_queue u_deadline_queue (
      .core_clock          (core_clock),
      .core_rst            (core_rst),
      .port_clock          (port_clock),
      .port_rst            (port_rst),
      .queue_write_valid   (queue_write_valid[p]),
      .queue_write_data    (queue_write_data[64*p +: 64]),
      .queue_write_class   (queue_write_class[2*p +: 2]),
      .queue_write_first   (queue_write_first[p]),
      .queue_write_last    (queue_write_last[p]),
      .queue_write_abort   (queue_write_abort[p]),
      .class_credit        (class_credit[4*p +: 4]),
      .record_boundary     (record_boundary),
      .output_barrier_sent (output_barrier_sent[p]),
      .write_pointer       (write_pointer),
      .read_pointer        (read_pointer),
      .boundary_request    (boundary_request),
      .boundary_pointer    (boundary_pointer),
      .boundary_ack        (boundary_ack),
      .port_reset_seen     (port_reset_seen),
      .core_reset_seen     (core_reset_seen),
      .read_enable         (read_enable),
      .read_address        (read_address),
      .read_data           (read_data)
    );

    tx_port u_tx_port (
      .port_clock       (port_clock),
      .port_rst         (port_rst),
      .core_rst         (core_rst),
      .scan_en          (scan_en),
      .write_pointer    (write_pointer),
      .read_pointer     (read_pointer),
      .boundary_request (boundary_request),
      .boundary_pointer (boundary_pointer),
      .boundary_ack     (boundary_ack),
      .port_reset_seen  (port_reset_seen),
      .core_reset_seen  (core_reset_seen),
      .read_enable      (read_enable),
      .read_address     (read_address),
      .read_data        (read_data),
      .tx_data          (tx_data[64*p +: 64]),
      .tx_valid         (tx_valid[p])
    );
  end

  // Route table copies, inputs 0 to 3 and 4 to 7
  route_lookup u_route_lookup0 (
    .clock               (core_clock),
    .reset               (core_rst),
    .scan_enable         (scan_en),
    .lookup_request      (lookup_request[3:0]),
    .lookup_group        (lookup_group[35:0]),
    .lookup_ack          (lookup_ack[3:0]),
    .result_valid        (lookup_result_valid[3:0]),
    .result_drop         (lookup_result_drop[0]),
    .result_output       (lookup_result_output[2:0]),
    .result_next_hop     (lookup_result_next_hop[8:0]),
    .result_adjust       (lookup_result_adjust[5:0]),
    .table_request       (table_request[0]),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_ack           (table_ack[0]),
    .table_read_data     (table_read_data[31:0]),
    .event_parity_error  (event_parity_error[0]),
    .event_invalid_entry (event_invalid_entry[0])
  );

  route_lookup u_route_lookup1 (
    .clock               (core_clock),
    .reset               (core_rst),
    .scan_enable         (scan_en),
    .lookup_request      (lookup_request[7:4]),
    .lookup_group        (lookup_group[71:36]),
    .lookup_ack          (lookup_ack[7:4]),
    .result_valid        (lookup_result_valid[7:4]),
    .result_drop         (lookup_result_drop[1]),
    .result_output       (lookup_result_output[5:3]),
    .result_next_hop     (lookup_result_next_hop[17:9]),
    .result_adjust       (lookup_result_adjust[11:6]),
    .table_request       (table_request[1]),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_ack           (table_ack[1]),
    .table_read_data     (table_read_data[63:32]),
    .event_parity_error  (event_parity_error[1]),
    .event_invalid_entry (event_invalid_entry[1])
  );

  // Arbitration and switching
  crossbar u_crossbar (
    .core_clock        (core_clock),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .request_data      (request_data),
    .request_class     (request_class),
    .request_first     (request_first),
    .request_last      (request_last),
    .request_abort     (request_abort),
    .arbiter_grant     (arbiter_grant),
    .input_grant       (input_grant),
    .queue_write_valid (queue_write_valid),
    .queue_write_data  (queue_write_data),
    .queue_write_class (queue_write_class),
    .queue_write_first (queue_write_first),
    .queue_write_last  (queue_write_last),
    .queue_write_abort (queue_write_abort),
    .event_tx_flit     (event_tx_flit)
  );

  barrier_control u_barrier_control (
    .core_clock          (core_clock),
    .core_rst            (core_rst),
    .head_barrier        (head_barrier),
    .barrier_mask        (barrier_mask),
    .output_barrier_sent (output_barrier_sent),
    .barrier_consume     (barrier_consume),
    .barrier_hold        (barrier_hold),
    .record_boundary     (record_boundary),
    .barrier_epoch_count (barrier_epoch_count)
  );

  // Trace bus
  trace_pipe u_trace_pipe (
    .clock           (core_clock),
    .reset           (core_rst),
    .scan_enable     (scan_en),
    .trace_in_data   (trace_in_data),
    .trace_in_valid  (trace_in_valid),
    .trace_out_data  (trace_out_data),
    .trace_out_valid (trace_out_valid)
  );

  // Register access
  ahb_slave u_ahb_slave (
    .clock              (fabric_clock),
    .reset              (fabric_rst),
    .core_reset         (core_rst),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hrdata             (ahb_hrdata),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data)
  );

  ahb_bridge u_ahb_bridge (
    .clock              (core_clock),
    .reset              (core_rst),
    .fabric_reset       (fabric_rst),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

  status_registers u_status_registers (
    .clock               (core_clock),
    .reset               (core_rst),
    .scan_enable         (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .event_rx_flit       (event_rx_flit),
    .event_tx_flit       (event_tx_flit),
    .event_overrun_drop  (event_overrun_drop),
    .event_abort_drop    (event_abort_drop),
    .event_parity_error  (event_parity_error),
    .event_invalid_entry (event_invalid_entry),
    .head_barrier        (head_barrier),
    .output_barrier_sent (output_barrier_sent),
    .barrier_epoch_count (barrier_epoch_count),
    .barrier_mask        (barrier_mask),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_ack           (table_ack),
    .table_read_data     (table_read_data)
  );

endmodule
