// The output clock is the OR of a scan side and a functional side. The scan side is scan_clock
// ANDed with test_mode and scan_enable, and the tester holds scan_clock low while scan_enable
// changes. The functional side is an ICG on the raw functional clock, always open in functional
// mode and, in test mode, open for a burst of one or two whole pulses after scan_enable falls.
// Kit cells form the clock path so that synthesis keeps its structure.
module clock_controller (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  input  logic scan_enable,
  output logic clock_out
);

  logic       scan_enable_sync;
  logic [1:0] scan_enable_history;
  logic       first_pulse;
  logic       second_pulse;
  logic       burst_open;
  logic       burst_two;
  logic       burst_two_n;
  logic       burst_two_next;
  logic       gate_enable;
  logic       functional_side;
  logic       scan_side;

  // Burst control on the raw clock
  // These flops run on the ungated functional clock that they gate themselves, so they stay off
  // the scan chains and the controller simulation covers them instead. They need no reset because
  // their state flushes out a few clocks after scan_enable settles.
  sync_2ff #(
    .WIDTH (1)
  ) u_scan_enable_sync (
    .clock    (functional_clock),
    .reset    (1'b0),
    .data_in  (scan_enable),
    .data_out (scan_enable_sync)
  );

  always_ff @(posedge functional_clock) begin
    scan_enable_history[0] <= scan_enable_sync;
    scan_enable_history[1] <= scan_enable_history[0];
  end

  assign first_pulse = scan_enable_history[0] & ~scan_enable_sync;
  assign second_pulse = scan_enable_history[1] & ~scan_enable_history[0] & burst_two;

  // burst_open changes just after a rising edge, while the ICG latch is closed, so the latch
  // takes it in the following low phase and the gate passes exactly one whole pulse per cycle.
  always_ff @(posedge functional_clock) begin
    burst_open <= first_pulse | second_pulse;
  end

  // Burst length register
  // This flop sits in the controlled domain and is loaded only through the scan chain. It holds
  // its value in every other cycle and has no functional load path, so it is a kit cell to keep
  // synthesis from removing it.
  DFFHQNx1_ASAP7_75t_L u_burst_two_reg (
    .CLK (clock_out),
    .D   (burst_two_next),
    .QN  (burst_two_n)
  );

  INVx1_ASAP7_75t_L u_burst_two_hold (
    .A (burst_two_n),
    .Y (burst_two_next)
  );

  assign burst_two = burst_two_next;

  // Functional side
  assign gate_enable = ~test_mode | burst_open;

  ICGx2_ASAP7_75t_L u_functional_gate (
    .CLK  (functional_clock),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .GCLK (functional_side)
  );

  // Scan side
  AND3x1_ASAP7_75t_L u_scan_gate (
    .A (scan_clock),
    .B (test_mode),
    .C (scan_enable),
    .Y (scan_side)
  );

  // Output
  OR2x2_ASAP7_75t_L u_clock_or (
    .A (functional_side),
    .B (scan_side),
    .Y (clock_out)
  );

endmodule
