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
scan, clock trees and routing to a GDS without routing markers. The tile's
final database is an ECO on its routed database (tile-17: hold buffers, then
the cells of every path that missed setup moved to SLVT), and the top
(top-16) is routed on the ECO tile's views and merged with its layout.
`signoff run` has run on both final databases, check group by check group as
listed below, and does not pass at either level. Every miss stands in
`signoff/pending`. The routed top is in `doc/top_routed.png`.

The figures below come from tile-17 and top-16 (`runs/tile-17.rst`,
`runs/top-16.rst`, `runs/runs.csv`), built with the flow of commit d2ae801.
Tile-17 is the ECO stage run again on tile-16's routed base database. Top-16
was placed and routed on the views of tile-17's second ECO try, whose
database had routing shorts; sign-off and the GDS merge take the views and
layout of the third try. Of the 10,224 numbers in the two slow views, 218
differ by more than 1 ps, the most 13.2 ps in the `scan_in[0]` setup
constraint (`runs/top-16.rst`). Top-16's floorplan was made
before a comment in `flow/efpga_top/pdn.tcl` was reworded; the grid
commands are those committed.

## Sign-off

| check | tile (tile-17) | top (top-16) |
|---|---|---|
| lock, size, structure, placement, parasitics, corners, grid, routing, sdc, crossings | PASS | PASS |
| macros | not applicable | PASS |
| equivalence, rtl | PASS | PASS (the tile `scan_in` pins held at 0 under `[[inserted]]`) |
| constrained, exceptions | open on their tool rows | PASS |
| clocks | PASS | PASS (top-15: clock slew 94.8 ps at TT at 71 register pins) |
| electrical | PASS | PASS (top-14: 85 pins over the slew limit) |
| slack | OPEN: setup -16.6 ps in func and config at SS (61 endpoints; tile-16: -142.1 ps, 559 endpoints); hold met in every mode | OPEN: setup -19.0 ps in shift and capture at SS (1 endpoint), met in func and config; hold -15.9 ps in func and config at FF (15 endpoints), -8.6 ps in shift and capture at FF (7 endpoints) |
| DRC, LVS | PASS | PASS (DRC 4,458 s, LVS 358 s) |
| power and IR, virus workload | not finished on tile-17 at this commit (its netlist simulation was still building); tile-15, before the ECO's SLVT swaps: power PASS 10.98 mW at TT; IR PASS, 0.29% VDD, 0.25% VSS against 0.6% | not run on top-16. Top-15, on the same grid with tile-16's power added: power PASS 99.60 mW at TT; IR PASS, 0.60% VSS, 0.59% VDD against 1.8% (top-14, old grid: VSS 1.81%, FAIL) |
| power and IR, shift workload | power PASS 7.544 mW at TT (tile-16: 7.48); IR PASS, 0.117% VDD, 0.100% VSS against 0.6% | not run on top-16 or top-15. Top-14, old grid: power PASS 65.09 mW; IR PASS, 0.92% VDD, 1.22% VSS |
| gate simulation | PASS: all nine bench runs on the synthesized and the final netlist, from three random starts and from all ones (72 runs, 7,770 s at `-j 6`) | not run (see open items) |
| levels | not applicable | OPEN: the tile has no passing whole run |
| design, bench, coverage, mutants | PASS in CI on the RTL | PASS in CI on the RTL |

The checks ran in groups, each with its own `--out` under `build/signoff`:
for the tile (tile-17)
`--only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels`,
`--only drc,lvs`, `--only power,ir` with `-D workload=virus` and with
`-D workload=shift`, and `--only gatesim`; for the top (top-16, `-D
tile_views=build/views/tile-17b -D tile_gds=build/views/tile-17b/efpga_tile.gds
-D top_variant=base`) the same first group with `crossings` and `levels`,
then `--only equiv,rtl`, `--only drc,lvs` and `--only power,ir` with each
workload. The constrained and exceptions tool rows were tried again on
tile-17 with signoff 1.6d and fail as before.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| pass-through throughput | 128 bits a cycle | 128 | bench `passthrough` |
| SoC input to the far cluster flop of a row-0 tile | at most 4 cycles | 3 | bench `functions` |
| switch-block hop, track to track, SS | at most 100 ps | 89.4 ps on the final tile (`scripts/segments.tcl`) | tile-17 |
| one cycle, cluster flop through crossbar and one cone to the flop bank | met | +371.9 ps at SS on the placed tile, all 48 cluster and cone rows (`make cluster-path`) | tile-12 placement |
| setup and hold, four modes, SS and FF | met | tile: setup -16.6 ps (func, config), hold met; top: setup -19.0 ps (shift, capture), hold -15.9 ps (func, config, FF) (see the sign-off table) | tile-17, top-16 |
| clusters per tile | 9 to 15, whole rows of three | 12 | tile-01 |
| tile cells | about 25,000 | 28,063 synthesized, 31,099 routed (fill, decap and taps aside) | tile-01, tile-14 |
| top cells of its own | about 13,000 | 20,842 synthesized (sign-off's count), 28,782 routed (fill, decap, taps and the tiles aside; 5,766 of them hold buffers) | top-16 |
| tile outline | 3:2 at 52% | 73.224 x 108.810 um, 51.9% at start, 56.5% routed | tile-12 |
| top die | | 196.182 x 493.830 um | top-07 |
| channels between tiles | at most 10 um | 3.510 um | top-07 |
| SLVT share | at most 28% of cells | 16.2% of the final tile (5,032 of 31,099, after the ECO's swaps); 0.9% of the top (267 of 28,782) | tile-17, top-16 |
| hold buffers | under 8% of cell area | tile 1.64% (955 buffers, 69.7 of 4,247.2 um2); top 11.57%, over (5,766 buffers, 420.3 of 3,633.3 um2; top-14 had 4.54%) | tile-17, top-16 |
| static IR drop | 3% per rail, shared between the levels | tile (share 0.6%): virus 0.29% VDD, 0.25% VSS (tile-15, not yet measured on tile-17); shift 0.117% VDD, 0.100% VSS (tile-17). Top (share 1.8%), each tile's power added: virus 0.59% VDD, 0.60% VSS on top-15's grid, which top-16 repeats (top-14: 1.38% and 1.81%); shift 0.92% VDD, 1.22% VSS on top-14's grid | tile-15, tile-16, top-15, top-14 |
| scan chains | 16, balanced within 5% | tile chains 2,634 and 2,635 flops with six lockup latches; top chains 2,895 to 2,898 (0.10%), scan check PASS at both levels | tile-17, top-16 |
| flops per phase in a tile | within 1% | 1,312 / 1,323 / 1,317 / 1,317 | tile-12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | tile 26/30 and 20/20, top 28/30 and 19/20 | sign-off mutants |
| shift simulation through every chain | passes on the final netlist | PASS: all 16 chains of the routed top with the ECO tile's netlist, 2,099 bits over 3,026 cycles, no error (`scripts/shift_sim.sh`) | top-16 |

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

## Open items

Each stands in `signoff/pending` with its figure.

- **Tile setup** (rows `tile_setup`, `efpga_tile:slack:setup/*`): -16.6 ps
  in func and config at SS, 61 endpoints (tile-17; -142.1 ps and 559
  endpoints on tile-16). They are capture segments into the flop banks, 18
  cells from a switch-block cut to a flop bank flop against the 480 ps
  bound. The ECO has moved every cell on the failing paths to SLVT, and a
  larger drive gained 1.0 ps; what is left needs a shallower element or a
  cut nearer the flop bank, which is a change to the RTL.
- **Top timing** (rows `top_setup`, `efpga_top:slack:*`): top-16 misses
  setup by 19.0 ps at one endpoint in shift (a lane flop into a tile's
  `trk_in`), and hold by 15.9 ps at FF in func (15 endpoints from the frame
  engine into flops clocked through phase 0's register leaves) and by 8.6 ps
  at FF in shift (7 endpoints, a tile's `scan_out` into a tail's first lane
  flop). Clock slew and the slew limit now pass (top-14: 87.5 ps clock slew
  at 75 pins, 85 pins over the slew limit).
- **Top hold buffers** (row `hold_buffers`): 11.57% of the top's cell area
  against 8%. The hold margin of 20 ps after the tree bought hold with 5,766
  buffers against phase 0's 124 ps spread of clock arrival; the next run
  should narrow phase 0's late register leaves and go back to a smaller
  margin, leaving the last few endpoints to an ECO on the routed database.
- **Flat timing** (row `flat_timing`): on top-16 with tile-17, func at SS
  misses by 274.1 ps inside the tiles (top-14: 371.0), on routes from one
  tile's configuration flop through the spine into another tile's flop bank;
  shift at SS by 45.4 ps inside tiles 6 and 7 (top-14: 230.6); hold at FF by
  16.0 ps (func) and 39.2 ps (shift) at the top, the latter on `soc_in`
  into the I/O band, whose input delay the flat session counts from an
  earlier clock arrival than the top's sign-off does. Configuration-launched
  routes are static in use, but no proof or bench assertion of that exists
  yet, so they stay timed.
- **Gate simulation at the top**: not run on top-16. A run is 72
  simulations of about 13 minutes each (the tile's took 7,770 s on six
  cores), and their builds take about 17 GB each, which did not fit beside
  this stop's routing. The tile's gate simulation passes on tile-17, so its
  pending row is gone.
- **Power and IR on the final databases**: tile-17's virus run had not
  finished at this commit (its netlist simulation builds for over half an
  hour); its shift run passes (7.544 mW against tile-16's 7.48). Top-16's
  were not run; the figures in the table are those of tile-15 and top-15,
  as named, and the top's runs still add tile-16's power per tile.
- **One-cycle cluster path**: `make cluster-path` ran for over two hours
  on tile-17's final database without a verdict and was stopped; its figure
  in the targets table is still tile-12's placement.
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
- The tile's ECO counts routing markers only on the nets that it routed
  again. Tile-17's second try showed that this count can stay at zero while
  the router leaves shorts on other nets; sign-off's routing and LVS checks
  found them. The count has not been widened.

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
make top-final         # the top to GDS, on the ECO tile's views; the top's final database
make top-eco           # the ECO on the routed top (failed in top-14; not run since)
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
