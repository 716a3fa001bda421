`timescale 1ns/1ps

module efpga_tb;

  // RING COMMANDS
  localparam logic [3:0] NODE            = 4'd1;
  localparam logic [2:0] OP_LOAD_START   = 3'd1;
  localparam logic [2:0] OP_FRAME        = 3'd2;
  localparam logic [2:0] OP_ENABLE       = 3'd3;
  localparam logic [2:0] OP_CLEAR_FLAGS  = 3'd4;
  localparam logic [2:0] OP_READ_STATUS  = 3'd5;
  localparam logic [2:0] OP_READ_LOW     = 3'd6;
  localparam logic [2:0] OP_READ_HIGH    = 3'd7;

  localparam int MAX_PACKETS = 512;
  localparam int SWEEP_STEPS = 15;
  localparam int MAX_CYCLES  = 6144;
  localparam int QUIET_AFTER = 4;      // fab cycles from route_en low until user flops must read 0
  localparam int SETTLE      = 10;     // ring cycles for a command to reach the status word
  localparam int RING_RETRIES = 40;
  localparam real WATCHDOG_NS = 60000.0;
  localparam real LOAD_SLOWDOWN = 4.0;   // fab_clk period multiplier while frames stream in

  // PORTS
  logic         fab_clk = 0;
  logic         ring_clk = 0;
  logic         scan_clk_0 = 0;
  logic         scan_clk_1 = 0;
  logic         scan_clk_2 = 0;
  logic         scan_clk_3 = 0;
  logic         fab_rst_n = 0;
  logic         ring_rst_n = 0;
  logic [127:0] soc_in = '0;
  wire  [127:0] soc_out;
  wire          soc_cfg_done;
  wire          soc_test_fail;
  logic         ring_in_valid = 0;
  logic         ring_in_start = 0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_start;
  wire  [7:0]   ring_out_data;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  efpga_top dut (.*);

  // CLOCKS
  real fab_period = 1.111;
  real fab_high;
  real cycle_period;
  bit  fab_running = 1;
  bit  ring_running = 1;
  bit  loading_clock = 0;

  // While frames stream in, fab_clk runs at a quarter of its rate to shorten the runs. The frame
  // engine still takes a command every fab cycle, four times as often as the ring delivers one.
  initial begin
    void'($value$plusargs("period_ns=%f", fab_period));
    forever begin
      cycle_period = loading_clock ? LOAD_SLOWDOWN * fab_period : fab_period;
      fab_high = $floor(cycle_period * 500.0) / 1000.0;
      #(fab_high) fab_clk = fab_running;
      #(cycle_period - fab_high) fab_clk = 0;
    end
  end

  // ring_clk starts at an odd offset so that its edges drift across fab_clk
  initial begin
    #0.37;
    forever begin
      #2.0 ring_clk = ring_running;
      #2.0 ring_clk = 0;
    end
  end

  // VECTORS
  string       vector_set;
  logic [39:0] load_stream [MAX_PACKETS];
  logic [127:0] stimulus [MAX_CYCLES];
  logic [131:0] expected [MAX_CYCLES];
  logic [63:0] selftest_flags [3];
  logic [23:0] latency_routes [4];
  logic [15:0] capture_at [1];
  int          packets;
  int          cycles;

  task automatic read_vectors(input string name);
    vector_set = name;
    for (int index = 0; index < MAX_CYCLES; index++) expected[index] = '0;
    for (int index = 0; index < MAX_PACKETS; index++) load_stream[index] = '0;
    $readmemh({"tb/vectors/", name, "_load.hex"}, load_stream);
    $readmemh({"tb/vectors/", name, "_in.hex"}, stimulus);
    $readmemh({"tb/vectors/", name, "_out.hex"}, expected);
    packets = 0;
    while (packets < MAX_PACKETS && load_stream[packets] != 0) packets++;
    cycles = 0;
    while (cycles < MAX_CYCLES && expected[cycles][131]) cycles++;
    if (packets == 0 || cycles == 0) error($sformatf("no vectors for %s", name));
  endtask

  function automatic int load_start_index(input int which);
    int found = 0;
    for (int index = 0; index < packets; index++)
      if (load_stream[index][38:36] == OP_LOAD_START) begin
        if (found == which) return index;
        found++;
      end
    return packets;
  endfunction

  // ERRORS
  int    errors = 0;
  string test_name;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  task automatic finish_bench();
`ifdef CONFIGURATION_MONITOR
    configuration_summary();
`endif
    scan_en_summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    error("watchdog time-out");
    finish_bench();
  end

  // SCAN ENABLE MONITOR
  // Sign-off times scan_en to phases 1 to 3 as a two-period multicycle path, which holds only if
  // every change falls in a scan period without pulses. From each change, phase k must not rise
  // again for 2.5 + 1.25 k ns, and phases 1 to 3 must have last risen at least 5 - 1.25 k ns
  // before it. An edge at the instant of a change counts as its last edge, not its next.
  realtime scan_en_changed_at = 0;
  realtime scan_rose_at [4] = '{default: 0};
  bit      scan_has_risen [4] = '{default: 0};
  bit      scan_edge_due [4] = '{default: 0};   // a change waits for this phase's next edge
  int      scan_en_changes = 0;
  localparam real SCAN_TOLERANCE_NS = 0.0005;

  function automatic real scan_quiet_after(input int phase);
    return 2.5 + 1.25 * phase;
  endfunction

  function automatic real scan_quiet_before(input int phase);
    return phase == 0 ? 0.0 : 5.0 - 1.25 * phase;
  endfunction

  always @(scan_en) begin
    scan_en_changes++;
    scan_en_changed_at = $realtime;
    for (int phase = 0; phase < 4; phase++) begin
      if (scan_has_risen[phase] && $realtime - scan_rose_at[phase] < scan_quiet_before(phase) - SCAN_TOLERANCE_NS)
        error($sformatf("scan_en changed %0.3f ns after scan_clk_%0d rose, at least %0.2f ns needed",
                        $realtime - scan_rose_at[phase], phase, scan_quiet_before(phase)));
      scan_edge_due[phase] = 1;
    end
  end

  task automatic scan_phase_rose(input int phase);
    if (scan_edge_due[phase] && $realtime == scan_en_changed_at) begin
      if (phase > 0)
        error($sformatf("scan_clk_%0d rose as scan_en changed, at least %0.2f ns before needed",
                        phase, scan_quiet_before(phase)));
    end else if (scan_edge_due[phase]) begin
      if ($realtime - scan_en_changed_at < scan_quiet_after(phase) - SCAN_TOLERANCE_NS)
        error($sformatf("scan_clk_%0d rose %0.3f ns after scan_en changed at %0.3f ns, at least %0.2f ns needed",
                        phase, $realtime - scan_en_changed_at, scan_en_changed_at, scan_quiet_after(phase)));
      scan_edge_due[phase] = 0;
    end
    scan_rose_at[phase] = $realtime;
    scan_has_risen[phase] = 1;
  endtask

  always @(posedge scan_clk_0) scan_phase_rose(0);
  always @(posedge scan_clk_1) scan_phase_rose(1);
  always @(posedge scan_clk_2) scan_phase_rose(2);
  always @(posedge scan_clk_3) scan_phase_rose(3);

  task automatic scan_en_summary();
    $display("FIGURE scan_en_changes_checked %0d", scan_en_changes);
  endtask

  // FABRIC MONITOR
  bit          judging = 0;          // set once the power-on reset has acted
  bit          done_forbidden = 0;
  bit          done_required = 0;
  int          traffic = -1;         // fab cycles since soc_cfg_done rose
  int          low_cycles = 0;
  longint      correct_bits = 0;
  longint      window_cycles = 0;
  realtime     window_start = 0;
  realtime     window_end = 0;
  logic [127:0] observed [MAX_CYCLES];

  always @(negedge fab_clk) begin
    if (soc_cfg_done === 1'b1) begin
      traffic = traffic < 0 ? 0 : traffic + 1;
      low_cycles = 0;
    end else begin
      traffic = -1;
      low_cycles++;
    end

    if (judging) begin
      if ($isunknown({soc_cfg_done, soc_test_fail, soc_out}))
        error("soc_cfg_done, soc_test_fail or soc_out is unknown");
      if (done_forbidden && soc_cfg_done)
        error("soc_cfg_done rose where the enable must be refused");
      if (done_required && !soc_cfg_done)
        error("soc_cfg_done fell although nothing should stop the fabric");
      if (!soc_cfg_done && low_cycles > QUIET_AFTER && (soc_out != '0 || soc_test_fail))
        error($sformatf("user outputs not held in reset while route_en is low: soc_out %h fail %b",
                        soc_out, soc_test_fail));
      if (traffic >= 2 && traffic - 2 < cycles) compare(traffic - 2);
    end

    // soc_in is random until the release edge, then follows the vectors and holds their last word
    if (traffic >= 1 && traffic - 1 < cycles) soc_in = stimulus[traffic - 1];
    else if (traffic >= 1) soc_in = stimulus[cycles - 1];
    else soc_in = {$urandom, $urandom, $urandom, $urandom};
  end

  task automatic compare(input int index);
    logic [127:0] wrong;
    wrong = soc_out ^ expected[index][127:0];
    if (wrong != '0)
      error($sformatf("%s cycle %0d: soc_out mismatch in bits %h (expected %h, got %h)",
                      vector_set, index, wrong, expected[index][127:0], soc_out));
    if (soc_test_fail !== expected[index][128])
      error($sformatf("%s cycle %0d: soc_test_fail expected %b", vector_set, index, expected[index][128]));
    if (index >= 16) begin
      if (window_cycles == 0) window_start = $realtime;
      window_end = $realtime;
      window_cycles++;
      correct_bits += 128 - $countones(wrong);
    end
    observed[index] = soc_out;
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic wait_done(input bit level, input int limit);
    int waited = 0;
    while (soc_cfg_done !== level) begin
      @(negedge fab_clk);
      if (++waited > limit) begin
        error($sformatf("time-out waiting for soc_cfg_done = %b", level));
        finish_bench();
      end
    end
  endtask

  task automatic wait_traffic(input int index);
    int waited = 0;
    while (traffic < index + 2) begin
      @(negedge fab_clk);
      if (++waited > 4 * MAX_CYCLES) begin
        error($sformatf("time-out waiting for traffic cycle %0d", index));
        finish_bench();
      end
    end
  endtask

`ifdef CONFIGURATION_MONITOR
  // CONFIGURATION MONITOR
  // The flat timing takes no path from a configuration flop in the functional mode, so these flops
  // must change only at fab_clk edges at which route_en is low both before and after. The lanes are
  // read inside the design, which the sign-off bench may not do, so only the project's own build
  // defines CONFIGURATION_MONITOR. Index 8 is the top's own lanes, whose route_en is soc_cfg_done.
  localparam int TILE_CONFIG_BITS = 5012;    // 128 port bits and 12 clusters of 407
  localparam int TOP_CONFIG_BITS = 3264;

  logic [TILE_CONFIG_BITS-1:0] tile_config_last [8];
  logic [TOP_CONFIG_BITS-1:0]  top_config_last;
  logic [8:0]  route_en_last = '0;
  bit          configuration_sampled = 0;
  bit          test_mode_seen = 0;          // test_mode high since the last sample
  longint      configuration_edges = 0;     // fab_clk edges with route_en high before or after
  int          configuration_changes = 0;   // configuration changes at those edges
  int          configuration_loads = 0;     // edges at which a load changed a configuration

  function automatic logic [8:0] route_enables();
    return {soc_cfg_done,
            dut.u_tile_7.route_en, dut.u_tile_6.route_en, dut.u_tile_5.route_en, dut.u_tile_4.route_en,
            dut.u_tile_3.route_en, dut.u_tile_2.route_en, dut.u_tile_1.route_en, dut.u_tile_0.route_en};
  endfunction

  initial begin
    if ($bits(dut.u_tile_0.config_bits) != TILE_CONFIG_BITS || $bits(dut.top_config) != TOP_CONFIG_BITS)
      error("configuration monitor built for other lane lengths than the design's");
  end

  always @(posedge test_mode) test_mode_seen = 1;

  // One fab_clk rising edge lies between two falling edges, so the sample at a falling edge is
  // the value before the next rising edge and after the last one.
  always @(negedge fab_clk) begin
    logic [8:0] route_en_now;
    logic [8:0] changed;
    route_en_now = route_enables();
    changed = {dut.top_config !== top_config_last,
               dut.u_tile_7.config_bits !== tile_config_last[7], dut.u_tile_6.config_bits !== tile_config_last[6],
               dut.u_tile_5.config_bits !== tile_config_last[5], dut.u_tile_4.config_bits !== tile_config_last[4],
               dut.u_tile_3.config_bits !== tile_config_last[3], dut.u_tile_2.config_bits !== tile_config_last[2],
               dut.u_tile_1.config_bits !== tile_config_last[1], dut.u_tile_0.config_bits !== tile_config_last[0]};

    // Lanes shift at scan clock edges in test mode, which this rule does not cover.
    if (test_mode_seen) configuration_sampled = 0;
    test_mode_seen = test_mode;

    if (configuration_sampled && changed != '0) configuration_loads++;

    if (configuration_sampled && (route_en_now | route_en_last) != '0) begin
      configuration_edges++;
      for (int level = 0; level < 9; level++)
        if (changed[level] && (route_en_now[level] || route_en_last[level])) begin
          configuration_changes++;
          error($sformatf("%s configuration changed at a fab_clk edge with route_en %b before and %b after",
                          level == 8 ? "top" : $sformatf("tile %0d", level), route_en_last[level], route_en_now[level]));
        end
    end

    tile_config_last[0] = dut.u_tile_0.config_bits;
    tile_config_last[1] = dut.u_tile_1.config_bits;
    tile_config_last[2] = dut.u_tile_2.config_bits;
    tile_config_last[3] = dut.u_tile_3.config_bits;
    tile_config_last[4] = dut.u_tile_4.config_bits;
    tile_config_last[5] = dut.u_tile_5.config_bits;
    tile_config_last[6] = dut.u_tile_6.config_bits;
    tile_config_last[7] = dut.u_tile_7.config_bits;
    top_config_last = dut.top_config;
    route_en_last = route_en_now;
    configuration_sampled = 1;
  end

  // A run that loads the fabric and checked no edge in user operation has not tested the rule.
  task automatic configuration_summary();
    $display("FIGURE configuration_static_edges %0d", configuration_edges);
    $display("FIGURE configuration_changes_in_use %0d", configuration_changes);
    $display("FIGURE configuration_load_edges %0d", configuration_loads);
    if (test_name != "shift" && configuration_edges == 0)
      error("configuration monitor saw no fab_clk edge with route_en high");
  endtask
`endif

  // RING MASTER
  logic [9:0]  sent_last = '0;       // {valid, start, data} driven at the previous ring step
  bit          ring_judging = 0;
  bit          ring_quiet = 0;       // after a ring reset nothing is forwarded until a header is
  bit          packet_open = 0;
  bit          packet_read = 0;
  int          packet_byte = 0;
  bit          last_ack = 0;
  logic [31:0] read_value = '0;
  int          refusals = 0;

  task automatic ring_step(input bit valid, input bit start, input logic [7:0] data);
    @(negedge ring_clk);
    check_return({ring_out_valid, ring_out_start, ring_out_data});
    ring_in_valid = valid;
    ring_in_start = start;
    ring_in_data  = data;
    sent_last = {valid, start, data};
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_step(0, 0, 8'h00);
  endtask

  function automatic void check_return(input logic [9:0] back);
    logic sent_valid, sent_start;
    logic [7:0] sent_data;
    {sent_valid, sent_start, sent_data} = sent_last;
    if (!ring_judging) return;
    if (!sent_valid) begin
      if (back[9]) error("ring_out_valid without a valid symbol one cycle before");
      return;
    end
    if (ring_quiet) begin
      if (sent_start && back[9]) ring_quiet = 0;
      else begin
        if (back[9]) error("node forwarded a symbol after a ring reset before the next header");
        if (sent_start) last_ack = 0;
        packet_open = 0;
        return;
      end
    end
    if (!back[9] || back[8] !== sent_start) begin
      error($sformatf("symbol %h not forwarded one ring cycle later (got %h)", sent_last, back));
      return;
    end
    if (sent_start) begin
      if (back[6:0] !== sent_data[6:0]) error($sformatf("header %h returned as %h", sent_data, back[7:0]));
      if (sent_data[7] && !back[7]) error("node cleared an ack bit");
      if (!sent_data[7] && back[7] && (sent_data[3:0] != NODE || sent_data[6:4] == 0))
        error($sformatf("node acknowledged header %h", sent_data));
      last_ack = back[7] && !sent_data[7];
      packet_open = 1;
      packet_byte = 0;
      packet_read = last_ack && sent_data[6:4] >= OP_READ_STATUS;
    end else if (packet_open) begin
      if (packet_read) read_value[8 * packet_byte +: 8] = back[7:0];
      else if (back[7:0] !== sent_data) error($sformatf("payload byte %h returned as %h", sent_data, back[7:0]));
      packet_byte++;
      if (packet_byte == 4) packet_open = 0;
    end else if (back[7:0] !== sent_data) begin
      error("stray symbol changed by the node");
    end
  endfunction

  function automatic logic [7:0] header(input logic [2:0] opcode, input logic [3:0] node = NODE,
                                        input bit ack = 0);
    return {ack, opcode, node};
  endfunction

  task automatic send_packet(input logic [7:0] head, input logic [31:0] payload, input int gap = 0);
    ring_step(1, 1, head);
    for (int index = 0; index < 4; index++) begin
      repeat (gap) ring_step(0, 0, 8'h00);
      ring_step(1, 0, payload[8 * index +: 8]);
    end
  endtask

  // A packet that returns without an ack is sent again, as a ring master does.
  task automatic send_until_acked(input logic [7:0] head, input logic [31:0] payload, input bit read = 0);
    for (int tries = 0; tries < RING_RETRIES; tries++) begin
      send_packet(head, payload);
      if (read) ring_idle(1);
      if (last_ack) return;
      refusals++;
    end
    error($sformatf("packet %h %h never acknowledged", head, payload));
  endtask

  task automatic command(input logic [2:0] opcode, input logic [31:0] payload = '0);
    send_until_acked(header(opcode), payload);
  endtask

  task automatic load(input int first, input int count);
    loading_clock = 1;
    for (int index = first; index < first + count; index++)
      send_until_acked(load_stream[index][39:32], load_stream[index][31:0]);
    loading_clock = 0;
  endtask

  task automatic read_register(input logic [2:0] opcode, output logic [31:0] value);
    send_until_acked(header(opcode), 32'h0, 1);
    value = read_value;
  endtask

  task automatic expect_status(input logic [4:0] bits, input string when);
    logic [31:0] status;
    ring_idle(SETTLE);
    read_register(OP_READ_STATUS, status);
    if (status !== {27'b0, bits})
      error($sformatf("%s: status %h, expected %h", when, status, bits));
  endtask

  function automatic logic [4:0] status_bits(input bit valid, input bit loading, input bit aborted,
                                             input bit enabled, input bit fail);
    return {fail, enabled, aborted, loading, valid};
  endfunction

  task automatic enable_and_wait();
    command(OP_ENABLE);
    wait_done(1, 400);
  endtask

  // RESETS
  task automatic power_on();
    fab_rst_n = 0;
    ring_rst_n = 0;
    fab_cycles(QUIET_AFTER + 4);
    judging = 1;
    ring_judging = 1;
    ring_quiet = 1;
    @(negedge fab_clk) fab_rst_n = 1;
    ring_step(0, 0, 8'h00);
    ring_rst_n = 1;
    ring_idle(6);
  endtask

  // Reset of one domain alone, applied at a ring step; the symbol given goes out in the first
  // ring cycle after the reset pin rises.
  task automatic pulse_reset(input bit ring_domain, input int ring_cycles,
                             input bit valid, input bit start, input logic [7:0] data);
    if (ring_domain) begin
      ring_rst_n = 0;
      ring_quiet = 1;
    end else begin
      fab_rst_n = 0;
    end
    ring_idle(ring_cycles);
    @(negedge ring_clk);
    check_return({ring_out_valid, ring_out_start, ring_out_data});
    if (ring_domain) ring_rst_n = 1;
    else fab_rst_n = 1;
    ring_in_valid = valid;
    ring_in_start = start;
    ring_in_data  = data;
    sent_last = {valid, start, data};
  endtask

  // RESET WINDOW
  // A packet must be refused while either domain is in reset, and may be refused only then. The
  // fab_clk side leaves reset at the third fab_clk edge after the later reset input rises, and
  // the node learns of it through a synchronizer on ring_clk, so a header is refused until the
  // third ring_clk edge after that. A header at the first or second ring_clk edge after the
  // release is refused as well. A synchronizer can take one edge more, so refusals are allowed
  // up to the fourth fab_clk edge and the third ring_clk edge after it. A stopped fab_clk counts
  // no edges.
  localparam int FAB_EXIT_EDGES = 3;
  localparam int REFUSAL_FAB_EDGES = 4;
  localparam int REFUSAL_RING_EDGES = 3;

  int  fab_edges_released = 0;       // fab_clk edges since both reset inputs were last high
  int  ring_edges_released = 0;      // ring_clk edges since then
  int  ring_edges_fab_out = 0;       // ring_clk edges since the last fab_clk edge of the window
  bit  header_in_reset = 0;          // the last header was sampled while a domain was in reset
  bit  header_may_refuse = 0;        // the last header was sampled inside the refusal window
  int  header_fab_edges = 0;         // edges since the release when the last header was sampled
  int  header_ring_edges = 0;

  always @(posedge fab_clk or negedge fab_rst_n or negedge ring_rst_n) begin
    if (!fab_rst_n || !ring_rst_n) fab_edges_released = 0;
    else fab_edges_released++;
  end

  always @(posedge ring_clk or negedge fab_rst_n or negedge ring_rst_n) begin
    if (!fab_rst_n || !ring_rst_n) begin
      ring_edges_released = 0;
      ring_edges_fab_out = 0;
    end else if (ring_clk) begin
      ring_edges_released++;
      if (fab_edges_released >= REFUSAL_FAB_EDGES) ring_edges_fab_out++;
    end
    if (ring_clk && ring_in_valid && ring_in_start) begin
      header_fab_edges = fab_edges_released;
      header_ring_edges = ring_edges_released;
      header_in_reset = !fab_rst_n || !ring_rst_n || fab_edges_released < FAB_EXIT_EDGES
                        || ring_edges_released <= 2;
      header_may_refuse = header_in_reset || fab_edges_released < REFUSAL_FAB_EDGES
                          || ring_edges_released <= REFUSAL_RING_EDGES
                          || ring_edges_fab_out <= REFUSAL_RING_EDGES;
    end
  end

  // One try of a host, judged by the window. A refusal is also allowed where the caller says that
  // the FIFO may be full.
  task automatic host_try(input logic [7:0] head, input logic [31:0] payload, input bit full_allowed,
                          output bit refused_wrongly);
    send_packet(head, payload);
    refused_wrongly = !last_ack && !header_may_refuse && !full_allowed;
    if (last_ack && header_in_reset)
      error($sformatf("packet %h %h acknowledged while a domain was in reset (header at %0d fab_clk and %0d ring_clk edges after the release)",
                      head, payload, header_fab_edges, header_ring_edges));
  endtask

  // A host sends a packet again until it is acknowledged.
  task automatic host_send(input logic [7:0] head, input logic [31:0] payload, input bit full_allowed,
                           output bit acked);
    bit refused_wrongly;
    int wrong = 0;
    int tries = 0;
    acked = 0;
    while (tries < RING_RETRIES && !acked) begin
      host_try(head, payload, full_allowed, refused_wrongly);
      acked = last_ack;
      if (refused_wrongly) wrong++;
      tries++;
    end
    if (acked && tries > 1 && !full_allowed)
      $display("- packet %h %h acknowledged at try %0d, header at %0d fab_clk and %0d ring_clk edges after the release",
               head, payload, tries, header_fab_edges, header_ring_edges);
    if (wrong != 0) error($sformatf("packet %h %h refused %0d times with both domains out of reset", head, payload, wrong));
    if (!acked) error($sformatf("packet %h %h never acknowledged", head, payload));
  endtask

  task automatic expect_done(input bit level, input int limit, input string when);
    int waited = 0;
    while (soc_cfg_done !== level && waited < limit) begin
      @(negedge fab_clk);
      waited++;
    end
    if (soc_cfg_done !== level) error($sformatf("%s: soc_cfg_done not %b within %0d fab_clk cycles", when, level, limit));
  endtask

  // Four commands back to back fill an empty FIFO, and each must be acknowledged at its first try.
  task automatic fifo_still_taking(input string when);
    bit refused_wrongly;
    int refused = 0;
    for (int index = 0; index < 4; index++) begin
      host_try(header(OP_ENABLE), 32'h0, 0, refused_wrongly);
      if (!last_ack) refused++;
    end
    if (refused != 0) error($sformatf("%s: %0d of four enables refused by an empty FIFO", when, refused));
  endtask

  // RUNS
  task automatic run_traffic(input string name, input int last = -1);
    read_vectors(name);
    load(0, packets);
    if (refusals != 0) error($sformatf("%0d load packets refused with the fabric idle", refusals));
    enable_and_wait();
    done_required = 1;
    expect_status(status_bits(1, 0, 0, 1, 0), "after the enable");
    wait_traffic(last < 0 ? cycles - 1 : last);
    done_required = 0;
  endtask

  task automatic run_passthrough();
    real rate;
    run_traffic("passthrough");
    rate = window_cycles == 0 ? 0.0 : real'(correct_bits) / real'(window_cycles);
    $display("FIGURE passthrough_bits_per_cycle %0.3f", rate);
    $display("FIGURE passthrough_start_ns %0.3f", window_start);
    $display("FIGURE passthrough_end_ns %0.3f", window_end);
  endtask

  // The workload runs its traffic for longer than the load, so that the user reset is released for
  // most of the run.
  task automatic run_virus();
    run_traffic("virus");
    $display("FIGURE virus_start_ns %0.3f", window_start);
    $display("FIGURE virus_end_ns %0.3f", window_end);
  endtask

  // Registers from soc_in to soc_out on each latency route, from the traffic seen so far.
  task automatic check_latency(input int last);
    int in_bit, out_bit, registers, measured;
    bit aligned;
    for (int route = 0; route < 4; route++) begin
      in_bit = int'(latency_routes[route][23:16]);
      out_bit = int'(latency_routes[route][15:8]);
      registers = int'(latency_routes[route][7:0]);
      measured = 0;
      for (int delay = 0; delay < 10 && measured == 0; delay++) begin
        aligned = 1;
        for (int index = 16; index <= last; index++)
          if (observed[index][out_bit] !== stimulus[index - delay][in_bit]) aligned = 0;
        if (aligned) measured = delay + 1;
      end
      if (measured != registers)
        error($sformatf("soc_in[%0d] to soc_out[%0d]: %0d registers, expected %0d", in_bit, out_bit, measured, registers));
      if (route == 0) begin
        $display("FIGURE soc_to_far_flop_cycles %0d", measured - 1);
        if (measured - 1 > 4) error("SoC input to the far cluster flop takes more than 4 cycles");
      end
    end
  endtask

  task automatic run_functions();
    $readmemh("tb/vectors/latency_routes.hex", latency_routes);
    run_traffic("functions", 250);
    check_latency(250);

    // fab reset alone in mid-traffic; the enable without a reload restarts the counters at 0
    @(negedge ring_clk);
    pulse_reset(0, 3, 0, 0, 8'h00);
    wait_done(0, 40);
    fab_cycles(QUIET_AFTER + 4);
    enable_and_wait();
    done_required = 1;
    expect_status(status_bits(1, 0, 0, 1, 0), "after the enable that follows a fab reset");
    wait_traffic(cycles - 1);
    done_required = 0;
  endtask

  // Tiles loaded, then a load-start that adds the top to the mask: the fabric is partly loaded and
  // any frame that is not dropped after the abort shifts the tiles' and the top's lanes.
  task automatic partial_load(input int tiles);
    load(tiles, packets - tiles);
    command(OP_LOAD_START, 32'h1FF);
    done_forbidden = 1;
    expect_status(status_bits(0, 1, 0, 0, 0), "with the top not loaded");
    fab_cycles(60);
  endtask

  task automatic refused_after_abort(input string when);
    expect_status(status_bits(0, 0, 1, 0, 0), when);
    repeat (3) command(OP_FRAME, 32'hFFFF_FFFF);
    command(OP_ENABLE);
    fab_cycles(60);
    expect_status(status_bits(0, 0, 1, 0, 0), {when, " and an enable"});
    done_forbidden = 0;
  endtask

  task automatic run_reset_fab();
    int tiles;
    read_vectors("sweep_0");
    tiles = load_start_index(1);
    partial_load(tiles);

    // fab reset alone in mid-load, cutting a frame packet, with a frame header in the first ring cycle after it
    ring_step(1, 1, header(OP_FRAME));
    ring_step(1, 0, 8'hFF);
    ring_step(1, 0, 8'hFF);
    pulse_reset(0, 3, 1, 1, header(OP_FRAME));
    for (int index = 0; index < 4; index++) ring_step(1, 0, 8'hFF);
    refused_after_abort("after a fab reset in mid-load");

    load(0, tiles);
    enable_and_wait();
    done_required = 1;
    expect_status(status_bits(1, 0, 0, 1, 0), "after loading the top");
    wait_traffic(200);
    done_required = 0;

    // fab reset alone in mid-traffic, with a status read in the first ring cycle after it
    @(negedge ring_clk);
    pulse_reset(0, 3, 1, 1, header(OP_READ_STATUS));
    for (int index = 0; index < 4; index++) ring_step(1, 0, 8'h00);
    ring_idle(1);
    if (last_ack && read_value[4:0] !== status_bits(1, 0, 0, 0, 0))
      error($sformatf("status read just after a fab reset returned %h", read_value));
    wait_done(0, 10);
    expect_status(status_bits(1, 0, 0, 0, 0), "after a fab reset in mid-traffic");
    enable_and_wait();
    done_required = 1;
    wait_traffic(300);
    done_required = 0;
  endtask

  task automatic run_reset_ring();
    int tiles;
    read_vectors("sweep_1");
    tiles = load_start_index(1);
    partial_load(tiles);

    // ring reset alone in mid-load, cutting a frame packet, with a load-start in the first ring cycle after it
    ring_step(1, 1, header(OP_FRAME));
    ring_step(1, 0, 8'hFF);
    ring_step(1, 0, 8'hFF);
    pulse_reset(1, 3, 1, 1, header(OP_LOAD_START));
    ring_step(1, 0, 8'h00);
    if (last_ack) error("load-start accepted in the first ring cycle after a ring reset");
    ring_step(1, 0, 8'h01);
    ring_step(1, 0, 8'h00);
    ring_step(1, 0, 8'h00);
    refused_after_abort("after a ring reset in mid-load");

    load(0, tiles);
    enable_and_wait();
    done_required = 1;
    wait_traffic(150);

    // ring reset alone in mid-traffic, in the middle of a packet for another node
    ring_step(1, 1, header(OP_READ_STATUS, 4'd2));
    ring_step(1, 0, 8'h11);
    pulse_reset(1, 3, 1, 0, 8'h33);
    ring_step(1, 0, 8'h44);
    ring_idle(3);
    send_packet(header(OP_READ_STATUS, 4'd2), 32'h5566_7788);
    ring_idle(1);
    if (ring_quiet) error("node did not resume forwarding at the next header after a ring reset");
    if (last_ack) error("node acknowledged a packet for node 2");
    expect_status(status_bits(1, 0, 0, 1, 0), "after a ring reset in mid-traffic");
    wait_traffic(300);
    done_required = 0;
  endtask

  task automatic run_ring();
    logic [31:0] low, high;
    bit acks [6];
    read_vectors("selftest");
    $readmemh("tb/vectors/selftest_flags.hex", selftest_flags);

    // power-on: nothing loaded, so the enable is refused
    expect_status(status_bits(0, 0, 0, 0, 0), "at power-on");
    done_forbidden = 1;
    command(OP_ENABLE);
    fab_cycles(40);
    expect_status(status_bits(0, 0, 0, 0, 0), "after an enable at power-on");

    // packets the node must pass unchanged
    send_packet(header(3'd0), 32'h0000_0000);
    if (last_ack) error("opcode 0 acknowledged");
    send_packet(header(OP_READ_STATUS, 4'd2), 32'h5A5A_5A5A);
    if (last_ack) error("packet for node 2 acknowledged");
    send_packet(header(OP_READ_STATUS, NODE, 1), 32'hA5A5_A5A5);
    send_packet(header(OP_LOAD_START, NODE, 1), 32'h1FF);
    ring_idle(1);
    expect_status(status_bits(0, 0, 0, 0, 0), "after an already acknowledged load-start");

    // FIFO full: with fab_clk stopped exactly four of six back-to-back packets are accepted
    @(negedge fab_clk) fab_running = 0;
    for (int index = 0; index < 6; index++) begin
      send_packet(load_stream[index][39:32], load_stream[index][31:0]);
      acks[index] = last_ack;
    end
    ring_idle(1);
    for (int index = 0; index < 6; index++)
      if (acks[index] != (index < 4)) error($sformatf("packet %0d with a full FIFO: ack %b", index, acks[index]));

    // a read takes no FIFO entry: with the FIFO still full, each read opcode is acknowledged at its
    // first try and answered with the power-on value of its register, since no command has run
    for (int opcode = OP_READ_STATUS; opcode <= OP_READ_HIGH; opcode++) begin
      send_packet(header(3'(opcode)), 32'h0);
      ring_idle(1);
      if (!last_ack) error($sformatf("read opcode %0d refused with a full FIFO", opcode));
      else if (read_value !== 32'h0)
        error($sformatf("read opcode %0d with a full FIFO returned %h, expected 0", opcode, read_value));
    end
    fab_running = 1;
    expect_status(status_bits(0, 1, 0, 0, 0), "after the first load packets");

    // a frame with idle symbols inside, and an enable cut short by the next header
    load(4, 40);
    send_packet(load_stream[44][39:32], load_stream[44][31:0], 2);
    if (!last_ack) error("packet with idle symbols inside refused");
    ring_step(1, 1, header(OP_ENABLE));
    ring_step(1, 0, 8'h00);
    ring_step(1, 0, 8'h00);
    load(45, packets - 45);
    fab_cycles(40);
    expect_status(status_bits(0, 1, 0, 0, 0), "after an enable cut short");
    done_forbidden = 0;

    enable_and_wait();
    done_required = 1;

    // a frame while not loading is dropped and an enable while enabled changes nothing
    command(OP_FRAME, 32'hFFFF_FFFF);
    command(OP_ENABLE);
    expect_status(status_bits(1, 0, 0, 1, 1), "with checker flags set");

    // sticky flags, read over the ring, and a clear that keeps the flags of pairs that still differ
    wait_traffic(int'(selftest_flags[2]));
    read_register(OP_READ_LOW, low);
    read_register(OP_READ_HIGH, high);
    if ({high, low} !== selftest_flags[0])
      error($sformatf("flags before clear %h, expected %h", {high, low}, selftest_flags[0]));
    command(OP_CLEAR_FLAGS);
    ring_idle(SETTLE);
    read_register(OP_READ_LOW, low);
    read_register(OP_READ_HIGH, high);
    if ({high, low} !== selftest_flags[1])
      error($sformatf("flags after clear %h, expected %h", {high, low}, selftest_flags[1]));
    if (traffic - 2 >= cycles) error("flag reads ran past the vectors");
    wait_traffic(traffic + 20);
    done_required = 0;
  endtask

  // The second tile configuration keeps the top of the first. Its load is first cut by a ring reset
  // pulse of 0.2 ns between two ring_clk edges, which must still abort it, because the reset is
  // asserted asynchronously in both domains.
  task automatic run_sweep();
    int tiles;
    run_traffic("sweep_2");

    read_vectors("sweep_3");
    tiles = load_start_index(1);
    load(tiles, 4);
    ring_idle(2);
    @(negedge ring_clk);
    check_return({ring_out_valid, ring_out_start, ring_out_data});
    sent_last = '0;
    ring_quiet = 1;
    done_forbidden = 1;
    #0.3 ring_rst_n = 0;
    #0.2 ring_rst_n = 1;
    ring_idle(4);
    expect_status(status_bits(0, 0, 1, 0, 0), "after a ring reset glitch in mid-load");
    command(OP_ENABLE);
    fab_cycles(20);
    expect_status(status_bits(0, 0, 1, 0, 0), "after an enable that follows the glitch");
    done_forbidden = 0;

    load(tiles, packets - tiles);
    enable_and_wait();
    done_required = 1;
    expect_status(status_bits(1, 0, 0, 1, 0), "after the second tile load");
    wait_traffic(cycles - 1);
    done_required = 0;
  endtask

  // The second round of sweeps shares one top, so after the first load only the tiles reload, each time
  // with a load-start in mid-traffic. Steps 8 on are the connection-block meshes.
  task automatic run_sweep_second();
    int tiles;
    run_traffic("sweep_4");
    for (int step = 5; step < SWEEP_STEPS; step++) begin
      read_vectors($sformatf("sweep_%0d", step));
      tiles = load_start_index(1);
      load(tiles, packets - tiles);
      enable_and_wait();
      done_required = 1;
      expect_status(status_bits(1, 0, 0, 1, 0), $sformatf("after the tile load of sweep %0d", step));
      wait_traffic(cycles - 1);
      done_required = 0;
    end
  endtask

  // Four scan phases a quarter period apart; scan_in changes as phase 0 falls.
  task automatic scan_cycles(input int count);
    repeat (count) begin
      scan_clk_0 = 1;
      scan_clk_2 = 0;
      #1.25;
      scan_clk_1 = 1;
      scan_clk_3 = 0;
      #1.25;
      scan_clk_2 = 1;
      scan_clk_0 = 0;
      scan_in = $urandom;
      if (soc_cfg_done !== 1'b0) error("soc_cfg_done not low in test mode");
      #1.25;
      scan_clk_3 = 1;
      scan_clk_1 = 0;
      #1.25;
    end
    scan_clk_2 = 0;
    #1.25;
    scan_clk_3 = 0;
  endtask

  // scan_cycles returns 1.25 ns after phase 0 would have risen again. scan_en changes there, and the
  // scan clocks then stay stopped until phase 0 rises one period later.
  task automatic change_scan_en(input bit value);
    scan_en = value;
    #3.75;
  endtask

  task automatic run_shift();
    realtime start;
    fab_running = 0;
    ring_running = 0;
    fab_rst_n = 1;
    ring_rst_n = 1;
    test_mode = 1;
    scan_en = 1;
    #10;
    start = $realtime;
    scan_cycles(200);
    $display("FIGURE shift_start_ns %0.3f", start);
    $display("FIGURE shift_end_ns %0.3f", $realtime);
    if ($isunknown(scan_out)) error("scan_out unknown after shifting");

    change_scan_en(0);
    scan_cycles(1);
    change_scan_en(1);
    scan_cycles(4);

    test_mode = 0;
    scan_en = 0;
    #5;
    fab_running = 1;
    ring_running = 1;
    power_on();
    fab_cycles(20);
    if (soc_cfg_done !== 1'b0 || soc_test_fail !== 1'b0 || soc_out !== '0)
      error("outputs not defined and low after leaving test mode and reset");
    expect_status(status_bits(0, 0, 0, 0, 0), "after test mode and a power-on reset");
  endtask

  // The last frame and the enable wait in the FIFO while fab_clk is stopped, so the frame engine
  // takes them back to back. route_en must not rise before the lanes have taken the last frame,
  // which the configuration monitor checks where the bench defines it.
  task automatic run_enable_after_frame();
    read_vectors("passthrough");
    load(0, packets - 1);
    ring_idle(SETTLE);
    @(negedge fab_clk) fab_running = 0;
    send_until_acked(load_stream[packets - 1][39:32], load_stream[packets - 1][31:0]);
    command(OP_ENABLE);
    ring_idle(2);
    fab_running = 1;
    wait_done(1, 400);
    done_required = 1;
    wait_traffic(cycles - 1);
    done_required = 0;
  endtask

  // One capture edge in test mode, with all four phases together so that every lane moves exactly one
  // position, between two traffic cycles. fab_clk and ring_clk stop low around it, because the clock muxes
  // would otherwise pass a partial pulse as test_mode changes. route_en stays high in the frame engine, so the
  // user flops keep running, and the tiles' cuts are off in the capture cycle only.
  task automatic run_capture();
    read_vectors("capture");
    $readmemh("tb/vectors/capture_at.hex", capture_at);
    load(0, packets);
    enable_and_wait();
    done_required = 1;
    while (traffic != int'(capture_at[0]) + 1) begin
      @(negedge fab_clk);
      #0.1;
    end
    fab_running = 0;
    ring_running = 0;
    if (ring_clk) @(negedge ring_clk);
    #1.0;

    test_mode = 1;
    #1.0;
    {scan_clk_0, scan_clk_1, scan_clk_2, scan_clk_3} = 4'b1111;
    #2.5;
    {scan_clk_0, scan_clk_1, scan_clk_2, scan_clk_3} = 4'b0000;
    #2.5;
    test_mode = 0;
    #1.0;
    ring_running = 1;
    fab_running = 1;

    wait_traffic(cycles - 1);
    done_required = 0;
    expect_status(status_bits(1, 0, 0, 1, 0), "after the capture");
  endtask

  // A ring reset alone while fab_clk is stopped, after a short fab reset has left both FIFO
  // pointers at zero. The enable sent three ring_clk cycles after it must wait for fab_clk.
  task automatic reset_with_fab_clk_stopped();
    bit acked;
    bit refused_wrongly;
    read_vectors("passthrough");
    load(0, packets);
    enable_and_wait();
    expect_status(status_bits(1, 0, 0, 1, 0), "loaded at 900 MHz");
    wait_traffic(20);

    // fab reset of 12 ns
    ring_idle(1);
    #1 fab_rst_n = 0;
    #12 fab_rst_n = 1;
    expect_done(0, 4, "after a 12 ns fab reset");
    fab_cycles(8);
    expect_status(status_bits(1, 0, 0, 0, 0), "after a 12 ns fab reset");

    // ring reset of three ring_clk cycles with fab_clk stopped
    @(negedge fab_clk) fab_running = 0;
    ring_idle(2);
    pulse_reset(1, 3, 0, 0, 8'h00);
    ring_idle(2);
    host_try(header(OP_ENABLE), 32'h0, 0, refused_wrongly);
    acked = last_ack;
    ring_idle(1);
    fab_running = 1;
    if (!acked) host_send(header(OP_ENABLE), 32'h0, 0, acked);
    expect_done(1, 40, "after an enable that follows a ring reset with fab_clk stopped");

    // load-start and enable
    host_send(header(OP_LOAD_START), 32'h1FF, 0, acked);
    fab_cycles(4);
    expect_status(status_bits(0, 1, 0, 0, 0), "after the load-start that follows the ring reset");
    expect_done(0, 4, "after the load-start that follows the ring reset");
    host_send(header(OP_ENABLE), 32'h0, 0, acked);
    expect_done(1, 40, "after the enable that ends that load");
    expect_status(status_bits(1, 0, 0, 1, 0), "after the enable that ends that load");
    if (soc_cfg_done) wait_traffic(30);
    fifo_still_taking("fab_clk stopped through a ring reset");
    fab_cycles(8);
    expect_status(status_bits(1, 0, 0, 1, 0), "after four enables while enabled");
  endtask

  // fab_rst_n alone with fab_clk at 150 ns, then the bring-up of the integration notes at that
  // rate. Resets are released just after a fab_clk edge, which keeps the fab_clk side in reset
  // for as long as it can be.
  task automatic reset_with_slow_fab_clk();
    bit acked;
    power_on();
    host_send(header(OP_LOAD_START), 32'h1FF, 0, acked);
    host_send(header(OP_ENABLE), 32'h0, 0, acked);
    expect_done(1, 40, "after a power-on and a load with no frames");

    fab_period = 150.0;
    fab_cycles(3);
    expect_status(status_bits(1, 0, 0, 1, 0), "with fab_clk at 150 ns");

    // fab reset alone for three fab_clk periods
    @(posedge fab_clk);
    #1 fab_rst_n = 0;
    repeat (3) @(posedge fab_clk);
    #1 fab_rst_n = 1;
    host_send(header(OP_ENABLE), 32'h0, 0, acked);
    expect_done(1, 12, "after an enable that follows a fab reset at 150 ns");
    fab_cycles(4);
    expect_status(status_bits(1, 0, 0, 1, 0), "after an enable that follows a fab reset at 150 ns");
    fifo_still_taking("fab reset at 150 ns");

    // bring-up with the top's own load, since the tiles keep their configuration
    fab_cycles(8);
    @(posedge fab_clk);
    #1;
    fab_rst_n = 0;
    ring_rst_n = 0;
    ring_quiet = 1;
    repeat (4) @(posedge fab_clk);
    #1;
    fab_rst_n = 1;
    ring_rst_n = 1;
    ring_idle(3);
    host_send(load_stream[0][39:32], load_stream[0][31:0], 0, acked);
    fab_cycles(10);
    expect_status(status_bits(0, 1, 0, 0, 0), "ten fab_clk cycles after the bring-up's load-start");
    for (int index = 1; index < load_start_index(1) && acked; index++)
      host_send(load_stream[index][39:32], load_stream[index][31:0], 1, acked);
    host_send(header(OP_ENABLE), 32'h0, 1, acked);
    expect_done(1, 16, "after the bring-up's enable at 150 ns");
    fab_cycles(4);
    expect_status(status_bits(1, 0, 0, 1, 0), "after the bring-up at 150 ns");
    if (soc_cfg_done) wait_traffic(16);
    fifo_still_taking("bring-up at 150 ns");
    fab_cycles(6);
    expect_status(status_bits(1, 0, 0, 1, 0), "after four enables at 150 ns");
  endtask

  task automatic run_reset_clocks();
    reset_with_fab_clk_stopped();
    reset_with_slow_fab_clk();
  endtask

  // RING RESET AROUND A HELD ENABLE
  // Edge X is the fab_clk edge at which the frame engine takes the top's last frame, counted from
  // the restart of fab_clk. Where the configuration monitor is built, X is the edge after the one at
  // which the engine first sees a command in the FIFO, so the run follows a change of latency. The
  // sign-off bench cannot look inside the design and takes X from the command latency instead,
  // which with fab_clk stopped is the third edge after the restart.
  localparam int FRAME_TAKEN_EDGE = 3;
  localparam int HELD_ENABLE_EDGES = 4;      // route_en rises at X + 4
  localparam real RING_RESET_NS = 12.0;
  localparam int WATCH_EDGES = 40;

  int restart_edges = -1;                    // fab_clk edges since the restart, -1 when not counting
  int route_en_rose_at = -1;
  bit route_en_fell = 0;

  always @(posedge fab_clk) if (restart_edges >= 0) restart_edges++;

  always @(negedge fab_clk) begin
    if (restart_edges >= 0 && route_en_rose_at < 0 && soc_cfg_done === 1'b1) route_en_rose_at = restart_edges;
    if (restart_edges >= 0 && route_en_rose_at >= 0 && soc_cfg_done !== 1'b1) route_en_fell = 1;
  end

  function automatic string from_frame(input int offset);
    if (offset == 0) return "X";
    return offset < 0 ? $sformatf("X%0d", offset) : $sformatf("X+%0d", offset);
  endfunction

  // A ring reset alone, asserted just after edge X + offset and held for 12 ns. From X + 1 on the
  // enable is in the command register and must still raise route_en at X + 4. Before that it is
  // still in the FIFO, which the reset empties, so the load is aborted and route_en stays low.
  task automatic ring_reset_case(input int top_frames, input int offset);
    string when;
    int taken_at = -1;
    when = $sformatf("ring reset after edge %s", from_frame(offset));

    // top's lanes loaded but for the last frame
    power_on();
    load(0, top_frames);
    ring_idle(SETTLE);

    // last frame and enable queued with fab_clk stopped
    @(negedge fab_clk) fab_running = 0;
    send_until_acked(load_stream[top_frames][39:32], load_stream[top_frames][31:0]);
    command(OP_ENABLE);
    ring_idle(2);
    route_en_rose_at = -1;
    route_en_fell = 0;
    restart_edges = 0;
    fab_running = 1;

    // find X and reach edge X + offset
    while (taken_at < 0 || restart_edges < taken_at + offset) begin
      @(posedge fab_clk);
      #0.1;
`ifdef CONFIGURATION_MONITOR
      if (taken_at < 0 && dut.u_config_controller.fifo_valid === 1'b1) taken_at = restart_edges + 1;
      if (offset >= 1 && taken_at >= 0 && restart_edges == taken_at + 1 && dut.cfg_shift[8] !== 1'b1)
        error($sformatf("%s: cfg_shift[8] not high at X+1 (edge %0d after the restart)", when, restart_edges));
`else
      taken_at = FRAME_TAKEN_EDGE;
`endif
    end

    // ring reset alone
    ring_rst_n = 0;
    ring_quiet = 1;
    #(RING_RESET_NS) ring_rst_n = 1;
    while (restart_edges < taken_at + WATCH_EDGES) @(negedge fab_clk);
    $display("- %s (X is edge %0d after the restart): route_en rose at %s", when, taken_at,
             route_en_rose_at < 0 ? "no edge" : from_frame(route_en_rose_at - taken_at));

    // held enable survives, or the emptied FIFO aborts the load
    if (offset >= 1) begin
      if (route_en_rose_at < 0)
        error($sformatf("%s: route_en never rose, the held enable was lost", when));
      else if (route_en_rose_at - taken_at < HELD_ENABLE_EDGES)
        error($sformatf("%s: route_en rose at %s, before the lanes took the last frame", when,
                        from_frame(route_en_rose_at - taken_at)));
      else if (route_en_rose_at - taken_at > HELD_ENABLE_EDGES)
        error($sformatf("%s: route_en rose at %s, the held enable raises it at X+4", when,
                        from_frame(route_en_rose_at - taken_at)));
      if (route_en_fell) error($sformatf("%s: route_en fell", when));
      expect_status(status_bits(1, 0, 0, 1, 0), when);
    end else begin
      if (route_en_rose_at >= 0)
        error($sformatf("%s: route_en rose at %s although the enable was still in the FIFO", when,
                        from_frame(route_en_rose_at - taken_at)));
      expect_status(status_bits(0, 0, 1, 0, 0), when);
    end
    restart_edges = -1;
  endtask

  // The tiles are loaded once and keep their configuration, so that route_en only ever closes
  // loop-free routes. Each case then reloads the top's lanes from a power-on.
  task automatic run_ring_reset_enable();
    int top_frames;
    read_vectors("passthrough");
    top_frames = load_start_index(1) - 1;
    if (load_stream[0] !== {header(OP_LOAD_START), 32'h100})
      error("passthrough load does not begin with the top's load-start");
    load(0, packets);
    enable_and_wait();
    for (int offset = -1; offset <= 4; offset++) ring_reset_case(top_frames, offset);
  endtask

`ifdef SWITCH_BLOCK_PROBE
  // SWITCH BLOCK PROBE
  // Two switch blocks of tile 0 with real neighbours on every side, loaded through the ring with
  // code 1 on every outgoing track of one and code 2 on every track of the other. Their incoming
  // tracks are then forced one at a time, which the sign-off bench may not do, so only the
  // project's own build defines SWITCH_BLOCK_PROBE.
  localparam int PROBE_TILE_BITS = 5012;
  localparam int PROBE_LANE_LENGTH = 157;
  localparam int PROBE_TOP_LANE_LENGTH = 102;
  localparam int CLUSTER_BITS = 407;
  localparam int ROW_BLOCK_BITS = 1253;
  localparam int SWITCH_SELECT_OFFSET = 279;

  logic [63:0] probe_drive = '0;

  function automatic int cluster_base(input int row, input int column);
    if (row % 2 == 0) return ROW_BLOCK_BITS * row + 32 + CLUSTER_BITS * column;
    return ROW_BLOCK_BITS * row + CLUSTER_BITS * (2 - column);
  endfunction

  // Wilton's pattern at W = 16, as incoming side * 16 + track
  function automatic int wilton_source(input int side, input int code, input int track);
    case (side)
      0: return code == 1 ? 16 * 1 + (track + 1) % 16 : 16 * 3 + (16 - track) % 16;
      1: return code == 1 ? 16 * 2 + (30 - track) % 16 : 16 * 0 + (track + 15) % 16;
      2: return code == 1 ? 16 * 3 + (track + 1) % 16 : 16 * 1 + (30 - track) % 16;
      default: return code == 1 ? 16 * 0 + (16 - track) % 16 : 16 * 2 + (track + 15) % 16;
    endcase
  endfunction

  function automatic string side_name(input int side);
    case (side)
      0: return "N";
      1: return "E";
      2: return "S";
      default: return "W";
    endcase
  endfunction

  function automatic string track_name(input int index);
    if (index < 0) return "none";
    return $sformatf("%s track %0d", side_name(index / 16), index % 16);
  endfunction

  task automatic probe_tracks(input int block, output logic [63:0] seen_in, output logic [63:0] seen_out);
    #0.1;
    if (block == 0) begin
      seen_in = dut.u_tile_0.g_row[1].g_col[1].u_cluster.u_switch_block.track_in;
      seen_out = dut.u_tile_0.g_row[1].g_col[1].u_cluster.u_switch_block.track_out;
    end else begin
      seen_in = dut.u_tile_0.g_row[2].g_col[1].u_cluster.u_switch_block.track_in;
      seen_out = dut.u_tile_0.g_row[2].g_col[1].u_cluster.u_switch_block.track_out;
    end
  endtask

  // A one among zeros, then a zero among ones, on each incoming track in turn. Every outgoing track
  // must follow exactly the incoming track that the pattern gives it.
  task automatic probe_switch_block(input int block, input int row, input int code);
    logic [63:0] seen_in, seen_out, expected_out;
    int followers [64];
    int wrong [4];
    int first_wrong [4];
    for (int side = 0; side < 4; side++) begin
      wrong[side] = 0;
      first_wrong[side] = -1;
    end
    for (int out = 0; out < 64; out++) followers[out] = -1;
    if (block == 0) force dut.u_tile_0.g_row[1].g_col[1].u_cluster.u_switch_block.track_in = probe_drive;
    else force dut.u_tile_0.g_row[2].g_col[1].u_cluster.u_switch_block.track_in = probe_drive;

    for (int level = 1; level >= 0; level--)
      for (int driven = 0; driven < 64; driven++) begin
        probe_drive = level ? 64'd1 << driven : ~(64'd1 << driven);
        fab_cycles(1);
        probe_tracks(block, seen_in, seen_out);
        if (seen_in !== probe_drive) error($sformatf("force on switch block (%0d, 1) did not reach its incoming tracks", row));
        for (int out = 0; out < 64; out++) begin
          expected_out[out] = probe_drive[wilton_source(out / 16, code, out % 16)];
          if (level && seen_out[out] === 1'b1) followers[out] = driven;
        end
        if (seen_out !== expected_out)
          for (int out = 0; out < 64; out++)
            if (seen_out[out] !== expected_out[out]) begin
              wrong[out / 16]++;
              if (first_wrong[out / 16] < 0) first_wrong[out / 16] = out;
            end
      end

    if (block == 0) release dut.u_tile_0.g_row[1].g_col[1].u_cluster.u_switch_block.track_in;
    else release dut.u_tile_0.g_row[2].g_col[1].u_cluster.u_switch_block.track_in;

    for (int side = 0; side < 4; side++) begin
      $display("- switch block (%0d, 1), outgoing side %s, code %0d: %0d of 128 samples wrong", row,
               side_name(side), code, wrong[side]);
      if (wrong[side] != 0)
        error($sformatf("switch block (%0d, 1) code %0d: outgoing %s takes incoming %s, Wilton's pattern gives %s",
                        row, code, track_name(first_wrong[side]), track_name(followers[first_wrong[side]]),
                        track_name(wilton_source(side, code, first_wrong[side] % 16))));
    end
  endtask

  task automatic run_wilton();
    logic [PROBE_TILE_BITS-1:0] tile_bits;
    logic [31:0] frame;
    int index = 0;
    int bit_index;

    // code 1 in cluster (1, 1), code 2 in cluster (2, 1), code 0 elsewhere
    tile_bits = '0;
    for (int out = 0; out < 64; out++) begin
      tile_bits[cluster_base(1, 1) + SWITCH_SELECT_OFFSET + 2 * out +: 2] = 2'd1;
      tile_bits[cluster_base(2, 1) + SWITCH_SELECT_OFFSET + 2 * out +: 2] = 2'd2;
    end

    // the top's lanes cleared, then every tile
    load_stream[index++] = {header(OP_LOAD_START), 32'h100};
    repeat (PROBE_TOP_LANE_LENGTH) load_stream[index++] = {header(OP_FRAME), 32'h0};
    load_stream[index++] = {header(OP_LOAD_START), 32'h0FF};
    for (int number = 0; number < PROBE_LANE_LENGTH; number++) begin
      for (int lane = 0; lane < 32; lane++) begin
        bit_index = lane * PROBE_LANE_LENGTH + PROBE_LANE_LENGTH - 1 - number;
        frame[lane] = bit_index < PROBE_TILE_BITS ? tile_bits[bit_index] : 1'b0;
      end
      load_stream[index++] = {header(OP_FRAME), frame};
    end
    load_stream[index++] = {header(OP_ENABLE), 32'h0};
    packets = index;
    load(0, packets);
    wait_done(1, 400);
    if (dut.u_tile_0.config_bits !== tile_bits) error("tile 0 holds other configuration bits than the frames carried");

    probe_switch_block(0, 1, 1);
    probe_switch_block(1, 2, 2);
    fab_cycles(4);
  endtask
`endif

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "passthrough";
    if (test_name != "shift") power_on();
    case (test_name)
      "passthrough": run_passthrough();
      "virus":       run_virus();
      "shift":       run_shift();
      "reset_fab":   run_reset_fab();
      "reset_ring":  run_reset_ring();
      "ring":        run_ring();
      "functions":   run_functions();
      "sweep":       run_sweep();
      "sweep_second": run_sweep_second();
      "enable_after_frame": run_enable_after_frame();
      "capture":     run_capture();
      "reset_clocks": run_reset_clocks();
      "ring_reset_enable": run_ring_reset_enable();
`ifdef SWITCH_BLOCK_PROBE
      "wilton":      run_wilton();
`else
      "wilton":      error("run wilton forces a switch block inside the design, which needs SWITCH_BLOCK_PROBE");
`endif
      default:       error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
