// Behavioural stand-ins for the ASAP7 cells that the RTL instantiates, for the project's own simulations
// verilator lint_off DECLFILENAME
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

module INVx1_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module AND3x1_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B,
  input  logic C
);

  assign Y = A & B & C;

endmodule

module OR2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule

module AO22x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
