// Two input stages, one with a mutation, driven alike and compared where their outputs are used
module input_stage_mutant_check #(
  parameter QUALIFY_OUTPUT = 1,
  parameter QUALIFY_CLASS = 1
) (
  input         reset,
  input         fifo_valid,
  input  [65:0] fifo_data,
  input         fifo_write_side_reset,
  input         lookup_ack,
  input         lookup_result_valid,
  input         lookup_result_drop,
  input  [2:0]  lookup_result_output,
  input  [8:0]  lookup_result_next_hop,
  input  [5:0]  lookup_result_adjust,
  input         grant,
  input         barrier_consume,
  input         barrier_hold
);

  // Clock toggled on every solver step, so the clock gates and their latches act as in silicon
  reg clock = 1'b0;

  always @($global_clock) begin
    clock <= !clock;
  end

  wire [18:0] original_control;
  wire [18:0] mutant_control;
  wire [63:0] original_data;
  wire [63:0] mutant_data;
  wire [2:0]  original_output;
  wire [2:0]  mutant_output;
  wire [1:0]  original_class;
  wire [1:0]  mutant_class;

  // Original and mutant
  // mutant_on is the port that the mutation adds. scan_enable is held low as in functional mode.
  input_stage u_original (
    .mutant_on              (1'b0),
    .clock                  (clock),
    .reset                  (reset),
    .scan_enable            (1'b0),
    .fifo_valid             (fifo_valid),
    .fifo_data              (fifo_data),
    .fifo_write_side_reset  (fifo_write_side_reset),
    .fifo_read              (original_control[0]),
    .lookup_request         (original_control[1]),
    .lookup_group           (original_control[10:2]),
    .lookup_ack             (lookup_ack),
    .lookup_result_valid    (lookup_result_valid),
    .lookup_result_drop     (lookup_result_drop),
    .lookup_result_output   (lookup_result_output),
    .lookup_result_next_hop (lookup_result_next_hop),
    .lookup_result_adjust   (lookup_result_adjust),
    .request_valid          (original_control[11]),
    .request_output         (original_output),
    .request_class          (original_class),
    .request_first          (original_control[12]),
    .request_last           (original_control[13]),
    .request_abort          (original_control[14]),
    .request_data           (original_data),
    .grant                  (grant),
    .head_barrier           (original_control[15]),
    .barrier_consume        (barrier_consume),
    .barrier_hold           (barrier_hold),
    .event_rx_flit          (original_control[16]),
    .event_overrun_drop     (original_control[17]),
    .event_abort_drop       (original_control[18])
  );

  input_stage u_mutant (
    .mutant_on              (1'b1),
    .clock                  (clock),
    .reset                  (reset),
    .scan_enable            (1'b0),
    .fifo_valid             (fifo_valid),
    .fifo_data              (fifo_data),
    .fifo_write_side_reset  (fifo_write_side_reset),
    .fifo_read              (mutant_control[0]),
    .lookup_request         (mutant_control[1]),
    .lookup_group           (mutant_control[10:2]),
    .lookup_ack             (lookup_ack),
    .lookup_result_valid    (lookup_result_valid),
    .lookup_result_drop     (lookup_result_drop),
    .lookup_result_output   (lookup_result_output),
    .lookup_result_next_hop (lookup_result_next_hop),
    .lookup_result_adjust   (lookup_result_adjust),
    .request_valid          (mutant_control[11]),
    .request_output         (mutant_output),
    .request_class          (mutant_class),
    .request_first          (mutant_control[12]),
    .request_last           (mutant_control[13]),
    .request_abort          (mutant_control[14]),
    .request_data           (mutant_data),
    .grant                  (grant),
    .head_barrier           (mutant_control[15]),
    .barrier_consume        (barrier_consume),
    .barrier_hold           (barrier_hold),
    .event_rx_flit          (mutant_control[16]),
    .event_overrun_drop     (mutant_control[17]),
    .event_abort_drop       (mutant_control[18])
  );

  // The arbiters read request_output only with request_valid, and request_class only with
  // request_first. The queues take the class of a bundle from its first flit alone.
  always @* begin
    control_equal: assert (original_control == mutant_control);
    data_equal: assert (original_data == mutant_data);
    output_used: assert (original_output == mutant_output || (QUALIFY_OUTPUT && !original_control[11]));
    class_used: assert (original_class == mutant_class || (QUALIFY_CLASS && !original_control[12]));
  end

endmodule
