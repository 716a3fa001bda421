// Wilton switch block driving the outgoing tracks of one cluster.
module efpga_switch_block (
  input  [63:0]  track_in,      // 16 per side, N E S W
  input  [7:0]   cluster_out,
  input          route_en,
  input  [127:0] config_bits,   // two select bits per outgoing track
  output [63:0]  track_out
);

  wire route_off = ~route_en;

  genvar side;
  genvar track;

  generate
    for (side = 0; side < 4; side = side + 1) begin : g_side
      for (track = 0; track < 16; track = track + 1) begin : g_track
        localparam integer INDEX = 16 * side + track;

        wire [3:0] choices;
        wire [3:0] select;

        // WILTON PATTERN
        localparam integer NEXT_TRACK = (side == 1) ? (30 - track) % 16
                                      : (side == 3) ? (16 - track) % 16
                                      : (track + 1) % 16;
        localparam integer PREVIOUS_TRACK = (side == 0) ? (16 - track) % 16
                                          : (side == 2) ? (30 - track) % 16
                                          : (track + 15) % 16;

        assign choices[0] = track_in[16 * ((side + 2) % 4) + track];
        assign choices[1] = track_in[16 * ((side + 1) % 4) + NEXT_TRACK];
        assign choices[2] = track_in[16 * ((side + 3) % 4) + PREVIOUS_TRACK];
        assign choices[3] = cluster_out[track % 8];

        // The decode runs from static configuration bits, so it stays off the hop path.
        assign select = 4'b0001 << config_bits[2 * INDEX +: 2];

        efpga_mux_cut u_sb_cut (
          .data      (choices),
          .select    (select),
          .force_low (route_off),
          .out       (track_out[INDEX])
        );
      end
    end
  endgenerate

endmodule
