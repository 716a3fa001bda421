// Behavioural models of the ASAP7 cells instantiated in the RTL.
/* verilator lint_off DECLFILENAME */

module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule

module INVx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AOI22x1_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = ~((A1 & A2) | (B1 & B2));

endmodule

module AOI21x1_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B,
  output Y
);

  assign Y = ~((A1 & A2) | B);

endmodule

module BUFx4f_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch is transparent while the clock is low.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule

module AOI22x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = ~((A1 & A2) | (B1 & B2));

endmodule

module NAND2x1_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A & B);

endmodule

module NAND3x1_ASAP7_75t_L (
  input  A,
  input  B,
  input  C,
  output Y
);

  assign Y = ~(A & B & C);

endmodule

module AOI21x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B,
  output Y
);

  assign Y = ~((A1 & A2) | B);

endmodule

module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module INVx4_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
