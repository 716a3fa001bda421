// Simulation models of the two ASAP7 cells that the fabric's cut cells are
// built on, each with a 20 ps delay at its output, for gate simulation of
// the top, where the tiles run as their RTL. The unconfigured fabric is
// combinationally cyclic, and from a random start route_en may be high until
// reset acts; with this delay such a loop oscillates in time until reset
// clears route_en, instead of stopping the simulator's settle loop. The
// tile's own gate simulation gives its netlist's cut gates the same 20 ps
// (delay_ps in the tile's configuration).
//
// In the tile's RTL these cells stand only as the cut gates (efpga_cut and
// efpga_mux_cut). The top's own netlists use them too, in data and control
// logic alone: OpenSTA's fanin of every clock pin of the top's synthesized
// and final netlists holds none of them, so the delay moves no clock edge.
// The logic is that of the kit's cells.
`timescale 1ns/1ps
/* verilator lint_off DECLFILENAME */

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
