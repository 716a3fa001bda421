# mellein-efpga

An eight-tile embedded FPGA fabric in ASAP7 for an SoC, aimed at 900 MHz at
the SS corner (0.63 V, 100 C). Each tile holds twelve clusters of four
4-input LUTs and four six-input and-inverter cones with a cascade, a local
crossbar, a bank of eight flops, and Wilton switch blocks with a 64-in,
64-out track port to the spine. The top adds the spine switch, 128 input and
128 output I/O blocks with toggle generators and XOR checkers for self-test,
and a configuration controller that takes 32-bit frames from a ring on its
own clock and shifts them into the tiles. Every configuration bit is a flop,
clocked only while loading, and every flop is a scan flop on one of four
staggered shift phases.

![Routed tile](doc/tile_routed.png)

The routed tile (tile-26's routed base, which tile-27's ECO starts from,
its regions by cluster, `make tile-routed-picture`) is above. The routed top
in `doc/top_routed.png` is top-23's final database, its ECO.

**Status: not signed off.** The RTL is frozen at commit 58cea05, with six
later changes, each with its reason (see RTL freeze). The last, the frame
engine's lane drain, came on 25 December (commit 7ff0cb7) and touches the
top alone, so the tile keeps tile-26's routed base and has a new ECO, and
the top was built again from its RTL through scan, clock trees and routing
to a GDS. Both final databases are ECOs on their routed databases:

- Tile-27 (`runs/tile-27.rst`): `make tile-eco tile-eco-views` with the
  flow of commit 1097068, on tile-26's routed base (`make tile-final` and
  `make tile-views` at commit bf547bd, `runs/tile-26.rst`). The ECO adds 61
  hold buffers, each at the pin with the most setup slack on its path, and
  moves 1,550 cells on failing paths to SLVT; its clearing stage left no
  marker on its nets.
- Top-23 (`runs/top-23.rst`): placed and routed with the flow of commit
  1097068 on tile-26's routed base views
  (`TILE_VIEWS=build/flow/efpga_tile/views`) in the build folder
  `build/flow/efpga_top_t23` (`TOP_WORK`), and merged with tile-27's layout
  (`TILE_GDS`). Its ECO (`make top-eco`, the settings of commit 2b76a63)
  repaired slew and capacitance, added 31 hold buffers and completed with
  no marker on its nets. Sign-off reads it with the defaults of
  `signoff/efpga_top.toml` (the ECO, tile-27's views and layout).
- Top-24 (`runs/top-24.rst`): what the committed files build, from an
  empty build folder at eight threads (`make tile-final tile-eco
  tile-eco-views` and `make top-final top-eco`, `FLOW_CORES=8`, as `make
  signoff` runs them), on tile-27's ECO views. The tile came out as
  tile-27. The top's clock tree on those defaults had one leaf of eleven
  I/O band registers 91 ps after the port registers' mean at slow, and the
  port balance delayed the other 311 behind 114 buffers to meet it; the
  clock tree step now first moves such a late leaf onto the input of the
  nearest timely one (`flow/efpga_top/cts_balance.tcl`, late port
  leaves), which left the port
  registers within 11.5 ps after and 32.9 ps before their mean on the
  global route's parasitics, with no port balance buffer. Top-24's
  detailed route ended with 0 violations (2 h 49 min at eight threads,
  commit 7eeabbb). Sign-off groups on its routed base pass the clocks
  check: fab_clk port skew 35.4 ps at SS, 39.1 ps at TT and 42.0 ps at
  FF against 55.6 ps. Its ECO (`make top-eco`) then stops on 22 routing
  markers on the nets it routed, against the 12 allowed, so `make top-eco`
  and `make signoff` fail on the committed files and top-24 has no final
  database. The top's figures below are therefore still top-23's, a layout
  that the committed files no longer build.

Figures from tile-26, top-22 and earlier layouts are kept in their run
records; they do not describe the current design.

## Sign-off

| check | tile (tile-27) | top (top-23) |
|---|---|---|
| lock, size, structure, placement, parasitics, corners, grid, crossings, routing, equivalence, rtl, LVS | PASS (tile27_main, tile27_drc_lvs) | PASS (top23_main; crossings 11 of 11; LVS in top23_drc_lvs) |
| electrical | PASS | FAIL: 5 lane clock gates' test enables up to 324.3 ps at SS against 320 ps (TT and FF pass), and one tile output (`u_tile_4/trk_out[39]`) loaded with 10.29 fF at FF against 10 fF; the routed base had 13 pins up to 351 ps |
| slack | FAIL: setup -8.2 ps in func and config at SS (44 of 13,272 endpoints, TNS -0.106 ns; the spine-in bound from `trk_in[28]` into a switch-block cut gate), open on its row; hold met in every mode and corner (+3.0 ps in func and config at FF, +5.5 ps in shift and capture at FF) | PASS: setup +31.0 ps in func and config and +22.6 ps in shift and capture at SS, `scan_en` included; hold +5.1 ps at FF in every mode |
| sdc, exceptions, constrained, macros | sdc and exceptions PASS (every exception matches a timed path); constrained open on its `tool:` rows (1,168 and 891 loop arcs); no macro | PASS |
| clocks | PASS | PASS: fab_clk port skew 44.4 ps at SS, 26.7 ps at TT, 29.3 ps at FF, against 55.6 ps |
| design, bench | PASS (bench 17 of 17, tile26_ci, the tile's RTL of now) | PASS (bench 20 of 20, top32_ci, the bench with the full-FIFO reads) |
| coverage, mutants | PASS (tile26_ci): coverage 3 of 3; mutants 29 of 30 and 20 of 20 (survivor 18) | PASS (top32_ci): lines 202 of 202, branches 105 of 105; mutants 30 of 30 and 20 of 20 |
| power and IR, virus workload at 900 MHz | PASS: 10.904 mW at TT; IR 0.222% VDD, 0.261% VSS against 0.6% (tile27_power) | PASS: 100.1 mW at TT; IR 0.585% VDD, 0.602% VSS against 1.8% (top23_power; each tile at tile-27's 10.904 mW) |
| power and IR, shift workload at 200 MHz | PASS: 7.582 mW at TT; IR 0.100% VDD, 0.124% VSS against 0.6% (tile27_shift) | PASS: 65.9 mW at TT; IR 0.400% VDD, 0.414% VSS against 1.8% (top23_shift; each tile at tile-27's 7.582 mW) |
| DRC | PASS (3 of 3, the deck on 36 of 88 windows, tile27_drc_lvs) | PASS (3 of 3, the deck on 200 of 1,000 windows, top23_drc_lvs, 3,867 s) |
| gatesim | PASS (20 of 20, tile27_gatesim, 7,186 s at -j 3) | OPEN on `tool:` rows `efpga_top:gatesim:*`: 2 of 24 (top23_gatesim_tool); the stand-in `signoff/efpga_top-gatesim.toml` PASS 24 of 24 (top23_gatesim_delayed, 3,063 s at -j 4) |
| levels | not applicable | OPEN: the tile has no whole run that reads PASS |

Both levels were signed off in groups on their final databases on 25
December: `--only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 3`
(tile27_main, top23_main), `--only drc,lvs -j 2`, `--only power,ir` with
each workload (`-D workload=shift` for the shift runs, which are recorded
with `--record` in `runs/signoff.csv`, as is the top's virus run), and the
tile's `--only gatesim -j 3` (tile27_gatesim); the top's `--only gatesim
-j 4` ran on 25 December with `signoff/efpga_top.toml` (top23_gatesim_tool)
and with its stand-in (top23_gatesim_delayed). The bench, coverage and
mutants ran on the RTL (`--only lock,design,bench,coverage,mutants`;
tile26_ci, whose tile RTL is unchanged, and top32_ci on 27 December with
the bench of commit f2a124a). No whole run was
made on tile-27 or top-23. The figures come from the databases built at
commits 7ff0cb7 (RTL), 1097068 (flow) and 2b76a63 (the top's ECO
settings), and were recorded at commit 8143a15.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| pass-through throughput | 128 bits a cycle | 128 | bench `passthrough` |
| SoC input to the far cluster flop of a row-0 tile | at most 4 cycles | 3 | bench `functions` |
| switch-block hop, track to track, SS | at most 100 ps | 84.7 ps on the final tile (`scripts/segments.tcl`) | tile-27 |
| one cycle, cluster flop through crossbar and one cone to the flop bank | met | +487.7 ps at SS on the final tile, all 48 cluster and cone rows, worst path 564.1 ps (`make cluster-path`) | tile-27 |
| setup and hold, four modes, SS and FF | met | tile: setup -8.2 ps (func, config), hold met (+3.0 ps); top: setup +22.6 ps, hold +5.1 ps (see the sign-off table) | tile-27, top-23 |
| clusters per tile | 9 to 15, whole rows of three | 12 | tile-01 |
| tile cells | about 25,000 | 31,766 in the final database (fill, decap and taps aside; physical targets) | tile-27 |
| top cells of its own | about 13,000 | 20,851 synthesized (sign-off's count); 25,381 in the final database (fill, decap, taps and the tiles aside; 1,710 of them hold buffers) | top-23 |
| tile outline | 3:2 at 52% | 73.224 x 108.810 um, 51.9% at start (tile-12), 57.4% in the final database | tile-27 |
| top die | | 196.182 x 493.830 um | top-07 |
| channels between tiles | at most 10 um | 3.510 um | top-07 |
| SLVT share | at most 28% of cells | 15.3% of the final tile (4,869 of 31,766, after the ECO's swaps); top 1.4% (367 of 25,381) | tile-27, top-23 |
| hold buffers | under 8% of cell area | tile 1.90% (1,126 buffers with the ECO's own, 82.1 of 4,318.7 um2); top 5.01% (1,710 cells, 173.6 of 3,466.1 um2) | tile-27, top-23 |
| static IR drop | 3% per rail, shared between the levels | tile (share 0.6%): virus 0.222% VDD, 0.261% VSS; shift 0.100% VDD, 0.124% VSS. Top (share 1.8%, each tile at tile-27's power on the same workload): virus 0.585% VDD, 0.602% VSS; shift 0.400% VDD, 0.414% VSS | tile-27, top-23 |
| scan chains | 16, balanced within 5% | tile chains 2,634 and 2,635 flops with six lockup latches (scan check PASS); top chains 2,895 to 2,898 (0.10%), scan check PASS | tile-27, top-23 |
| flops per phase in a tile | within 1% | 1,312 / 1,323 / 1,317 / 1,317 (scan check) | tile-27 |
| coverage | 90% of lines and branches | top PASS (top32_ci, RTL of commit 7ff0cb7); tile PASS (tile26_ci) | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | top 30/30 and 20/20 (top32_ci); tile 29/30 and 20/20 (tile26_ci) | sign-off mutants |
| shift simulation through every chain | passes on the final netlist | PASS: 2,098 bits over 3,026 cycles through the 16 chains, 0 errors (`scripts/shift_sim.sh` on the top's and the tile's final netlists) | top-23, tile-27 |

## RTL freeze

The RTL was frozen at commit 58cea05, then the last commit that touched
`rtl/`. That commit masked `soc_cfg_done` in test mode, after the tile's gate
simulation from a random start found it high during shift.
Coverage is on in CI from here. A later change to the RTL needs a reason
from a report, a review or a failing test, and names it in its commit.

One change has followed (commit 4a0c159): the top's configuration lanes
register `cfg_shift` in a copy beside each of their 128 clock-gate groups
(parameter `SHIFT_PER_GROUP`), because top-12's sign-off missed setup by
158.4 ps in func at SS at the lane clock gate enables, all fed by one
register through seven repeaters across the die. The tile keeps one
register, and its synthesized netlist is unchanged apart from source line
attributes. The RTL bench passes all nine runs on it; CI's sign-off groups
run on it at this commit.

Two more changes have followed, after tile-17 and top-17:

- The flop bank (commits 3723687, 0228545 and 73bb6e1). Reason: tile-17's
  sign-off missed setup by 16.6 ps on capture segments, and on every
  failing path the mapped flop bank logic put the element output four
  gates from D (INV, OA211, AOI211, OA21: 94 ps of a 473 ps arrival). Each
  D input is now an and-or of cells (two AOI22, NAND2, NAND2 and a last
  AOI21 for the reset) with element 3's enable entering an AOI21 and the
  reset one INVx4 a bank; in a small OpenSTA case at SS in LVT an element
  output reaches D in 61.9 ps. The first two versions were read at global
  route or routed and taken back (`runs/tile-19.rst`,
  `runs/tile-20-21.rst`). `scripts/flop_bank_equiv.sh` proves the flop
  bank equal to the freeze's (Yosys, 72 signals, in CI), and
  `make flop-bank-equiv-case` fails on a swapped data choice.
- The frame engine (commit ac5b96d). Reason: the bench's configuration
  monitor found route_en rising before the lanes' last shift when the
  enable follows the last frame by less than three fab_clk cycles. A
  two-cycle drain count now holds such an enable. The bench's tenth run,
  `enable_after_frame`, queues the enable right behind the last frame and
  passes; `make configuration-monitor-case` runs it on a frame engine
  without the drain (`tests/cases/frame_engine_no_drain.patch`) and fails
  with 8 errors, as it must.

Two more changes followed on 25 December, each for a failing case:

- The command FIFO's reset crossing (commit 056f83d). Reason: with
  fab_clk stopped through a ring reset, or at 6.7 MHz through a fab reset,
  the node acknowledged a command and the FIFO wrote it before the read
  side had taken or left the reset; the read side then waited for a zero
  write pointer that never came, the command was lost and the FIFO took
  no further command until the next reset (the fault behind top mutant
  92). The ring node and the FIFO's write side now take commands only once
  the read side's release has crossed to ring_clk, and the read side
  leaves reset only after a fresh sample of the write pointer at zero. The
  interface's Resets section gives the edges; at the rated clocks packets
  are handled from the third or fourth ring_clk edge after the release.
  The bench run `reset_clocks` fails on the earlier RTL (19 errors) and
  passes now.
- The switch blocks' turns (commit 8994f3e). Reason: codes 1 and 2 used
  one rule for every outgoing side, which is Wilton's pattern for N alone,
  so five of the eight turn directions took another track. They now take
  the tracks of the pattern for each side, and the model, the bitstream
  assembler and the vectors follow. The bench run `wilton` (RTL only, under
  `SWITCH_BLOCK_PROBE`) fails on the earlier wiring (5 errors, one for each
  wrong direction) and passes now.

The constraints changed with them (commit bf547bd): `scan_en` is now timed
from its port in the capture mode, under the 2.5 ns scan budget against
phase 0 with phases 1 to 3 a period later, where it had been held by case
analysis in every mode and declared false in the flow. The rule behind the
multicycle is stated in the integration notes' Scan section, and the bench
asserts it in every run (commit 9699567).

One more change followed for a failing case:

- The frame engine's lane drain (commit 7ff0cb7). Reason: an enable taken
  at the edge after the last frame and held for the lanes raised
  `route_en` one edge early, at the lanes' last shift, when a ring reset
  came at the next edge, because the command reset cleared the drain count
  while the pending enable and `route_en` kept running. The count now
  starts only outside the command reset and clears only on the fab reset.
  The bench run `ring_reset_enable` fails on the earlier RTL (2 errors) and
  passes now.

The bench has 14 runs (`make bench`, in CI), all passing on this RTL; the
top's sign-off list keeps 12 of them (not `wilton`, which
reaches inside the design, nor `ring_reset_enable`, which finds the frame's
take inside the design where the configuration monitor is built), the
tile's 10. `make bench-fault-case` places four faults that
sign-off's mutants had left alive and sees the bench fail on each. The
`ring` run also sends each read opcode while the FIFO is full and expects
it acknowledged and answered; `make ring-read-case` (in CI) runs it on a
ring node that takes read-status for a command
(`tests/cases/ring_node_read_opcode.patch`) and fails with 1 error, as it
must.

## Open items

Each stands in `signoff/pending` with its figure.

- **Top-24's ECO and the record** (row `efpga_top:record:*`): the top
  that the committed files build (top-24, `runs/top-24.rst`) is routed
  with 0 violations. Its ECO stops with `FLW-0989`: of 714 routing markers,
  22 lie on the 175 nets that it routed again, and 12 are allowed. The
  stage writes `6_0_eco_markers.odb` and no final database, and so
  `make signoff` fails at the top's layout step. On the routed base, sign-off's
  groups (signoff 1.6d, `-D top_variant=base`, build/signoff/top24_base_cse
  and top24_base_rest) give:
  - clocks PASS, with fab_clk port skew 35.4 ps at SS against 55.6 ps;
  - setup +2.0 ps;
  - hold -16.8 ps at FF, on 11 endpoints in func and config, the worst
    at a lane flop's scan input;
  - slew over 320 ps at 13 pins at FF, up to 331.9 ps, the worst two at
    scan enable leaf buffers;
  - 3,494.6 um2 of cells, and 17 exceptions over 5,080 endpoints.

  The hold and slew misses are the ECO's work. The top's figures in
  `runs/signoff.csv` are still top-20's (3,462.2 um2, 16 exceptions over
  900 endpoints), so a whole run misses the record until a final top-24
  is recorded with `--record`.

- **Top slew and capacitance** (rows `efpga_top:electrical:slew/*` and
  `efpga_top:electrical:capacitance/*`): on top-23's final database five
  lane clock gates' test enables reach 324.3 ps at SS against 320 ps (on
  the routed base all 13 over the limit hung on one repeater of
  `test_mode`), and `u_tile_4/trk_out[39]` drives
  10.29 fF at FF against the tile's 10 fF. Global route showed no pin over
  either limit; the routed base had 13 test enables up to 351 ps, and the
  ECO's `repair_design` at no margin, on the flow's own extraction, took
  the worst of them (runs/top-23.rst). A third try, the ECO with a tenth
  of each limit in hand (`make top-eco-margin`), added 18 buffers and
  stopped in its clearing stage on one V4 cut spacing marker on a new
  buffer's net, so it was not signed off.
- **Tile setup** (rows `tile_setup`, `efpga_tile:slack:setup/*`): tile-27
  misses setup by 8.2 ps in func and config at SS (44 of 13,272 endpoints;
  the worst is the spine-in bound from `trk_in[28]` into a switch-block cut
  gate), as tile-26 did, since its ECO moved no cell on those paths. Seven
  tries at the capture segments are recorded in the setup row. Hold is met
  at both levels in every mode and corner.
- **scan_en**: timed in capture at both levels and met. The tile's port
  reaches its farthest scan enable 1.13 ns after it at global route, and
  on top-23 phase 0's far tiles have 227.0 ps of setup slack at SS. The
  settle times are in the integration notes' Scan section.
- **Flat timing** (row `flat_timing`): on top-23 with tile-27 (`make
  flat-timing`, both final netlists and each SPEF), 5 of 8 sessions fail.
  Func at SS misses setup by 190.1 ps inside the tiles (top-20: 201.4) and
  config at SS by 259.3 ps; shift and capture at SS now pass (+26.0 ps;
  top-20 missed by 53.8 ps through an 838 ps transition at the far tiles'
  `cfg_data` pins, which the views' pin limits mended). Hold at FF misses
  by 21.9 ps in shift and capture from `soc_in[126]` into its I/O band
  register, since flat the port budget's mean `scan_clk_0` arrival counts
  the tiles' registers (285 ps against that register's 354 ps), and by 1.1
  ps in config from a lane flop through the spine into a tile's track
  input register. In func, paths from the configuration lane flops are not
  timed: the bench's configuration monitor (`make bench`, in CI) fails any
  run in which a lane flop changes at a `fab_clk` edge with `route_en` high
  before or after it. The func and config misses are spine routes from the
  I/O band's input registers and from one tile's track output registers
  into another tile's flop bank through a bypassed track input. On top-20
  the top's spine took 572 and 581 ps there from one tile's `trk_out` to
  another tile's `trk_in`, against the top's 420 ps share of a spine
  segment in the specification. The views time `trk_in` only against the
  track input register and leave the bypassed routes into flop banks out,
  so nothing in the top's own timing speeds up the spine's row muxes
  (OA211x2, 130 to 160 ps a row). A top budget for the spine share is the
  next fix.
- **Top gate simulation** (`tool:` rows `efpga_top:gatesim:synth/*` and
  `efpga_top:gatesim:final/*`): on top-23, 11 of the 12 bench runs (all
  but shift) fail from the first random start on both netlists in
  `signoff/efpga_top.toml` (top23_gatesim_tool),
  as the tiles run as their RTL there and the unconfigured fabric's loops
  have no delay; the tool's netlist delay (`delay_ps`, which the tile's
  own gate simulation gives its cut gates) does not reach RTL. A model of
  the two cells that the cut cells are built on, each with a 20 ps output
  delay (`tb/sim/cut_cells_delayed.v`), reaches the tiles' RTL; OpenSTA's
  fanin of every clock pin of the top's synthesized and final netlists
  holds none of those cells, so the delay moves no clock edge. The tool
  applies such a model to the RTL bench as well, where the ten runs then
  took 957 s against the bench's 40 s (build/signoff/top_bench_sim), which
  would slow the mutant runs likewise, so it stands in through
  `signoff/efpga_top-gatesim.toml`, run for gate simulation alone: every
  bench run passes on both netlists from three random starts and from all
  ones (top-23, `--only gatesim -j 4`, 3,063 s, gatesim PASS 24 of 24,
  top23_gatesim_delayed). Two models that
  delay a cut cell only until reset first blocks it, which would keep the
  bench's speed, made Verilator's build of the bench grow past 17 and 48 GB
  and were stopped (`runs/top-20.rst`). The tile's gate
  simulation passes on tile-27 (20 of 20).
- **Top clock tree**: on top-23 (`make physical-targets-top` on the final
  database) fab_clk through phase 0's mux reaches 2,082 registers between
  529.4 and 629.6 ps and through phase 3's 1,780 between 553.0 and 604.4
  ps; hold repair covers the early ones with 1,710 buffers (5.01% of the
  top's cell area).
- **One-cycle cluster path**: met on tile-27's final database (+487.7 ps at SS). Before commit c62f823 the check ran for three and a half hours
  on tile-17's final database, and 16 minutes on tile-24's, without a row:
  each of its filtered queries searched the whole tile from scratch until
  the script updated the timing once after each round's case analysis.
- **Segments** (row `segments`): the hop meets its 100 ps (84.7 ps on
  tile-27), and five classes are over their budgets on the final tile
  (feed, link, through, capture, spine-out), so that launch, two hops and
  capture take 1,128.1 of the 1,078 ps of one cycle.
- **Tool rows**: the timer breaks the fabric's loops at arcs of its own
  choice (`constrained`: 1,168 arcs in func and config, 891 in shift and
  capture, on tile-27), and `scripts/segments.tcl` stands in. The cascade
  link bound, which those breaks once left with no timed path, matches
  timed paths on tile-26 and tile-27 (`exceptions` passes), so its rows are
  gone.
- The locked planned sizes (50,000 cells for a tile and 26,000 for the top)
  are twice the requirements' 25,000 and 13,000 (row `locked_sizes`).
- Mutant survivors. Tile, mutant 18, alive in tile_mut (c9b13b2) and again
  in tile26_ci on the new RTL and vectors: the force_low of cluster (3, 0)'s switch-block track 12 on the
  east side stuck at 0. Only the capture run closes the cuts while user
  flops load, and its one configuration reads 16 of the 64 incoming tracks
  of a cluster, not this one; more capture configurations would be needed
  to read every track. Top, mutant 92 (stage 1 of the fab-side ring reset
  synchronizer stuck at 1) showed a fault of the RTL, which is mended
  (commit 056f83d, see RTL freeze); that synchronizer is gone, and the
  mutants of the new RTL are in the sign-off table.
- The capture run and the connection-block meshes have not been run on the
  netlists (sign-off `gatesim`). The capture run pulses the four scan
  phases together, where the specification's capture mode gives each phase
  one staggered pulse, and the configuration monitor does not judge the
  first fab_clk edge after test mode.
- The ECO counts routing markers only on the nets that it routed again;
  the clearing stage also fails on any rise of the die's count. Tile-17's
  second try showed that the ECO's count can stay at zero while the router
  leaves shorts on other nets; sign-off's routing and LVS checks found
  them.
- Tile-24's marker clearing and top-20's ECO named nets of their own
  layouts (`TILE24_ECO_SETTINGS` and `TOP20_ECO_SETTINGS` in `mk/tile.mk`
  and `mk/top.mk`, which ran at commit 7bc62a4); the layouts of this
  RTL do not need them, and the clearing stage takes its nets from the
  ECO's markers at both levels. Tile-26's and top-22's ECOs ran at commit
  bf547bd, before the hold search margin, the buffers at the pin with the
  most setup slack and the top's slew repair. The tries `make
  tile-eco-clone`, `make top-eco-repair` and `make top-eco-margin` stand
  outside the flow and CI.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which is the project's only sign-off
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys
- KLayout for the GDS
- Verilator 5 and Icarus Verilog
- Python 3 (standard library only), GNU make and bc

Where `signoff` cannot serve the design, the pending row's reason starts
with `tool:` and names what stands in. Two kinds of such rows are open:
the timer breaks the fabric's combinational loops at arcs of its own
choice (`scripts/segments.tcl` times every segment with the cut inputs
disconnected, and `scripts/cluster_path.tcl` times the one-cycle cluster
path the same way); and at the top the tiles are simulated as their RTL,
which the tool's netlist delays do not reach, so that their unconfigured
loops stop gate simulation from random starts
(`signoff/efpga_top-gatesim.toml`, `signoff` itself with the cut cells
delayed by a cell model, stands in).

## Use

```
make test              # what CI runs: scripts/ci.sh
make vectors           # regenerate the bench's vector files from the model
make bench             # every bench run on the RTL
make tile-place        # the tile through placement, with its scan chains
make tile-final        # the tile through the clock trees and routing to GDS
make tile-views        # the routed tile's LEF and Liberty, one corner a session
make tile-eco          # the ECO on the routed tile (hold buffers, SLVT on failing paths, the nets of its markers routed again), the tile's final database
make tile-eco-views    # the ECO tile's LEF and Liberty, one corner a session
make tile-eco-clone    # a try, not in the flow: copies of the cells that drive the failing paths (runs/tile-25-clone.rst)
make top-final         # the top to GDS on tile-27's ECO views (top-24 at FLOW_CORES=8); top-23 was built with TOP_WORK=build/flow/efpga_top_t23 \
                       #   TILE_VIEWS=build/flow/efpga_tile/views TILE_GDS=build/flow/efpga_tile/results/asap7/efpga_tile/eco/6_final.gds
make top-eco-repair    # a try, not in the flow: the ECO with repair_design on views with pin limits (runs/top-21.rst)
make top-eco           # the ECO on the routed top (slew and capacitance repair, hold buffers, SLVT on failing paths, marked nets routed again), the top's final database; top-23 with the settings of top-final above
make top-eco-margin    # a try, not in the flow: the ECO with a tenth of the slew and capacitance limits in hand
make top-scan-enable-settle  # scan_en's settle times from the final top
make signoff           # both levels from the sources, sign-off and own checks
make handoff           # GDS, netlist, SPEF, LEF, Liberty and SDC in build/handoff
make own-cases         # the own checks on their bad inputs
```

Build results go to `build/`, which may be a link to a cache folder.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level bench, its vectors, cell models for the project's own simulations, and the delayed cut cell models for the top's gate simulation (`tb/sim`) |
| `model/` | the reference model and bitstream assembler |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks for each level, the scan stitching and the ECO script |
| `scripts/` | the project's own checks, CI and the full sign-off script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and layout pictures |
| `runs/` | the run table and records |
