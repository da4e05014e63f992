// Behavioural models of the kit cells instantiated in the wrappers

module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Transparent while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module DFFHQNx2_ASAP7_75t_R (
  QN,
  D,
  CLK
);

  output QN;
  input  D;
  input  CLK;

  reg q;

  always @(posedge CLK)
    q <= D;

  assign QN = ~q;

endmodule

module AO22x1_ASAP7_75t_R (
  Y,
  A1,
  A2,
  B1,
  B2
);

  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_R (
  Y,
  A
);

  output Y;
  input  A;

  assign Y = ~A;

endmodule
