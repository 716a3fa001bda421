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

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_flop
      wire [1:0] data_select = config_bits[2 * k +: 2];
      wire [1:0] enable_select = config_bits[16 + 2 * k +: 2];
      wire [3:0] data_choices;
      wire [3:0] enable_choices;
      wire       load;
      wire [3:0] take;
      wire       keep;

      // DATA SELECT
      assign data_choices[0] = element_out[k];
      assign data_choices[1] = element_out[(k + 1) % 8];
      assign data_choices[2] = element_out[(k + 4) % 8];
      assign data_choices[3] = element_out[(k + 5) % 8];

      // ENABLE SELECT
      assign enable_choices[0] = 1'b1;
      assign enable_choices[1] = load_input;
      assign enable_choices[2] = element_out[3];
      assign enable_choices[3] = 1'b0;

      assign load = enable_choices[enable_select];

      // INPUT GATES
      // The data select, the load and the synchronous reset are folded into
      // one gate term for each choice and one for the flop's own output, so
      // that an element output reaches D through a single and-or.
      assign take = (4'b0001 << data_select) & {4{load & rst_n}};
      assign keep = !load && rst_n;

      efpga_flop_input u_input (
        .take   (take),
        .data   (data_choices),
        .keep   (keep),
        .q      (flop_q[k]),
        .next   (flop_d[k])
      );
    end
  endgenerate

  always @(posedge clk)
    flop_q <= flop_d;

endmodule

// And-or at a flop's D input, at most one of whose gate terms is high. It is
// built from cells so that an element output stays two gates from D: left
// to technology mapping, the same function put it four gates away (an
// inverter, OA211, AOI211 and OA21 on every failing capture path of the
// first routed tiles).
module efpga_flop_input (
  input  [3:0] take,
  input  [3:0] data,
  input        keep,
  input        q,
  output       next
);

  wire low_pair;
  wire high_pair;
  wire own;

  AOI22x1_ASAP7_75t_L u_low_pair (
    .A1 (take[0]),
    .A2 (data[0]),
    .B1 (take[1]),
    .B2 (data[1]),
    .Y  (low_pair)
  );

  AOI22x1_ASAP7_75t_L u_high_pair (
    .A1 (take[2]),
    .A2 (data[2]),
    .B1 (take[3]),
    .B2 (data[3]),
    .Y  (high_pair)
  );

  NAND2x1_ASAP7_75t_L u_own (
    .A (keep),
    .B (q),
    .Y (own)
  );

  NAND3x1_ASAP7_75t_L u_next (
    .A (low_pair),
    .B (high_pair),
    .C (own),
    .Y (next)
  );

endmodule
