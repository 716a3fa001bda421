// The flop bank as frozen at commit 58cea05, kept as the reference of
// scripts/flop_bank_equiv.sh, which proves that the flop bank of rtl/ has the
// same outputs and state from every state. It is not part of any design.
// Shared bank of eight user flops in a cluster.
module efpga_flop_bank_freeze (
  input             clk,
  input             rst_n,         // synchronous, active low
  input      [7:0]  element_out,
  input             load_input,    // cluster input 15
  input      [31:0] config_bits,   // data selects 15:0, enable selects 31:16
  output reg [7:0]  flop_q
);

  wire [7:0] flop_next;

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_flop
      wire [1:0] data_select = config_bits[2 * k +: 2];
      wire [1:0] enable_select = config_bits[16 + 2 * k +: 2];
      wire [3:0] data_choices;
      wire [3:0] enable_choices;
      wire       load;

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
      assign flop_next[k] = load ? data_choices[data_select] : flop_q[k];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      flop_q <= 8'd0;
    else
      flop_q <= flop_next;
  end

endmodule
