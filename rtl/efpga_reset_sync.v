// Reset synchronizer with asynchronous assertion and synchronous release.
module efpga_reset_sync #(
  parameter STAGES = 2
) (
  input  clk,
  input  reset_in_n,
  input  release_in,       // shifted in after the reset, so the release follows it
  output reset_out_n
);

  reg [STAGES-1:0] stage_q;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      stage_q <= {STAGES{1'b0}};
    else
      stage_q <= (stage_q << 1) | release_in;
  end

  assign reset_out_n = stage_q[STAGES-1];

endmodule
