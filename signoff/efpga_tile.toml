include = ["signoff/efpga_tile.limits.toml", "signoff/power/efpga_tile-$workload.toml"]
name = "efpga_tile-$workload"
design = "designs/efpga_tile.json"

# The four scan clocks are one 200 MHz clock in four phases a quarter period
# apart, so paths between them are timed, not crossings.
related_clocks = [["scan_clk_0", "scan_clk_1", "scan_clk_2", "scan_clk_3"]]

# The netlist simulations behind power and gatesim take over an hour to
# build at this size, so every time-out is tripled.
patience = 3

# The layout is that of a flow variant: base, or an ECO on it, which
# -D tile_variant=NAME selects. Synthesis is always the base run's.
[vars]
workload = "virus"
tile_variant = "eco"

[files]
synth = "build/flow/efpga_tile/results/asap7/efpga_tile/base/1_2_yosys.v"
odb = "build/flow/efpga_tile/results/asap7/efpga_tile/$tile_variant/6_final.odb"
gds = "build/flow/efpga_tile/results/asap7/efpga_tile/$tile_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/efpga_tile/func.sdc"]

[[mode]]
name = "config"
sdc = ["constraints/efpga_tile/config.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efpga_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/efpga_tile/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the project's scan script after placement"

# GATE SIMULATION
# The unconfigured fabric is combinationally cyclic, and from a random start
# route_en may be high until reset acts. The cut gates get a delay, so that
# such a loop oscillates in time instead of stopping the simulator.
[sim]
delay_ps = {"*u_cut_gate" = 20}

# STRUCTURE
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches, one at each phase advance of a scan chain, clocked by the launching phase"

[[allow]]
what = "loop"
names = ["*u_sb_cut/u_cut_gate", "*u_element_cut/u_cut_gate", "*u_link_cut/u_cut_gate"]
reason = "the unconfigured fabric is combinationally cyclic by design, and every loop passes one of the cut cells, which hold their outputs low while route_en is low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["trk_in"]
to = ["g_row[*].g_col[*].u_cluster.u_flop_bank.flop_q"]
reason = "a bypassed track input into a flop bank is the tail of a spine segment from a cut in another tile; the bitstream registers such a route at the track input register, so no single-cycle transfer takes it, and the SDC bounds it at the tile's 720 ps share of the spine-capture class"

[[crossing]]
scheme = "other"
from = ["trk_in"]
to = ["u_track_port.trk_in_q"]
modes = ["capture"]
reason = "in capture the track input registers take trk_in at the one phase 0 pulse; every tile's cuts are off while test_mode is high, so the spine holds each track steady, and the input delay against phase 0 times the path"

# PORT BUDGETS
# Derived from the spine segment in the specification's timing plan.
[[timing.port]]
name = "trk_in*"
input_ns = [0.0, 0.54]

[[timing.port]]
name = "trk_out*"
output_ns = [0.0, 0.527]

[[timing.port]]
name = ["cfg_data*", "cfg_shift", "fab_rst_n", "route_en"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
modes = ["func", "config"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
