// Integrated clock gate, test enable on scan_en
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
