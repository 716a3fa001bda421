// Four-entry command FIFO from the ring clock to the fabric clock.
module efpga_async_fifo #(
  parameter WIDTH = 34
) (
  input              write_clk,
  input              write_reset_n,
  input              write_enable,
  input  [WIDTH-1:0] write_data,
  output             write_full,

  input              read_clk,
  input              read_reset_n,
  output             read_ready,           // read side out of reset, write pointer seen at zero
  output             read_valid,
  output [WIDTH-1:0] read_data
);

  // POINTERS
  reg  [2:0] write_binary_q;
  reg  [2:0] write_gray_q;
  reg  [2:0] read_binary_q;
  reg  [2:0] read_gray_q;
  wire [2:0] write_binary_next;
  wire [2:0] read_binary_next;
  wire [2:0] write_gray_sync;      // write pointer in the read domain
  wire [2:0] read_gray_sync;       // read pointer in the write domain

  assign write_binary_next = write_binary_q + 3'd1;
  assign read_binary_next = read_binary_q + 3'd1;

  // STORAGE
  wire [WIDTH-1:0] entry [0:3];

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      reg [WIDTH-1:0] data_q;

      always @(posedge write_clk) begin
        if (write_enable && write_binary_q[1:0] == i)
          data_q <= write_data;
      end

      assign entry[i] = data_q;
    end
  endgenerate

  // WRITE SIDE
  efpga_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  always @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_binary_q <= 3'd0;
      write_gray_q <= 3'd0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // write_reset_n is read_ready synchronized to write_clk. The read pointer reached zero at
  // least a read_clk cycle before read_ready rose, so its copy here is current by then.
  assign write_full = write_gray_q == {~read_gray_sync[2:1], read_gray_sync[0]};

  // READ SIDE
  efpga_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  always @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary_q <= 3'd0;
      read_gray_q <= 3'd0;
    end else if (read_valid) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // The read side stays in reset until it sees the write pointer at zero, because a reset can
  // leave a stale pointer in the synchronizer and moves a Gray pointer by more than one bit.
  // read_reset_n comes from a two-flop reset synchronizer, so the first sample checked here
  // was taken after the reset input rose. No write can race that zero, because the write
  // side is held in reset until read_ready has crossed to write_clk.
  efpga_reset_sync #(
    .STAGES (1)
  ) u_read_reset_sync (
    .clk         (read_clk),
    .reset_in_n  (read_reset_n),
    .release_in  (read_ready || write_gray_sync == 3'd0),
    .reset_out_n (read_ready)
  );

  assign read_valid = read_ready && read_gray_q != write_gray_sync;
  assign read_data = entry[read_binary_q[1:0]];

endmodule
