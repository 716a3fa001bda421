{
  "top": "efpga_top",
  "files": [
    "rtl/efpga_cut.v",
    "rtl/efpga_mux_cut.v",
    "rtl/efpga_clock_gate.v",
    "rtl/efpga_clock_mux.v",
    "rtl/efpga_config_lanes.v",
    "rtl/efpga_lut4.v",
    "rtl/efpga_cone.v",
    "rtl/efpga_crossbar.v",
    "rtl/efpga_flop_bank.v",
    "rtl/efpga_connection_block.v",
    "rtl/efpga_switch_block.v",
    "rtl/efpga_cluster.v",
    "rtl/efpga_track_port.v",
    "rtl/efpga_tile.v",
    "rtl/efpga_sync.v",
    "rtl/efpga_reset_sync.v",
    "rtl/efpga_async_fifo.v",
    "rtl/efpga_ring_node.v",
    "rtl/efpga_frame_engine.v",
    "rtl/efpga_config_controller.v",
    "rtl/efpga_spine_row.v",
    "rtl/efpga_spine.v",
    "rtl/efpga_io_band.v",
    "rtl/efpga_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efpga_tb",
    "files": [
      "tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sweep",
      "+test=sweep_second",
      "+test=reset_fab",
      "+test=reset_ring",
      "+test=functions",
      "+test=virus",
      "+test=passthrough",
      "+test=ring",
      "+test=shift",
      "+test=capture",
      "+test=enable_after_frame",
      "+test=reset_clocks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fabric.py",
  "macros": [
    "efpga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/efpga_top/config.mk",
    "sdc": [
      "constraints/efpga_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_passthrough_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Testable Homogeneous FPGA Architecture"
    ]
  }
}
