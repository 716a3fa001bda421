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

The routed tile (tile-24, its regions by cluster) is above; the routed top
(top-20, its final database) is in `doc/top_routed.png`.

**Status: not signed off.** The RTL is frozen at commit 58cea05, with three
later changes, each with its reason (see RTL freeze). Both levels go from
the RTL through scan, clock trees and routing to a GDS, and each level's
final database is an ECO on its routed database. Every figure below comes
from tile-24 and top-20 on the RTL of commit 73bb6e1 (the current RTL), and
a whole `signoff run` has been made on each level's final database (tile:
build/signoff/tile24_whole, top: build/signoff/top20_whole), both SIGNOFF
OPEN, besides the check groups listed below. Every miss stands in
`signoff/pending`.

- Tile-24 (`runs/tile-24.rst`): the routed base (`make tile-final`) and the
  ECO (`make tile-eco`), which adds 6 hold buffers and moves the cells of
  every path that misses setup to SLVT, and then routes the scan input
  buffer's net again in a session of its own. Built from a clean build
  folder with the flow of commit 3f4e589; its ECO, run again with the flow
  of commit f7cde8e, gave a final database identical in its SHA-256.
- Top-20 (`runs/top-20.rst`): top-19's routed base (`runs/top-19.rst`,
  flow of commit 484487f, placed and routed on the views of tile-24's
  routed base, which have the ECO tile's LEF) with the ECO of commit
  f7cde8e (`make top-eco TILE_VIEWS=build/flow/efpga_tile/views`), merged
  with the ECO tile's layout. Sign-off reads the ECO tile's views and
  layout (the defaults in `signoff/efpga_top.toml`). Its ECO stage, run
  again with the committed script, gave a database identical in its
  SHA-256.

What passes and what does not (details in the sign-off table and open items):

- The tile's whole `signoff run` (24 December, build/signoff/tile24_whole,
  `-j 4 --record`, 19:38 to 23:11, bench of commit d34475b) reads SIGNOFF
  OPEN: 23 checks pass, DRC, LVS, power, IR, gate simulation (18 of 18)
  and mutants (26 of 30, 20 of 20) among them, and slack, constrained and
  exceptions are open on their rows (`runs/tile-24.rst`). Its 21 figures
  are in `runs/signoff.csv`.
- The tile passes every check of its first group but slack (setup -15.8 ps
  in func and config at SS, 34 endpoints) and the two tool rows; its DRC,
  LVS, power, IR and gate simulation pass. The first group, run again on
  24 December with signoff 1.6d (build/signoff/tile24_main3), reads the
  same: slack, constrained and exceptions open on their rows. A seventh
  try at the setup miss, copies of the cells that drive the failing paths,
  read worse (-24.1 ps, `runs/tile-25-clone.rst`) and is not used.
- The top's whole `signoff run` (24 December, build/signoff/top20_whole,
  `-j 6 --record`, 17:58 to 18:50) reads
  SIGNOFF OPEN: 27 checks pass, gatesim and levels are open on their rows,
  and frozen, antenna, rebuilt, faults and record do not apply (record
  wrote the run's 21 figures to `runs/signoff.csv`).
- The top passes every check of its first group but levels, which waits
  for the tile: routing (no short), slack (setup +15.6 ps, hold +1.1 ps, in
  every mode and corner), electrical (slew at most 0.316 ns against 0.32),
  clocks (fab_clk port skew 34.5 ps against 55.6 ps); DRC, LVS, power and
  IR pass. Its gate simulation fails from random starts in this
  configuration: the tiles run as their RTL there, whose unconfigured
  loops have no delay, and the tool's netlist delays do not reach them
  (two `tool:` rows). With the cut cells delayed by a cell model
  (`signoff/efpga_top-gatesim.toml`, gate simulation alone, since the
  model would slow the RTL bench from 40 s to 957 s), every run passes on
  both netlists from every start.

## Sign-off

| check | tile (tile-24) | top (top-20) |
|---|---|---|
| lock, size, structure, placement, parasitics, corners, grid, sdc, crossings, clocks, electrical | PASS | PASS on the views without pin limits; clocks: fab_clk port skew 34.5 ps against 55.6 ps; electrical: slew at most 0.316 ns against 0.32 ns (top-19: 0.3344 ns over). On the views of commit 58b456b, which give the tile's pins their limits, electrical fails: 66 tile input pins over 320 ps (worst 0.849 ns) and 53 output pins over 10 fF (worst 27.5 fF), build/signoff/top20_electrical_views21, rows `efpga_top:electrical:*` |
| routing | PASS | PASS: 0 opens, 0 shorts (top-19: 2 M2 shorts left by its ECO) |
| macros | not applicable | PASS |
| equivalence, rtl | PASS | PASS (the tile `scan_in` pins held at 0 under `[[inserted]]`) |
| constrained, exceptions | open on their tool rows | PASS |
| slack | OPEN: setup -15.8 ps in func and config at SS (34 of 13,272 endpoints); hold +6.3 ps, met in every mode and corner | PASS: setup +15.6 ps (func and config at SS), +18.2 ps (shift and capture); hold +1.1 ps (SS, func and config), +2.0 ps (FF, shift and capture; top-19: -11.4 ps from `ring_in_valid`) |
| DRC, LVS | PASS (DRC 667 s on 36 of 88 windows, LVS 40 s) | PASS (DRC 3,038 s, LVS 292 s) |
| power and IR, virus workload | PASS: 10.99 mW at TT; IR 0.226% VDD, 0.275% VSS against 0.6% | PASS: 100.2 mW at TT, each tile's 10.987 mW (tile-24) added; IR 0.588% VDD, 0.605% VSS against 1.8% |
| power and IR, shift workload | PASS: 7.584 mW at TT; IR 0.105% VDD, 0.105% VSS against 0.6% | PASS: 65.99 mW at TT, each tile's 7.584 mW (tile-24) added; IR 0.400% VDD, 0.414% VSS against 1.8% |
| gate simulation | PASS: every bench run on the synthesized and final netlists from three random starts and from all ones (`--only gatesim -j 4`, 07:40 to 10:30) | open on two `tool:` rows: 2 of 20 items pass in `signoff/efpga_top.toml` (the shift run); the other nine runs fail from the second random start, as the tiles' RTL loops oscillate with no delay. Stand-in, `signoff/efpga_top-gatesim.toml` (the same configuration with the cut cells delayed 20 ps): all 20 items pass, every bench run on both netlists from three random starts and from all ones (build/signoff/top20_gatesim_delayed) |
| levels | not applicable | OPEN: the tile's whole run reads OPEN, not PASS (tile24_whole) |
| design, bench, coverage, mutants | PASS in CI on the RTL | PASS in CI on the RTL |
| frozen, rebuilt, faults | not applicable (nothing frozen, rebuilt or planted is listed) | not applicable |
| goals, record | in the whole run (tile24_whole): goals not applicable (no goal has a bound); record wrote the run's 21 figures to `runs/signoff.csv` | in the whole run (top20_whole): goals PASS; record wrote the run's figures to `runs/signoff.csv` (`--record`) |
| whole run | SIGNOFF OPEN (tile24_whole): 23 passed; open: slack, constrained, exceptions, each on its row; DRC, power, IR, gatesim 18 of 18, mutants 26 of 30 and 20 of 20 pass | SIGNOFF OPEN (top20_whole): 27 passed; open: gatesim, levels; DRC PASS (2,982 s), mutants 28 of 30 and 19 of 20 |

The checks ran in groups, each with its own `--out` under `build/signoff`:
`--only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels`,
`--only drc,lvs`, `--only gatesim`, and `--only power,ir` with
`-D workload=virus` and with `-D workload=shift`, at each level with the
defaults of its configuration (the ECO databases of both levels and the
ECO tile's views and layout). The tile's figures are in `runs/tile-24.rst`
and `runs/tile-24-reports.txt`, the top's in `runs/top-20.rst` and
`runs/top-20-reports.txt`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| pass-through throughput | 128 bits a cycle | 128 | bench `passthrough` |
| SoC input to the far cluster flop of a row-0 tile | at most 4 cycles | 3 | bench `functions` |
| switch-block hop, track to track, SS | at most 100 ps | 88.4 ps on the final tile (`scripts/segments.tcl`) | tile-24 |
| one cycle, cluster flop through crossbar and one cone to the flop bank | met | +500.5 ps at SS on the final tile, all 48 cluster and cone rows, worst path 504.6 ps from the launching register's clock pin (`make cluster-path`; tile-12's placement: +371.9 ps) | tile-24 |
| setup and hold, four modes, SS and FF | met | tile: setup -15.8 ps (func, config), hold +6.3 ps; top: setup +15.6 ps, hold +1.1 ps, met in every mode and corner (see the sign-off table) | tile-24, top-20 |
| clusters per tile | 9 to 15, whole rows of three | 12 | tile-01 |
| tile cells | about 25,000 | 29,239 synthesized (sign-off's count), 31,320 in the final database (fill, decap and taps aside) | tile-24 |
| top cells of its own | about 13,000 | 20,846 synthesized (sign-off's count), 25,320 in the final database (fill, decap, taps and the tiles aside; 2,169 of them hold buffers) | top-20 |
| tile outline | 3:2 at 52% | 73.224 x 108.810 um, 51.9% at start (tile-12), 57.0% in the final database | tile-24 |
| top die | | 196.182 x 493.830 um | top-07 |
| channels between tiles | at most 10 um | 3.510 um | top-07 |
| SLVT share | at most 28% of cells | 16.0% of the final tile (4,996 of 31,320, after the ECO's swaps); 2.0% of the top (509 of 25,320) | tile-24, top-20 |
| hold buffers | under 8% of cell area | tile 1.17% (685 buffers with the ECO's own, 49.9 of 4,285.7 um2); top 6.36% (2,169 cells, 220.2 of 3,462.2 um2) | tile-24, top-20 |
| static IR drop | 3% per rail, shared between the levels | tile (share 0.6%): virus 0.226% VDD, 0.275% VSS; shift 0.105% VDD, 0.105% VSS. Top (share 1.8%), each tile's power from tile-24 added: virus 0.588% VDD, 0.605% VSS; shift 0.400% VDD, 0.414% VSS | tile-24, top-20 |
| scan chains | 16, balanced within 5% | tile chains 2,634 and 2,635 flops with six lockup latches; top chains 2,895 to 2,898 (0.10%), scan check PASS at both levels | tile-24, top-20 |
| flops per phase in a tile | within 1% | 1,312 / 1,323 / 1,317 / 1,317 (scan check) | tile-24 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, CI at 3f4e589 |
| mutants caught | 85% of 30, 70% of 20 | tile 29/30 and 20/20, top 30/30 and 19/20 | sign-off mutants at c9b13b2 (`--only lock,design,bench,coverage,mutants`, tile_mut and top_mut) |
| shift simulation through every chain | passes on the final netlist | PASS: all 16 chains of the top's ECO netlist with the ECO tile's netlist, 2,096 bits over 3,026 cycles, no error (`scripts/shift_sim.sh`) | top-20 |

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

The bench passes all ten runs on this RTL. Since then it has gained
seven connection-block meshes in `sweep_second`, which show every
connection-block code in every tile, and an eleventh run, `capture`, with
one capture edge in test mode between two traffic cycles (the tile's list
has it as its tenth). All eleven pass on the RTL, and
`make bench-fault-case` places four faults that sign-off's mutants had
left alive and sees the bench fail on each. CI's test command (`.ci/run`)
passed on it at commit 3f4e589 in a clean checkout with an empty HOME on a
new machine (15 steps, 0 failed), its sign-off groups (lock, design, bench,
coverage, mutants) included at both levels, with the same mutant survivors
as listed under open items.

## Open items

Each stands in `signoff/pending` with its figure.

- **Tile pins at the top** (rows `efpga_top:electrical:slew/*` and
  `efpga_top:electrical:capacitance/*`): the tile's views gave their pins
  no design rules, and their checks are scalars taken at a sharp edge, so
  neither the top's repair nor its sign-off saw slow edges at the tiles.
  Top-20 reaches the far tiles' `cfg_data`, `cfg_shift` and `scan_in` pins
  with up to 849 ps, and loads `trk_out` pins with up to 27.5 fF. Since
  commit 58b456b the views give every input pin a 320 ps transition limit
  and every output pin a 10 fF load (`flow/efpga_tile/abstract.tcl`). An
  ECO that repaired those nets on top-19's routed base (variant eco21,
  `runs/top-21.rst`) took flat timing in shift and capture from -53.8 to
  +31.9 ps, but its clearing stage stopped on 17 routing markers at the new
  buffers in the spine, so top-20 stays the final top. The repair belongs
  in the top's flow: a new base on these views (`make top-final
  TOP_WORK=build/flow/efpga_top21`) inserted 1,399 buffers in placement
  (top-19: 740) and reached global route with no overflow; its detailed
  route and everything after it have not been read.

- **Tile setup** (rows `tile_setup`, `efpga_tile:slack:setup/*`): -15.8 ps
  in func and config at SS, 34 of 13,272 endpoints, -0.19 ns in all
  (tile-24, the same as tile-23; tile-17 on the freeze's flop bank: -16.6
  ps, 61 endpoints). They are capture segments from a switch-block cut
  through a connection block, the crossbar and one cone into a flop bank
  flop, against the 480 ps bound, every cell in SLVT. Seven tries are
  recorded in the row: SLVT swaps, larger drives, setup repair after the
  tree, splitting loads, XNOR2x2, the RTL change of the flop bank, which
  takes the bank's part from 94 to 76 ps, and copies of the x1 cells that
  drive the failing paths (`runs/tile-25-clone.rst`, `make
  tile-eco-clone`: 13 copies, and the worst slack read -24.1 ps on the
  routed copies, worse; placement estimates of better placed copies gained
  at most 11 ps). What is left is a cone's last XNOR2x1 with seven loads
  (103 ps of slew) 10 um from the flop bank, and the depth of the route
  from the cut; that needs a shallower element or a cut nearer the flop
  bank, a change to the RTL.
- **Top ECO route, top hold in shift and top slew**: closed on top-20
  (`runs/top-20.rst`). The ECO times the ring ports against `scan_clk_3`
  too (`constraints/efpga_top/eco.sdc`), which mends the hold miss from
  `ring_in_valid` (top-19: -11.4 ps at FF); it moves `wire1179`, the
  repeater of `test_mode` to 20 lane clock gates, to the centre of its
  loads (top-19: slew 0.3344 ns at the far ones against 0.32); and its
  clearing stage routes again, in a session of its own, both nets of every
  marker that names one of the ECO's nets. Its two earlier tries on
  top-20 failed: four markers allowed against seven shorts, then the
  ECO's own seven nets alone, after which six shorts came back in the same
  places.
- **Flat timing** (row `flat_timing`): on top-20 with tile-24 (`make flat-timing`, both
  netlists and each tile's SPEF), func at SS misses by 201.4 ps inside the
  tiles (top-19: 201.6), config at SS by 252.4 ps, shift and capture at SS
  by 53.8 ps from the frame engine's `cfg_data[30]` on phase 3 into a
  tile's `cfg_data_q[30]` on phase 0, as on top-19; hold is met at FF in
  every mode (+1.7 ps in shift and capture; top-19: -8.1 ps). In func, paths from the
  configuration lane flops are not timed: the bench's configuration
  monitor (`make bench`, in CI) fails any run in which a lane flop changes
  at a `fab_clk` edge with `route_en` high before or after it. The
  remaining func misses are spine routes from the I/O band's input
  registers and from one tile's track output registers into another
  tile's flop bank through a bypassed track input. The shift miss spends
  150 ps in four hold buffers and the input buffer inside the far tile
  (tile-24 repaired hold at its cfg_data port against a zero minimum
  input delay), and the frame engine's phase 3 clock reaches it 194 ps
  later than the tile's phase 0 flop (build/own/flat_shift_SS.rpt). The
  first of those buffers takes 427 ps, because the net reaches the tile
  pin with an 838 ps transition (see tile pins at the top above). In func
  and config the top's spine takes 572 and 581 ps from one tile's `trk_out`
  to another tile's `trk_in`, against the top's 420 ps share of a spine
  segment in the specification, and an input register's route reaches
  `trk_in` 798 ps after its clock, against the tile's 540 ps input delay.
  The views time `trk_in` only against the track input register and leave
  the bypassed routes into flop banks out, so the top's own timing gave the
  worst of these routes +31.8 ps and nothing sped up the spine's row muxes
  (OA211x2, 130 to 160 ps a row). A top budget for the spine share is the
  next fix.
- **Top gate simulation** (`tool:` rows `efpga_top:gatesim:synth/*`,
  `efpga_top:gatesim:final/*`): at the top (top-20), 9 of the 10 bench
  runs fail from random starts on both netlists in `signoff/efpga_top.toml`,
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
  ones (top-20, `--only gatesim -j 4`, 3,682 s, gatesim PASS 20 of 20). The
  main configuration's own gate simulation, run again on top-20, reads
  OPEN on the two rows (build/signoff/top20_gatesim3). Two models that
  delay a cut cell only until reset first blocks it, which would keep the
  bench's speed, made Verilator's build of the bench grow past 17 and 48 GB
  and were stopped (`runs/top-20.rst`). The tile's gate
  simulation passes on tile-24.
- **Top clock tree**: fab_clk at the top's registers spreads over 649.0 to
  709.9 ps at the tree stage (top-19's base; top-18: 645.3 to 749.5), and
  port skew passes. Phase 0's tree at the lane flops still spreads over
  97.4 ps once routed (547.5 to 644.9 ps on top-20, `make
  physical-targets`); hold repair covers the early ones with buffers
  (2,169 cells, 6.36% of the top's cell area), and top-20's hold margins
  are thin (+1.1 ps at SS, +2.0 ps at FF).
- **One-cycle cluster path**: met on tile-24's final database (+500.5 ps
  at SS). Before commit c62f823 the check ran for three and a half hours
  on tile-17's final database, and 16 minutes on tile-24's, without a row:
  each of its filtered queries searched the whole tile from scratch until
  the script updated the timing once after each round's case analysis.
- **Segments** (row `segments`): the hop meets its 100 ps (88.4 ps on
  tile-24), and five classes are over their budgets on the final tile
  (feed, link, through, capture, spine-out).
- **Tool rows**: the timer breaks the fabric's loops at arcs of its own
  choice (`constrained`: 1,179 arcs in func and config, 892 in shift and
  capture), and those breaks leave the cascade link bound with no timed
  path (`exceptions`); tried again on tile-24 with signoff 1.6d, with the
  same result. `scripts/segments.tcl` stands in.
- The locked planned sizes (50,000 cells for a tile and 26,000 for the top)
  are twice the requirements' 25,000 and 13,000 (row `locked_sizes`).
- Mutant survivors in the runs tile_mut and top_mut (c9b13b2). Tile,
  mutant 18: the force_low of cluster (3, 0)'s switch-block track 12 on the
  east side stuck at 0. Only the capture run closes the cuts while user
  flops load, and its one configuration reads 16 of the 64 incoming tracks
  of a cluster, not this one; more capture configurations would be needed
  to read every track. Top, mutant 92: stage 1 of the fab-side ring reset
  synchronizer stuck at 1, which releases the frame engine's command reset
  one fab_clk edge early. With fab_clk running the FIFO's read side waits
  longer than that for the write pointer at zero, so no traffic shows it.
  It shows only when fab_clk is stopped through a ring reset and the node
  acknowledges a command before fab_clk runs again, with both FIFO pointers
  at zero. There the RTL loses that command, and the FIFO takes no further
  command until the next reset, while the mutant executes it (a scratch
  run on the mutant netlist of top_mut: status 0 instead of loading after
  two acknowledged load-starts). The interface specification refuses a
  packet while either domain is in reset, so this is a fault of the RTL,
  which stays as frozen; the bench has no run for it.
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
- The tile's marker clearing names its net and its obstruction in
  `mk/tile.mk`, for this routed base; a new base needs them read again
  from the ECO's log.
- The top's ECO names the repeater that it moves (`wire1179`, in
  `mk/top.mk`) for top-19's routed base; a new base needs it read again
  from the slew report. Top-20's ECO stage database comes from its second
  try (flow of commit c62f823); the stage, run again on 24 December with
  the committed script at the same eight threads (variant `ecocheck`),
  gave a database identical in its SHA-256 and the same seven markers on
  its nets, as the tile's ECO did.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which is the project's only sign-off
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys
- KLayout for the GDS
- Verilator 5 and Icarus Verilog
- Python 3 (standard library only), GNU make and bc

Where `signoff` cannot serve the design, the pending row's reason starts
with `tool:` and names what stands in. Three kinds of such rows are open:
the timer breaks the fabric's combinational loops at arcs of its own
choice, and those breaks leave the cascade link bound with no timed path
(`scripts/segments.tcl` times every segment with the cut inputs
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
make tile-eco          # the ECO on the routed tile (hold buffers, SLVT on failing paths, the last marker's net routed again), the tile's final database
make tile-eco-views    # the ECO tile's LEF and Liberty, one corner a session
make tile-eco-clone    # a try, not in the flow: copies of the cells that drive the failing paths (runs/tile-25-clone.rst)
make top-final         # the top to GDS, on the ECO tile's views
make top-eco-repair    # a try, not in the flow: the ECO with repair_design on views with pin limits (runs/top-21.rst)
make top-eco           # the ECO on the routed top (hold buffers, one repeater moved, SLVT on failing paths, marked nets routed again), the top's final database
                       # top-20: make top-eco TILE_VIEWS=build/flow/efpga_tile/views (the routed base tile's views)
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
