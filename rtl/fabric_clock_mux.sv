// Fabric clock in functional mode, scan clock in test mode
module fabric_clock_mux (
  input  logic fabric_clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_clock_select (
    .A1 (fabric_clock),
    .A2 (test_mode_n),
    .B1 (scan_clock),
    .B2 (test_mode),
    .Y  (clock_out)
  );

endmodule
