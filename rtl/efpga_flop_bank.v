// Shared bank of eight user flops in a cluster.
module efpga_flop_bank (
  input             clk,
  input             rst_n,         // synchronous, active low
  input      [7:0]  element_out,
  input             load_input,    // cluster input 15
  input      [31:0] config_bits,   // data selects 15:0, enable selects 31:16
  output reg [7:0]  flop_q
);

  wire [7:0] flop_d;

  // One inverter for the bank takes the reset to the last gate of each D
  // input, so that the reset net has one load a bank. It is an x4 cell: the
  // x1 that mapping gave took 153 ps at SS into its eight loads (tile-21's
  // global route), on a port that the specification gives 600 ps.
  wire reset;

  INVx4_ASAP7_75t_L u_reset (
    .A (rst_n),
    .Y (reset)
  );

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_flop
      wire [1:0] data_select = config_bits[2 * k +: 2];
      wire [1:0] enable_select = config_bits[16 + 2 * k +: 2];
      wire [3:0] data_choices;
      wire [3:0] take;
      wire       early_load;
      wire       lut_load;

      // DATA SELECT
      assign data_choices[0] = element_out[k];
      assign data_choices[1] = element_out[(k + 1) % 8];
      assign data_choices[2] = element_out[(k + 4) % 8];
      assign data_choices[3] = element_out[(k + 5) % 8];

      // ENABLE SELECT
      // Code 0 loads every cycle, code 1 on cluster input 15, code 2 on
      // element 3's output and code 3 never. Element 3's output arrives as
      // late as the data, so it enters the cells below directly; the other
      // codes are decoded here, ahead of them.
      assign early_load = enable_select == 2'd0 || (enable_select == 2'd1 && load_input);
      assign lut_load = enable_select == 2'd2;

      // DATA GATES
      // One-hot data select.
      assign take = 4'b0001 << data_select;

      efpga_flop_input u_input (
        .take       (take),
        .data       (data_choices),
        .early_load (early_load),
        .lut_load   (lut_load),
        .lut_out    (element_out[3]),
        .reset      (reset),
        .q          (flop_q[k]),
        .next       (flop_d[k])
      );
    end
  endgenerate

  always @(posedge clk)
    flop_q <= flop_d;

endmodule

// D input of one flop: the selected data when the flop loads, its own
// output when it does not, 0 in reset. It is built from cells so that an
// element output stays four small gates from D, whether it comes as data
// or as element 3's enable: left to technology mapping, the data came
// through an inverter, OA211, AOI211 and OA21 (94 ps at SS on tile-17's
// worst capture path). A first version folded the enable into the data
// gates and put element 3's output through an AND5 (174 ps, tile-19); a
// second folded the reset into them and gave the reset net 40 loads a bank
// (setup -203 ps from fab_rst_n at global route, tile-20).
module efpga_flop_input (
  input  [3:0] take,        // one-hot data select
  input  [3:0] data,
  input        early_load,  // loads by code 0, or by code 1 with cluster input 15
  input        lut_load,    // code 2: loads when lut_out is 1
  input        lut_out,
  input        reset,
  input        q,
  output       next
);

  wire low_pair_n;
  wire high_pair_n;
  wire selected;
  wire load_n;
  wire load;
  wire load_term_n;
  wire keep_term_n;

  // SELECTED DATA
  AOI22x1_ASAP7_75t_L u_low_pair (
    .A1 (take[0]),
    .A2 (data[0]),
    .B1 (take[1]),
    .B2 (data[1]),
    .Y  (low_pair_n)
  );

  AOI22x1_ASAP7_75t_L u_high_pair (
    .A1 (take[2]),
    .A2 (data[2]),
    .B1 (take[3]),
    .B2 (data[3]),
    .Y  (high_pair_n)
  );

  NAND2x1_ASAP7_75t_L u_selected (
    .A (low_pair_n),
    .B (high_pair_n),
    .Y (selected)
  );

  // LOAD, BOTH POLARITIES
  AOI21x1_ASAP7_75t_L u_load_n (
    .A1 (lut_load),
    .A2 (lut_out),
    .B  (early_load),
    .Y  (load_n)
  );

  INVx1_ASAP7_75t_L u_load (
    .A (load_n),
    .Y (load)
  );

  // CHOICE
  NAND2x1_ASAP7_75t_L u_load_term (
    .A (load),
    .B (selected),
    .Y (load_term_n)
  );

  NAND2x1_ASAP7_75t_L u_keep_term (
    .A (load_n),
    .B (q),
    .Y (keep_term_n)
  );

  // RESET LAST
  AOI21x1_ASAP7_75t_L u_next (
    .A1 (load_term_n),
    .A2 (keep_term_n),
    .B  (reset),
    .Y  (next)
  );

endmodule
