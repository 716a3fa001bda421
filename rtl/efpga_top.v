// Top level of the eight-tile fabric with its spine, I/O band and configuration controller.
module efpga_top (
  input          fab_clk,
  input          ring_clk,
  input          scan_clk_0,
  input          scan_clk_1,
  input          scan_clk_2,
  input          scan_clk_3,
  input          fab_rst_n,
  input          ring_rst_n,

  input  [127:0] soc_in,
  output [127:0] soc_out,
  output         soc_cfg_done,
  output         soc_test_fail,

  input          ring_in_valid,
  input          ring_in_start,
  input  [7:0]   ring_in_data,
  output         ring_out_valid,
  output         ring_out_start,
  output [7:0]   ring_out_data,

  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // PHASE CLOCKS
  wire phase_0_clk;
  wire phase_3_clk;
  wire ring_domain_clk;

  efpga_clock_mux u_clock_mux_phase_0 (
    .functional_clk (fab_clk),
    .test_clk       (scan_clk_0),
    .test_mode      (test_mode),
    .clk            (phase_0_clk)
  );

  efpga_clock_mux u_clock_mux_phase_3 (
    .functional_clk (fab_clk),
    .test_clk       (scan_clk_3),
    .test_mode      (test_mode),
    .clk            (phase_3_clk)
  );

  // The ring domain takes the last phase in test so that its flops can close the chains.
  efpga_clock_mux u_clock_mux_ring (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk_3),
    .test_mode      (test_mode),
    .clk            (ring_domain_clk)
  );

  // CONFIGURATION CONTROLLER
  wire [63:0] flags;
  wire        test_fail;
  wire [31:0] cfg_data;
  wire [8:0]  cfg_shift;
  wire        route_en;
  wire        clear_flags;
  wire        fab_reset_n;

  efpga_config_controller u_config_controller (
    .fab_clk        (phase_3_clk),
    .ring_clk       (ring_domain_clk),
    .fab_rst_n      (fab_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .flags          (flags),
    .test_fail      (test_fail),
    .cfg_data       (cfg_data),
    .cfg_shift      (cfg_shift),
    .route_en       (route_en),
    .clear_flags    (clear_flags),
    .fab_reset_n    (fab_reset_n)
  );

  // Scan shifts the frame engine's flops, so the flag is masked in test mode as the tiles' route_en is.
  assign soc_cfg_done = route_en & ~test_mode;

  // TOP CONFIGURATION
  wire [3263:0] top_config;

  efpga_config_lanes #(
    .BITS         (3264),
    .PHASE0_FLOPS (322),            // I/O band
    .PHASE3_FLOPS (435),            // controller and ring, reset synchronizers left out
    .PHASE_ENABLE (4'b1001),
    .SHIFT_PER_GROUP (1)            // the lanes span the die
  ) u_config_lanes (
    .clk_phase   ({phase_3_clk, 1'b0, 1'b0, phase_0_clk}),
    .test_mode   (test_mode),
    .cfg_data    (cfg_data),
    .cfg_shift   (cfg_shift[8]),
    .config_bits (top_config)
  );

  // I/O BAND
  wire [127:0] north_bus;
  wire [127:0] south_bus;
  wire         user_reset_n;

  efpga_io_band u_io_band (
    .clk            (phase_0_clk),
    .fab_reset_n    (fab_reset_n),
    .route_en       (route_en),
    .soc_in         (soc_in),
    .soc_out        (soc_out),
    .north_bus      (north_bus),
    .south_bus      (south_bus),
    .input_config   (top_config[3199:2816]),
    .checker_enable (top_config[3263:3200]),
    .clear_flags    (clear_flags),
    .flags          (flags),
    .test_fail      (test_fail),
    .user_reset_n   (user_reset_n)
  );

  assign soc_test_fail = test_fail;

  // SPINE
  wire [511:0] tile_trk_in;
  wire [511:0] tile_trk_out;

  efpga_spine u_spine (
    .north_in     (north_bus),
    .south_out    (south_bus),
    .tile_trk_out (tile_trk_out),
    .tile_trk_in  (tile_trk_in),
    .config_bits  (top_config[2815:0])
  );

  // TILES
  wire tile_route_en;

  assign tile_route_en = route_en & ~test_mode;

  efpga_tile u_tile_0 (
    .fab_clk    (fab_clk),
    .scan_clk_0 (scan_clk_0),
    .scan_clk_1 (scan_clk_1),
    .scan_clk_2 (scan_clk_2),
    .scan_clk_3 (scan_clk_3),
    .fab_rst_n  (user_reset_n),
    .route_en   (tile_route_en),
    .trk_in     (tile_trk_in[63:0]),
    .trk_out    (tile_trk_out[63:0]),
    .cfg_data   (cfg_data),
    .cfg_shift  (cfg_shift[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  efpga_tile u_tile_1 (
    .fab_clk    (fab_clk),
    .scan_clk_0 (scan_clk_0),
    .scan_clk_1 (scan_clk_1),
    .scan_clk_2 (scan_clk_2),
    .scan_clk_3 (scan_clk_3),
    .fab_rst_n  (user_reset_n),
    .route_en   (tile_route_en),
    .trk_in     (tile_trk_in[127:64]),
    .trk_out    (tile_trk_out[127:64]),
    .cfg_data   (cfg_data),
    .cfg_shift  (cfg_shift[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  efpga_tile u_tile_2 (
    .fab_clk    (fab_clk),
    .scan_clk_0 (scan_clk_0),
    .scan_clk_1 (scan_clk_1),
    .scan_clk_2 (scan_clk_2),
    .scan_clk_3 (scan_clk_3),
    .fab_rst_n  (user_reset_n),
    .route_en   (tile_route_en),
    .trk_in     (tile_trk_in[191:128]),
    .trk_out    (tile_trk_out[191:128]),
    .cfg_data   (cfg_data),
    .cfg_shift  (cfg_shift[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  efpga_tile u_tile_3 (
    .fab_clk    (fab_clk),
    .scan_clk_0 (scan_clk_0),
    .scan_clk_1 (scan_clk_1),
    .scan_clk_2 (scan_clk_2),
    .scan_clk_3 (scan_clk_3),
    .fab_rst_n  (user_reset_n),
    .route_en   (tile_route_en),
    .trk_in     (tile_trk_in[255:192]),
    .trk_out    (tile_trk_out[255:192]),
    .cfg_data   (cfg_data),
    .cfg_shift  (cfg_shift[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  efpga_tile u_tile_4 (
    .fab_clk    (fab_clk),
    .scan_clk_0 (scan_clk_0),
    .scan_clk_1 (scan_clk_1),
    .scan_clk_2 (scan_clk_2),
    .scan_clk_3 (scan_clk_3),
    .fab_rst_n  (user_reset_n),
    .route_en   (tile_route_en),
    .trk_in     (tile_trk_in[319:256]),
    .trk_out    (tile_trk_out[319:256]),
    .cfg_data   (cfg_data),
    .cfg_shift  (cfg_shift[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  efpga_tile u_tile_5 (
    .fab_clk    (fab_clk),
    .scan_clk_0 (scan_clk_0),
    .scan_clk_1 (scan_clk_1),
    .scan_clk_2 (scan_clk_2),
    .scan_clk_3 (scan_clk_3),
    .fab_rst_n  (user_reset_n),
    .route_en   (tile_route_en),
    .trk_in     (tile_trk_in[383:320]),
    .trk_out    (tile_trk_out[383:320]),
    .cfg_data   (cfg_data),
    .cfg_shift  (cfg_shift[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  efpga_tile u_tile_6 (
    .fab_clk    (fab_clk),
    .scan_clk_0 (scan_clk_0),
    .scan_clk_1 (scan_clk_1),
    .scan_clk_2 (scan_clk_2),
    .scan_clk_3 (scan_clk_3),
    .fab_rst_n  (user_reset_n),
    .route_en   (tile_route_en),
    .trk_in     (tile_trk_in[447:384]),
    .trk_out    (tile_trk_out[447:384]),
    .cfg_data   (cfg_data),
    .cfg_shift  (cfg_shift[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  efpga_tile u_tile_7 (
    .fab_clk    (fab_clk),
    .scan_clk_0 (scan_clk_0),
    .scan_clk_1 (scan_clk_1),
    .scan_clk_2 (scan_clk_2),
    .scan_clk_3 (scan_clk_3),
    .fab_rst_n  (user_reset_n),
    .route_en   (tile_route_en),
    .trk_in     (tile_trk_in[511:448]),
    .trk_out    (tile_trk_out[511:448]),
    .cfg_data   (cfg_data),
    .cfg_shift  (cfg_shift[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

endmodule
