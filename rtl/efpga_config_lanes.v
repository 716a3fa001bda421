// Configuration lanes loaded one frame word at a time.
module efpga_config_lanes #(
  parameter       BITS         = 5012,
  parameter       PHASE0_FLOPS = 224,
  parameter       PHASE3_FLOPS = 0,
  parameter [3:0] PHASE_ENABLE = 4'b1111,
  // 0: one cfg_shift register drives every group's clock gate. 1: each
  // group has its own copy beside its gate, for lanes spread over a die,
  // where one register's enable net cannot reach every gate in a cycle.
  parameter       SHIFT_PER_GROUP = 0
) (
  input  [3:0]      clk_phase,
  input             test_mode,
  input  [31:0]     cfg_data,
  input             cfg_shift,
  output [BITS-1:0] config_bits
);

  localparam integer LANE_BITS = (BITS + 31) / 32;
  localparam integer GROUP_BITS = 32;
  localparam integer LANE_GROUPS = (LANE_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam integer GROUPS = 32 * LANE_GROUPS;
  // cfg_data_q and the cfg_shift register, or its copy in every group
  localparam integer INPUT_FLOPS = SHIFT_PER_GROUP ? 32 + GROUPS : 33;

  genvar lane;
  genvar group;

  // LANE AND GROUP SIZES
  function integer lane_length;
    input integer index;
    begin
      lane_length = BITS - index * LANE_BITS;
      if (lane_length > LANE_BITS)
        lane_length = LANE_BITS;
    end
  endfunction

  function integer group_length;
    input integer index;
    input integer first;
    begin
      group_length = lane_length(index) - first;
      if (group_length > GROUP_BITS)
        group_length = GROUP_BITS;
    end
  endfunction

  // PHASE ASSIGNMENT
  // Groups are dealt in lane and position order, each to the enabled phase
  // that holds the fewest flops so far, ties going to the lower phase. The
  // result packs two bits per group, lane k group g at 2 (k LANE_GROUPS + g).
  function [2*GROUPS-1:0] group_phases;
    input integer phase0_start;
    integer index;
    integer first;
    integer slot;
    integer size;
    integer best;
    integer best_count;
    integer count_0;
    integer count_1;
    integer count_2;
    integer count_3;
    begin
      count_0 = phase0_start;
      count_1 = 0;
      count_2 = 0;
      count_3 = PHASE3_FLOPS;
      group_phases = 0;
      for (index = 0; index < 32; index = index + 1) begin
        for (first = 0; first < lane_length(index); first = first + GROUP_BITS) begin
          slot = index * LANE_GROUPS + first / GROUP_BITS;
          size = group_length(index, first);
          best = -1;
          best_count = 0;
          if (PHASE_ENABLE[0]) begin
            best = 0;
            best_count = count_0;
          end
          if (PHASE_ENABLE[1] && (best < 0 || count_1 < best_count)) begin
            best = 1;
            best_count = count_1;
          end
          if (PHASE_ENABLE[2] && (best < 0 || count_2 < best_count)) begin
            best = 2;
            best_count = count_2;
          end
          if (PHASE_ENABLE[3] && (best < 0 || count_3 < best_count)) begin
            best = 3;
            best_count = count_3;
          end

          if (best == 0)
            count_0 = count_0 + size;
          if (best == 1)
            count_1 = count_1 + size;
          if (best == 2)
            count_2 = count_2 + size;
          if (best == 3)
            count_3 = count_3 + size;

          group_phases[2 * slot +: 2] = best[1:0];
        end
      end
    end
  endfunction

  localparam [2*GROUPS-1:0] GROUP_PHASE = group_phases(PHASE0_FLOPS + INPUT_FLOPS);

  // INPUT REGISTERS
  // These stay out of the user reset, which is held through every load.
  reg [31:0] cfg_data_q;
  reg        cfg_shift_q;

  always @(posedge clk_phase[0]) begin
    cfg_data_q <= cfg_data;
    cfg_shift_q <= cfg_shift;
  end

  // LANES
  // Every lane must hold at least two bits. Each group of up to 32 positions
  // has its own clock gate, open for one edge per frame and all through test.
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      localparam integer LENGTH = lane_length(lane);

      wire [LENGTH-1:0] lane_bits;
      wire [LENGTH-1:0] shift_in = {lane_bits[LENGTH-2:0], cfg_data_q[lane]};

      for (group = 0; group * GROUP_BITS < LENGTH; group = group + 1) begin : g_group
        localparam integer FIRST = group * GROUP_BITS;
        localparam integer SIZE = group_length(lane, FIRST);
        localparam [1:0] PHASE = GROUP_PHASE[2 * (lane * LANE_GROUPS + group) +: 2];

        wire            gated_clk;
        reg  [SIZE-1:0] lane_q;

        // The copies load the same input on the same edge as the shared
        // register, so every gate sees the same enable in every cycle. The
        // keep attribute stops synthesis from merging them back into one.
        wire group_shift;

        if (SHIFT_PER_GROUP) begin : g_shift
          reg shift_q;

          (* keep *)
          always @(posedge clk_phase[0])
            shift_q <= cfg_shift;

          assign group_shift = shift_q;
        end else begin : g_shared
          assign group_shift = cfg_shift_q;
        end

        efpga_clock_gate u_clock_gate (
          .clk         (clk_phase[PHASE]),
          .enable      (group_shift),
          .test_enable (test_mode),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk)
          lane_q <= shift_in[FIRST +: SIZE];

        assign lane_bits[FIRST +: SIZE] = lane_q;
      end

      assign config_bits[lane * LANE_BITS +: LENGTH] = lane_bits;
    end
  endgenerate

endmodule
