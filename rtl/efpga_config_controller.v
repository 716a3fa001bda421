// Configuration controller joining the register ring to the frame engine.
module efpga_config_controller (
  input         fab_clk,
  input         ring_clk,
  input         fab_rst_n,
  input         ring_rst_n,

  input         ring_in_valid,
  input         ring_in_start,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output        ring_out_start,
  output [7:0]  ring_out_data,

  input  [63:0] flags,
  input         test_fail,

  output [31:0] cfg_data,
  output [8:0]  cfg_shift,
  output        route_en,
  output        clear_flags,
  output        fab_reset_n
);

  // FABRIC RESETS
  wire fab_command_sync_n;
  wire power_on_reset_n;
  wire command_reset_n;

  efpga_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .reset_in_n  (fab_rst_n),
    .release_in  (1'b1),
    .reset_out_n (fab_reset_n)
  );

  // Either reset input resets the commands. The FIFO's read side then releases them
  // (command_reset_n) once it has seen the write pointer at zero.
  efpga_reset_sync u_command_reset_sync (
    .clk         (fab_clk),
    .reset_in_n  (fab_rst_n & ring_rst_n),
    .release_in  (1'b1),
    .reset_out_n (fab_command_sync_n)
  );

  // Power-on is both reset inputs low together.
  efpga_reset_sync u_power_on_reset_sync (
    .clk         (fab_clk),
    .reset_in_n  (fab_rst_n | ring_rst_n),
    .release_in  (1'b1),
    .reset_out_n (power_on_reset_n)
  );

  // RING RESETS
  wire ring_reset_n;
  wire ring_command_reset_n;

  efpga_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .release_in  (1'b1),
    .reset_out_n (ring_reset_n)
  );

  // The ring side takes commands only once the fab_clk side has left the same reset. Either
  // reset input clears this synchronizer at once, so a release seen here cannot be one from
  // before the reset, even with fab_clk stopped.
  efpga_reset_sync u_ring_command_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (fab_rst_n & ring_rst_n),
    .release_in  (command_reset_n),
    .reset_out_n (ring_command_reset_n)
  );

  // STATUS CROSSING
  wire [4:0]  status;
  wire [4:0]  ring_status;
  wire [63:0] ring_flags;

  efpga_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk (ring_clk),
    .d   (status),
    .q   (ring_status)
  );

  efpga_sync #(
    .WIDTH (64)
  ) u_flag_sync (
    .clk (ring_clk),
    .d   (flags),
    .q   (ring_flags)
  );

  // RING NODE
  wire        fifo_full;
  wire        command_write;
  wire [33:0] command_data;

  efpga_ring_node u_ring_node (
    .clk            (ring_clk),
    .reset_n        (ring_reset_n),
    .fabric_reset_n (ring_command_reset_n),
    .fifo_full      (fifo_full),
    .status         (ring_status),
    .flags          (ring_flags),
    .in_valid       (ring_in_valid),
    .in_start       (ring_in_start),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_start      (ring_out_start),
    .out_data       (ring_out_data),
    .command_write  (command_write),
    .command_data   (command_data)
  );

  // COMMAND FIFO
  wire        fifo_valid;
  wire [33:0] fifo_data;

  efpga_async_fifo #(
    .WIDTH (34)
  ) u_command_fifo (
    .write_clk     (ring_clk),
    .write_reset_n (ring_command_reset_n),
    .write_enable  (command_write),
    .write_data    (command_data),
    .write_full    (fifo_full),
    .read_clk      (fab_clk),
    .read_reset_n  (fab_command_sync_n),
    .read_ready    (command_reset_n),
    .read_valid    (fifo_valid),
    .read_data     (fifo_data)
  );

  // FRAME ENGINE
  efpga_frame_engine u_frame_engine (
    .clk              (fab_clk),
    .reset_n          (fab_reset_n),
    .command_reset_n  (command_reset_n),
    .power_on_reset_n (power_on_reset_n),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .test_fail        (test_fail),
    .cfg_data         (cfg_data),
    .cfg_shift        (cfg_shift),
    .route_en         (route_en),
    .clear_flags      (clear_flags),
    .status           (status)
  );

endmodule
