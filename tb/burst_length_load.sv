// Burst length load and capture pulse count for the capture testbench
module burst_length_load (
  input logic clock
);

  int pulses;

  // The scan chains that load the burst length register are stitched only in the layout, so
  // in RTL we force the flop's D pin across the shift edge that the chain would use.
  always @(posedge kogel_xbr_capture_tb.burst_load) begin
    force DFFHQNx1_ASAP7_75t_L.D = kogel_xbr_capture_tb.burst_length == 2;
  end

  always @(negedge kogel_xbr_capture_tb.burst_load) begin
    release DFFHQNx1_ASAP7_75t_L.D;
  end

  // Pulses of the controller output while scan_en is low
  always @(posedge kogel_xbr_capture_tb.capture_window) begin
    pulses = 0;
  end

  always @(posedge clock) begin
    if (kogel_xbr_capture_tb.capture_window) begin
      pulses++;
    end
  end

  always @(negedge kogel_xbr_capture_tb.capture_window) begin
    kogel_xbr_capture_tb.count_pulses($sformatf("%m"), pulses);
  end

endmodule

bind DFFHQNx1_ASAP7_75t_L burst_length_load u_burst_length_load (.clock (CLK));
