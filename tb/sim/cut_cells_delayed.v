`timescale 1ns/1ps
/* verilator lint_off DECLFILENAME */

// Cut cells carry 20 ps, as delay_ps gives the tile's netlist, so that an
// unconfigured loop oscillates in time instead of stalling the settle loop.
// No clock pin of the top's netlists has these cells in its fanin.
module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign #0.020 Y = A & B;

endmodule

module AOI21x1_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B
);

  assign #0.020 Y = ~((A1 & A2) | B);

endmodule
