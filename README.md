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

**Status: not signed off.** The RTL is frozen at commit 58cea05, with one
later change with its reason (see below). Both levels go from the RTL through
scan, clock trees and routing to a GDS. Each level's final database is an
ECO on its routed database: the tile's (tile-17) adds hold buffers and moves
the cells of every path that missed setup to SLVT, and the top's (top-17)
adds hold buffers at its last misses; the top is routed on the ECO tile's
views and merged with its layout. `signoff run` has run on both final
databases, check group by check group as listed below. At the top every
check that ran passes except levels, which waits for the tile, and the gate
simulation has not run; the tile misses setup. Every miss stands in
`signoff/pending`. The routed top is in `doc/top_routed.png`.

**The RTL has moved past these figures.** Two changes followed them, each
with its reason (see RTL freeze): the flop bank's D inputs are built from
cells (commits 3723687, 0228545, 73bb6e1) and the frame engine holds an
early enable until the lanes have taken the last frame (commit ac5b96d).
The tile with the new flop bank has been routed (tile-21, tile-22,
`runs/tile-20-21.rst`) but has no final database: tile-22's ECO stopped on
one routing marker before its SLVT swaps. The top with the new frame engine
(top-18, `runs/top-18.rst`, on tile-17's views) reached its ECO database
and passes slack (setup +15.0 ps, hold +0.035 ps), LVS, equivalence and
every other check of the first group except electrical (slew 0.3475 ns at
up to five pins) and clocks (port skew 59.2 ps against 55.6 ps); its DRC,
power, IR and gate simulation have not run. The sign-off table below is
therefore that of tile-17 and top-17, on the RTL before these changes
(commit 4a0c159).

The tile's figures come from tile-17 (`runs/tile-17.rst`, built with the
flow of commit d2ae801); the top's from top-17 (`runs/top-17.rst`, built
with the flow of commit 6455527 on the views and layout of tile-17's final
database, `build/views/tile-17b`). `runs/runs.csv` has a row for every run.
The top's final database is an ECO on its routed one: the routed top-17
met setup in every mode and missed hold by 22.6 ps at FF at 9 endpoints, and
the ECO put 18 buffers in front of the 7 that its own session saw and routed
their 25 nets again (`make top-eco`). On the ECO database, sign-off's slack
check passes at the top (setup +5.6 ps, hold +1.7 ps).

## Sign-off

| check | tile (tile-17) | top (top-17) |
|---|---|---|
| lock, size, structure, placement, parasitics, corners, grid, routing, sdc, crossings, clocks, electrical | PASS | PASS |
| macros | not applicable | PASS |
| equivalence, rtl | PASS | PASS (the tile `scan_in` pins held at 0 under `[[inserted]]`) |
| constrained, exceptions | open on their tool rows | PASS |
| slack | OPEN: setup -16.6 ps in func and config at SS (61 endpoints; tile-16: -142.1 ps, 559 endpoints); hold met in every mode | PASS: setup +5.6 ps (shift and capture at SS), hold +1.7 ps (shift and capture at FF), every mode and corner met (top-16: setup -19.0 ps, hold -15.9 ps) |
| DRC, LVS | PASS | PASS (DRC 4,380 s, LVS 344 s) |
| power and IR, virus workload | power PASS 11.18 mW at TT (tile-15: 10.98); IR PASS, 0.287% VDD, 0.249% VSS against 0.6% | power PASS 101.0 mW at TT, each tile's 11.18 mW added; IR PASS, 0.597% VDD, 0.615% VSS against 1.8% (top-15: 0.59%, 0.60%) |
| power and IR, shift workload | power PASS 7.544 mW at TT (tile-16: 7.48); IR PASS, 0.117% VDD, 0.100% VSS against 0.6% | power PASS 65.56 mW at TT, each tile's 7.544 mW added; IR PASS, 0.398% VDD, 0.412% VSS against 1.8% (top-14, old grid: 0.92%, 1.22%) |
| gate simulation | PASS: all nine bench runs on the synthesized and the final netlist, from three random starts and from all ones (72 runs, 7,770 s at `-j 6`) | not run (see open items) |
| levels | not applicable | OPEN: the tile has no passing whole run |
| design, bench, coverage, mutants | PASS in CI on the RTL | PASS in CI on the RTL |

The checks ran in groups, each with its own `--out` under `build/signoff`:
for the tile (tile-17)
`--only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels`,
`--only drc,lvs`, `--only power,ir` with `-D workload=virus` and with
`-D workload=shift`, and `--only gatesim`; for the top (top-17, `-D
tile_views=build/views/tile-17b -D tile_gds=build/views/tile-17b/efpga_tile.gds
-D top_variant=eco`) the same first group with `crossings` and `levels`,
then `--only equiv,rtl`, `--only drc,lvs` and `--only power,ir` with each workload. The
constrained and exceptions tool rows were tried again on tile-17 with
signoff 1.6d and fail as before.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| pass-through throughput | 128 bits a cycle | 128 | bench `passthrough` |
| SoC input to the far cluster flop of a row-0 tile | at most 4 cycles | 3 | bench `functions` |
| switch-block hop, track to track, SS | at most 100 ps | 89.4 ps on the final tile (`scripts/segments.tcl`) | tile-17 |
| one cycle, cluster flop through crossbar and one cone to the flop bank | met | +371.9 ps at SS on the placed tile, all 48 cluster and cone rows (`make cluster-path`) | tile-12 placement |
| setup and hold, four modes, SS and FF | met | tile: setup -16.6 ps (func, config), hold met; top: setup +5.6 ps and hold +1.7 ps, met in every mode (see the sign-off table) | tile-17, top-17 |
| clusters per tile | 9 to 15, whole rows of three | 12 | tile-01 |
| tile cells | about 25,000 | 28,063 synthesized, 31,099 routed (fill, decap and taps aside) | tile-01, tile-14 |
| top cells of its own | about 13,000 | 20,842 synthesized (sign-off's count), 24,841 routed (fill, decap, taps and the tiles aside; 2,034 of them hold buffers) | top-17 |
| tile outline | 3:2 at 52% | 73.224 x 108.810 um, 51.9% at start, 56.5% routed | tile-12 |
| top die | | 196.182 x 493.830 um | top-07 |
| channels between tiles | at most 10 um | 3.510 um | top-07 |
| SLVT share | at most 28% of cells | 16.2% of the final tile (5,032 of 31,099, after the ECO's swaps); 1.2% of the top (301 of 24,841) | tile-17, top-17 |
| hold buffers | under 8% of cell area | tile 1.66% (963 buffers with the ECO's own, 70.3 of 4,247.2 um2); top 6.09% (2,034 cells, 207.4 of 3,404.1 um2; top-16 11.57%) | tile-17, top-17 |
| static IR drop | 3% per rail, shared between the levels | tile (share 0.6%): virus 0.287% VDD, 0.249% VSS; shift 0.117% VDD, 0.100% VSS. Top (share 1.8%), each tile's power added: virus 0.597% VDD, 0.615% VSS; shift 0.398% VDD, 0.412% VSS | tile-17, top-17 |
| scan chains | 16, balanced within 5% | tile chains 2,634 and 2,635 flops with six lockup latches; top chains 2,895 to 2,898 (0.10%), scan check PASS at both levels | tile-17, top-17 |
| flops per phase in a tile | within 1% | 1,312 / 1,323 / 1,317 / 1,317 | tile-12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | tile 26/30 and 20/20, top 28/30 and 19/20 | sign-off mutants |
| shift simulation through every chain | passes on the final netlist | PASS: all 16 chains of the routed top with the ECO tile's netlist, 2,099 bits over 3,026 cycles, no error (`scripts/shift_sim.sh`) | top-17 |

## RTL freeze

The RTL is frozen at commit 58cea05, the last commit that touched `rtl/`.
That commit masked `soc_cfg_done` in test mode, after the tile's gate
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

The bench passes all ten runs on this RTL. CI's test command (`.ci/run`)
passed on it at commit e14b532 in a clean checkout with an empty HOME (15
steps, 0 failed), its sign-off groups (lock, design, bench, coverage,
mutants) included at both levels, with the same mutant survivors as listed
under open items.

## Open items

Each stands in `signoff/pending` with its figure.

- **Tile setup** (rows `tile_setup`, `efpga_tile:slack:setup/*`): -16.6 ps
  in func and config at SS, 61 endpoints (tile-17; -142.1 ps and 559
  endpoints on tile-16). They are capture segments into the flop banks, 18
  cells from a switch-block cut to a flop bank flop against the 480 ps
  bound. The ECO has moved every cell on the failing paths to SLVT, and a
  larger drive gained 1.0 ps. A fourth try (tile-18, `runs/tile-18.rst`)
  found an x1 driver with five or six loads on 58 of the 59 worst paths,
  all of whose loads miss too, so no load can be split off; XNOR2x2 in
  place of the cone's XNOR2x1 gained 1.9 ps. What is left needs fewer
  stages between the cut and the flop bank, which is a change to the RTL.
  That change is made (see RTL freeze): the routed base's capture segments
  went from -142.1 ps (tile-16) to -115.5 ps (tile-22), ahead of the ECO
  that took tile-16's to -16.6 ps, but tile-22 also missed by 129.6 ps on
  route_en into one switch block's cut gates (an INVx4 with 136 ps of
  slew), and its ECO stopped on a routing marker, so no final database
  with the new flop bank exists yet.
- **Flat timing** (row `flat_timing`): on the top's ECO database with
  tile-17, func at SS misses by 208.1 ps inside the tiles, config at SS by
  261.0 ps, and shift and capture at SS by 0.7 ps on a path from the frame
  engine on phase 3 into a tile's `cfg_shift_q` on phase 0 (top-16: 45.4);
  hold is met at FF in every mode. In func, paths from the configuration lane flops are
  no longer timed: the bench's configuration monitor (`make bench`, in CI)
  fails any run in which a lane flop changes at a `fab_clk` edge with
  `route_en` high before or after it, and checked 10,081 such edges over the
  nine runs. The remaining func misses are spine routes from the I/O band's
  input registers and from one tile's track output registers into another
  tile's flop bank through a bypassed track input.
- **Configuration enable timing**: closed in the RTL (commit ac5b96d, see
  RTL freeze); the rule for the host in the interface description is
  replaced by the frame engine's own wait. Only top-18 carries it.
- **Top-18** (rows `efpga_top:electrical:slew/*`,
  `efpga_top:clocks:port_skew/*`): the top on the current RTL misses slew
  at up to five lane pins (0.3475 ns against 0.32) and fab_clk port skew
  (59.2 ps against 55.6); DRC, power, IR, gate simulation and the
  project's own checks have not run on it. Top-17 passed both checks.
- **Tile ECO route**: on tile-19 and tile-22 the ECO's two route passes
  left one marker on the hold buffers' own nets and the stage stopped
  before its SLVT swaps (FLW-0989); tile-17's passed. More route passes for
  the tile's ECO have not been tried.
- **Gate simulation at the top**: not run on top-17. A run is 72
  simulations, and their builds did not fit beside this stop's routing and
  ECO in memory. The tile's gate simulation passes on tile-17.
- **Top clock tree**: phase 0's tree still spreads over 164.8 ps once routed
  (533.6 to 698.4 ps, top-17), because 12 registers behind far-register
  splits stay late (up to 753 ps at the tree stage); hold repair covers them
  with buffers. Phase 3's spread is 57.0 ps.
- **One-cycle cluster path**: `make cluster-path` ran for three and a half
  hours on tile-17's final database in this stop, after two hours in the
  last, without a verdict, and was stopped; its figure in the targets table
  is still tile-12's placement.
- **Segments** (row `segments`): the hop meets its 100 ps (89.4 ps on
  tile-17), and five classes are over their budgets on the final tile.
- **Tool rows**: the timer breaks the fabric's loops at arcs of its own
  choice (`constrained`), and those breaks leave the cascade link bound with
  no timed path (`exceptions`); tried again on tile-17 with signoff 1.6d.
  `scripts/segments.tcl` stands in.
- The locked planned sizes (50,000 cells for a tile and 26,000 for the top)
  are twice the requirements' 25,000 and 13,000 (row `locked_sizes`).
- Mutant survivors that want better tests: a lane clock gate's test enable
  stuck at 0, a link cut's enable stuck at 1 and a switch-block force_low
  stuck at 0 (tile); a connection-block code that no sweep selects, the
  link cut enable, and stage 1 of the fab-side ring reset synchronizer
  stuck at 1 (top).
- The ECO counts routing markers only on the nets that it routed again.
  Tile-17's second try showed that this count can stay at zero while the
  router leaves shorts on other nets; sign-off's routing and LVS checks
  found them. The count has not been widened.
- Until top-17 the physical target check counted only the resizer's
  `hold<number>` buffers, and left out the repair's own `hold_tail` and the
  ECO's `eco_hold` buffers. It now counts all three (tile-17: 1.64% before,
  1.66% with them).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which is the project's only sign-off
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys
- KLayout for the GDS
- Verilator 5 and Icarus Verilog
- Python 3 (standard library only), GNU make and bc

Where `signoff` cannot serve the design, the pending row's reason starts
with `tool:` and names the project's own check that stands in. Two such
rows are open: the timer breaks the fabric's combinational loops at arcs of
its own choice, and those breaks leave the cascade link bound with no timed
path. `scripts/segments.tcl` times every segment with the cut inputs
disconnected, and `scripts/cluster_path.tcl` times the one-cycle cluster
path the same way.

## Use

```
make test              # what CI runs: scripts/ci.sh
make vectors           # regenerate the bench's vector files from the model
make bench             # every bench run on the RTL
make tile-place        # the tile through placement, with its scan chains
make tile-final        # the tile through the clock trees and routing to GDS
make tile-views        # the routed tile's LEF and Liberty, one corner a session
make tile-eco          # the ECO on the routed tile (hold buffers, then SLVT on failing paths), the tile's final database
make tile-eco-views    # the ECO tile's LEF and Liberty, one corner a session
make top-final         # the top to GDS, on the ECO tile's views
make top-eco           # the ECO on the routed top (hold buffers, then SLVT on failing paths), the top's final database
make signoff           # both levels from the sources, sign-off and own checks
make handoff           # GDS, netlist, SPEF, LEF, Liberty and SDC in build/handoff
make own-cases         # the own checks on their bad inputs
```

Build results go to `build/`, which may be a link to a cache folder.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level bench, its vectors and cell models for the project's own simulations |
| `model/` | the reference model and bitstream assembler |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks for each level, the scan stitching and the ECO script |
| `scripts/` | the project's own checks, CI and the full sign-off script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and layout pictures |
| `runs/` | the run table and records |
