include = ["signoff/efpga_top.limits.toml", "signoff/power/efpga_top-$workload.toml"]
name = "efpga_top-$workload"
design = "designs/efpga_top.json"

# The four scan clocks are one 200 MHz clock in four phases a quarter period
# apart, so paths between them are timed, not crossings.
related_clocks = [["scan_clk_0", "scan_clk_1", "scan_clk_2", "scan_clk_3"]]

# The netlist simulations behind power and gatesim take over an hour to
# build at this size, so every time-out is tripled.
patience = 3

# The tile's views and layout are those of its hold ECO, and the top's final
# database is its own ECO on the routed database. A run on a top built from
# other views names them with -D tile_views=FOLDER, and a layout of another
# flow variant with -D top_variant=NAME.
[vars]
workload = "virus"
tile_views = "build/flow/efpga_tile/views_eco"
tile_gds = "build/flow/efpga_tile/results/asap7/efpga_tile/eco/6_final.gds"
top_variant = "eco"

[files]
synth = "build/flow/efpga_top/results/asap7/efpga_top/base/1_2_yosys.v"
odb = "build/flow/efpga_top/results/asap7/efpga_top/$top_variant/6_final.odb"
gds = "build/flow/efpga_top/results/asap7/efpga_top/$top_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/efpga_top/func.sdc"]

[[mode]]
name = "config"
sdc = ["constraints/efpga_top/config.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efpga_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/efpga_top/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the project's scan script after placement"

[[inserted]]
hold = { "u_tile_*/scan_in*" = 0 }
stage = "layout"
reason = "the top's scan script drives each tile's scan_in from the last flop of its chain's head, where the RTL takes it from the top's scan_in port; the tiles' scan inputs are read only in shift, so the functional comparison holds them at 0"

# CROSSINGS
# ring_clk is asynchronous to fab_clk. Commands cross in a four-word FIFO
# with Gray pointers, and status and checker flags cross in two-flop
# synchronizers.
[[crossing]]
scheme = "other"
from = ["u_config_controller.*"]
to = ["scan_out"]
reason = "ring domain flops of the configuration controller end scan chains (which of them depends on the stitch's placement order: the command FIFO and flag synchronizer on top-17, the ring node's word register on top-18), and scan_out is read only in shift, where the ring domain takes scan_clk_3 with the rest of the chain; in the other modes the port carries no function and keeps its delay against fab_clk only so that it is not unconstrained"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_controller.u_command_fifo.read_gray_q", "u_config_controller.u_command_fifo.write_gray_q", "u_config_controller.u_frame_engine.status", "u_io_band.flag_q"]
reason = "the command FIFO's Gray read and write pointers and the frame engine's status and checker flags each enter a two-flop synchronizer in the other clock's domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_controller.u_command_fifo.u_read_reset_sync.stage_q"]
reason = "the release of the command FIFO's read side enters a two-flop reset synchronizer on ring_clk, which either reset input clears at once, and the ring node and the FIFO's write side take commands only once it is through"

[[crossing]]
scheme = "qualified"
from = ["u_config_controller.u_command_fifo.g_entry[*].data_q"]
reason = "FIFO words are held while the synchronized write pointer shows them, and the frame engine reads a word only then"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "ring_rst_n"]
reason = "each reset input enters its own reset synchronizers in each clock domain, and both together the power-on synchronizer"

# HARDENED TILE
[[macro]]
name = "efpga_tile"
lef = "$tile_views/efpga_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/efpga_tile_slow.lib", typical = "$tile_views/efpga_tile_typical.lib", fast = "$tile_views/efpga_tile_fast.lib" }

# PORT BUDGETS OUTSIDE THEIR MODES
# The locked budgets name each port's own modes. In the other modes the
# ports keep delays so that nothing is unconstrained there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "config"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "soc_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# BUMPS
# The supply enters at the bump array over the die (50 um pitch from 25 um
# inside the corner, VDD and VSS alternating), on the M9 straps under each
# 16 um pad. Written by flow/efpga_top/bump_sources.py from the layout.
[power]
sources.VDD = [["M9", 28.735, 25.0], ["M9", 22.485, 25.0], ["M9", 16.235, 25.0], ["M9", 28.735, 125.0], ["M9", 22.485, 125.0], ["M9", 16.235, 125.0], ["M9", 28.735, 225.0], ["M9", 22.485, 225.0], ["M9", 16.235, 225.0], ["M9", 28.735, 325.0], ["M9", 22.485, 325.0], ["M9", 16.235, 325.0], ["M9", 28.735, 425.0], ["M9", 22.485, 425.0], ["M9", 16.235, 425.0], ["M9", 78.735, 75.0], ["M9", 72.485, 75.0], ["M9", 66.235, 75.0], ["M9", 78.735, 175.0], ["M9", 72.485, 175.0], ["M9", 66.235, 175.0], ["M9", 78.735, 275.0], ["M9", 72.485, 275.0], ["M9", 66.235, 275.0], ["M9", 78.735, 375.0], ["M9", 72.485, 375.0], ["M9", 66.235, 375.0], ["M9", 78.735, 475.0], ["M9", 72.485, 475.0], ["M9", 66.235, 475.0], ["M9", 128.735, 25.0], ["M9", 122.485, 25.0], ["M9", 116.235, 25.0], ["M9", 128.735, 125.0], ["M9", 122.485, 125.0], ["M9", 116.235, 125.0], ["M9", 128.735, 225.0], ["M9", 122.485, 225.0], ["M9", 116.235, 225.0], ["M9", 128.735, 325.0], ["M9", 122.485, 325.0], ["M9", 116.235, 325.0], ["M9", 128.735, 425.0], ["M9", 122.485, 425.0], ["M9", 116.235, 425.0], ["M9", 178.735, 75.0], ["M9", 172.485, 75.0], ["M9", 166.235, 75.0], ["M9", 178.735, 175.0], ["M9", 172.485, 175.0], ["M9", 166.235, 175.0], ["M9", 178.735, 275.0], ["M9", 172.485, 275.0], ["M9", 166.235, 275.0], ["M9", 178.735, 375.0], ["M9", 172.485, 375.0], ["M9", 166.235, 375.0], ["M9", 178.735, 475.0], ["M9", 172.485, 475.0], ["M9", 166.235, 475.0]]
sources.VSS = [["M9", 31.86, 75.0], ["M9", 25.61, 75.0], ["M9", 19.36, 75.0], ["M9", 31.86, 175.0], ["M9", 25.61, 175.0], ["M9", 19.36, 175.0], ["M9", 31.86, 275.0], ["M9", 25.61, 275.0], ["M9", 19.36, 275.0], ["M9", 31.86, 375.0], ["M9", 25.61, 375.0], ["M9", 19.36, 375.0], ["M9", 31.86, 475.0], ["M9", 25.61, 475.0], ["M9", 19.36, 475.0], ["M9", 81.86, 25.0], ["M9", 75.61, 25.0], ["M9", 69.36, 25.0], ["M9", 81.86, 125.0], ["M9", 75.61, 125.0], ["M9", 69.36, 125.0], ["M9", 81.86, 225.0], ["M9", 75.61, 225.0], ["M9", 69.36, 225.0], ["M9", 81.86, 325.0], ["M9", 75.61, 325.0], ["M9", 69.36, 325.0], ["M9", 81.86, 425.0], ["M9", 75.61, 425.0], ["M9", 69.36, 425.0], ["M9", 131.86, 75.0], ["M9", 125.61, 75.0], ["M9", 119.36, 75.0], ["M9", 131.86, 175.0], ["M9", 125.61, 175.0], ["M9", 119.36, 175.0], ["M9", 131.86, 275.0], ["M9", 125.61, 275.0], ["M9", 119.36, 275.0], ["M9", 131.86, 375.0], ["M9", 125.61, 375.0], ["M9", 119.36, 375.0], ["M9", 131.86, 475.0], ["M9", 125.61, 475.0], ["M9", 119.36, 475.0], ["M9", 181.86, 25.0], ["M9", 175.61, 25.0], ["M9", 169.36, 25.0], ["M9", 181.86, 125.0], ["M9", 175.61, 125.0], ["M9", 169.36, 125.0], ["M9", 181.86, 225.0], ["M9", 175.61, 225.0], ["M9", 169.36, 225.0], ["M9", 181.86, 325.0], ["M9", 175.61, 325.0], ["M9", 169.36, 325.0], ["M9", 181.86, 425.0], ["M9", 175.61, 425.0], ["M9", 169.36, 425.0]]
