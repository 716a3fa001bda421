// Frame engine that executes configuration commands in the fabric clock domain.
module efpga_frame_engine (
  input             clk,
  input             reset_n,             // fabric reset
  input             command_reset_n,     // fabric or ring reset
  input             power_on_reset_n,

  input             fifo_valid,
  input      [33:0] fifo_data,
  input             test_fail,

  output reg [31:0] cfg_data,
  output reg [8:0]  cfg_shift,           // bit 8 is the top's own lanes
  output reg        route_en,
  output reg        clear_flags,
  output reg [4:0]  status
);

  localparam [1:0] CLEAR_FLAGS = 2'd0;
  localparam [1:0] LOAD_START = 2'd1;
  localparam [1:0] FRAME = 2'd2;
  localparam [1:0] ENABLE = 2'd3;

  // COMMAND REGISTER
  reg        command_valid_q;
  reg [1:0]  command_code_q;
  reg [31:0] command_word_q;

  always @(posedge clk) begin
    if (!command_reset_n)
      command_valid_q <= 1'b0;
    else
      command_valid_q <= fifo_valid;
  end

  always @(posedge clk) begin
    if (fifo_valid) begin
      command_code_q <= fifo_data[33:32];
      command_word_q <= fifo_data[31:0];
    end
  end

  // DECODE
  wire load_start;
  wire frame;
  wire enable;
  wire clear;

  assign load_start = command_valid_q && command_code_q == LOAD_START;
  assign frame = command_valid_q && command_code_q == FRAME;
  assign enable = command_valid_q && command_code_q == ENABLE;
  assign clear = command_valid_q && command_code_q == CLEAR_FLAGS;

  // LOAD STATE
  reg       loading_q;
  reg [8:0] mask_q;

  always @(posedge clk) begin
    if (!command_reset_n)
      loading_q <= 1'b0;
    else if (load_start)
      loading_q <= 1'b1;
    else if (enable)
      loading_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (load_start)
      mask_q <= command_word_q[8:0];
  end

  // CONFIGURATION-VALID STATE
  reg valid_q;
  reg aborted_q;

  // Only a power-on reset clears these, so a reset of one domain leaves the record of the
  // last load in place and the enable can be sent again without a reload.
  always @(posedge clk) begin
    if (!power_on_reset_n) begin
      valid_q <= 1'b0;
      aborted_q <= 1'b0;
    end else if (load_start) begin
      valid_q <= 1'b0;
      aborted_q <= 1'b1;
    end else if (enable && loading_q) begin
      valid_q <= 1'b1;
      aborted_q <= 1'b0;
    end
  end

  // LANE DRAIN
  // A frame's shift reaches the lane flops two fab_clk edges after cfg_shift:
  // cfg_shift is registered again beside the lanes' clock gates, and the
  // gated clock shifts the lanes at the next edge. route_en must rise at an
  // edge after that one, so an enable that comes sooner after the last frame
  // waits here until the count is back at 0.
  // The lanes' copy of cfg_shift has no reset, so a shift once started
  // reaches the lanes whatever reset comes. The count therefore starts only
  // where cfg_shift starts (outside the command reset) and is cleared only
  // by the fabric reset, like the pending enable and route_en: a ring reset
  // alone leaves it running.
  localparam [1:0] DRAIN_CYCLES = 2'd2;

  reg [1:0] drain_q;

  always @(posedge clk) begin
    if (!reset_n)
      drain_q <= 2'd0;
    else if (command_reset_n && frame && loading_q)
      drain_q <= DRAIN_CYCLES;
    else if (drain_q != 2'd0)
      drain_q <= drain_q - 2'd1;
  end

  // ROUTING ENABLE
  // An accepted enable is held in enable_pending_q while the lanes drain.
  wire enable_request = enable && (loading_q || valid_q);
  wire lanes_idle = drain_q == 2'd0;
  reg  enable_pending_q;

  always @(posedge clk) begin
    if (!reset_n)
      enable_pending_q <= 1'b0;
    else if (load_start || lanes_idle)
      enable_pending_q <= 1'b0;
    else if (enable_request)
      enable_pending_q <= 1'b1;
  end

  always @(posedge clk) begin
    if (!reset_n)
      route_en <= 1'b0;
    else if (load_start)
      route_en <= 1'b0;
    else if ((enable_request || enable_pending_q) && lanes_idle)
      route_en <= 1'b1;
  end

  // FRAME OUTPUT
  always @(posedge clk) begin
    if (frame && loading_q)
      cfg_data <= command_word_q;
  end

  always @(posedge clk) begin
    if (!command_reset_n)
      cfg_shift <= 9'd0;
    else if (frame && loading_q)
      cfg_shift <= mask_q;
    else
      cfg_shift <= 9'd0;
  end

  // FLAG CLEAR
  always @(posedge clk) begin
    if (!command_reset_n)
      clear_flags <= 1'b0;
    else
      clear_flags <= clear;
  end

  // STATUS WORD
  // Registered here so that every bit crosses to the ring clock from a single flop.
  always @(posedge clk) begin
    status <= {test_fail, route_en, aborted_q && !loading_q, loading_q, valid_q};
  end

endmodule
