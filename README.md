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

**Status: not signed off.** The RTL is frozen at commit 58cea05 (see
below). Both levels now go from the RTL through scan, clock trees and
routing to a GDS without routing markers. The tile's final database is a
hold ECO on its routed database (tile-14 on tile-12), and the top (top-12)
was routed clean on the routed tile's views and merged with the tile's
layout. `signoff run` has run on both final databases, check group by
check group as listed below, and fails at both levels. Every miss stands in
`signoff/pending`. The routed top is in `doc/top_routed.png`.

Since those runs the tile was rebuilt from a clean build folder at commit
f2da2ab (tile-15, `runs/tile-15.rst`); it repeats tile-12 and tile-14 up to
detailed routing, which ended clean in seven passes instead of five. The top's
RTL and flow changed after top-12 (commits 4a0c159 and f29fdd5, see RTL
freeze and `runs/top-13.rst`); top-13 routed clean (seven passes, 8,229 markers after the first) and
wrote its GDS, but has no sign-off run at this commit, so every top
figure below is still top-12's, made by the flow of commit eb4deb2.

Figures below come from the runs named in `runs/runs.csv` and
`runs/*.rst`. The tile's layout figures come from tile-12 and tile-14, the
top's from top-12, all on the frozen RTL. Top-12 ran the committed flow's
steps in the flow variant `spread` (sign-off with `-D top_variant=spread`),
and timed the tile by its tile-12 views, which differ from the ECO tile's
views only in the hold needed at `scan_in`.

## Sign-off

| check | tile (tile-14) | top (top-12) |
|---|---|---|
| lock, size, structure, placement, parasitics, corners | PASS | PASS |
| equivalence | PASS | FAIL, the 16 tile `scan_in` pins that the top's stitch drives |
| routing, sdc, constrained, exceptions | PASS (constrained and exceptions open, tool rows) | PASS |
| rtl | PASS | FAIL, the same 16 tile `scan_in` pins |
| clocks | PASS | FAIL, clock slew up to 121.2 ps at TT at 380 register pins behind the balance buffers |
| grid | PASS | PASS |
| crossings | PASS | PASS |
| slack | FAIL, setup -142.1 ps in func and config at SS (559 endpoints); hold met in every mode | FAIL, setup -158.4 ps (func), -43.9 ps (shift); hold -95.5 ps (shift), -8.8 ps (func, FF) |
| electrical | PASS | FAIL, 83 pins over the slew limit at SS |
| LVS | PASS | PASS |
| DRC | PASS | not finished at this commit |
| power and IR | virus workload (tile-15): power PASS, 10.98 mW at TT; IR PASS, 0.29% on VDD (2.0 mV) and 0.25% on VSS (1.74 mV) against 0.6%; the shift workload not run | not measured yet |
| gate simulation | not run on the final netlists | not run |
| levels | | FAIL, the tile has no passing whole run |
| design, bench, coverage, mutants | PASS in CI on the frozen RTL | PASS in CI on the frozen RTL |

The checks ran in groups, each with its own `--out`: for the tile
`--only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`
and `--only drc,lvs` on the ECO database; for the top the same groups and
`levels` with `-D top_variant=spread`, then `crossings` again once its
entries were written. The tile's grid and crossings failed in that run only
on pending rows that no longer matched anything, and those rows are gone.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| pass-through throughput | 128 bits a cycle | 128 | bench `passthrough` |
| SoC input to the far cluster flop of a row-0 tile | at most 4 cycles | 3 | bench `functions` |
| switch-block hop, track to track, SS | at most 100 ps | 89.9 ps on the routed tile | tile-12 |
| one cycle, cluster flop through crossbar and one cone to the flop bank | met | +371.9 ps at SS on the placed tile, all 48 cluster and cone rows (`make cluster-path`) | tile-12 placement |
| setup and hold, four modes, SS and FF | met | tile: setup -142.1 ps (func, config), hold met; top: see the sign-off table | tile-14, top-12 |
| clusters per tile | 9 to 15, whole rows of three | 12 | tile-01 |
| tile cells | about 25,000 | 28,063 synthesized, 31,099 routed (fill, decap and taps aside) | tile-01, tile-14 |
| top cells of its own | about 13,000 | 20,596 synthesized, 25,486 routed | top-01, top-12 |
| tile outline | 3:2 at 52% | 73.224 x 108.810 um, 51.9% at start, 56.5% routed | tile-12 |
| top die | | 196.182 x 493.830 um | top-07 |
| channels between tiles | at most 10 um | 3.510 um | top-07 |
| SLVT share | at most 28% of cells | 10.7% of the routed tile | tile-12 |
| hold buffers | under 8% of cell area | 1.64% of the routed tile-12 (955 buffers), and 8 more in the ECO (tile-14) | tile-12, tile-14 |
| static IR drop | 3% per rail, shared between the levels | tile, virus workload: 0.29% VDD, 0.25% VSS (sign-off, tile's share 0.6%); the top and the shift workload not measured | tile-15 |
| scan chains | 16, balanced within 5% | tile chains 2,634 and 2,635 flops with six lockup latches; top chains 2,887 to 2,890 (0.10%), scan check PASS at both levels | tile-14, top-12 |
| flops per phase in a tile | within 1% | 1,312 / 1,323 / 1,317 / 1,317 | tile-12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | tile 26/30 and 20/20, top 28/30 and 19/20 | sign-off mutants |
| shift simulation through every chain | passes on the final netlist | PASS: all 16 chains of the routed top with the ECO tile's netlist, 2,098 bits over 3,018 cycles, no error (`scripts/shift_sim.sh`) | top-12 |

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

- **Tile setup** (rows `tile_setup`, `efpga_tile:slack:setup/*`): -142.1 ps
  in func and config at SS, 559 endpoints. They are the capture segments
  into the flop banks, where one element traversal is too deep for its
  budget (cone about 210 ps, connection block about 110 ps, flop bank muxes
  about 130 ps). Sizing does not close them; closure should first cut the
  cone's depth or give the capture class a cut nearer the flop bank.
- **Top timing** (rows `top_setup`, `efpga_top:slack:*`,
  `efpga_top:electrical:slew/*`): setup misses at the northern lanes' clock
  gate enables and in shift into track inputs; shift hold from each tile's
  `scan_out` into the first lane flop of a chain's tail, which hold repair
  after the tree could not mend; 83 pins over the slew limit. A hold and
  slew ECO on the routed top, as on the tile, comes next. Top-13 carries
  three fixes (the `cfg_shift` copies, BUFx4 balance buffers at most eight
  registers each, slew repair after the tree); after its tree, setup met on
  placement parasitics and hold stayed at -108.7 ps on the `scan_out`
  class, which the ECO or a lockup latch at each tile's `scan_out` must
  mend.
- **Top equivalence** (row `efpga_top:equiv:macros`): the tile `scan_in`
  pins driven by the top's stitch are not covered by the `[[inserted]]`
  entry.
- **Flat timing** (row `flat_timing`): on the routed top with the ECO
  tile's netlist, func at SS misses setup by 530.0 ps inside the tiles, on
  bypassed track routes from another tile into a flop bank that the flat
  session times as single-cycle because it reads the top's SDC alone; the
  top's own paths miss as in sign-off. Hold misses by 31.5 ps at FF in func
  and 38.6 ps in shift at the top. Excerpts are in `runs/top-12-reports.txt`.
- **Power and IR**: the tile passes on the virus workload (tile-15,
  `signoff run signoff/efpga_tile.toml -D workload=virus --only power,ir`,
  79 minutes with four jobs); its row is gone. The tile's shift workload and
  both workloads at the top have not run.
- **Gate simulation** (row `efpga_tile:gatesim:*`): not rerun on the final
  netlists.
- **Segments** (row `segments`): the hop meets its 100 ps (89.9 ps), and
  eight classes are over their budgets on the routed tile.
- **Tool rows**: the timer breaks the fabric's loops at arcs of its own
  choice (`constrained`), and those breaks leave the cascade link bound with
  no timed path (`exceptions`). `scripts/segments.tcl` stands in.
- The locked planned sizes (50,000 cells for a tile and 26,000 for the top)
  are twice the requirements' 25,000 and 13,000 (row `locked_sizes`).
- Mutant survivors that want better tests: a lane clock gate's test enable
  stuck at 0, a link cut's enable stuck at 1 and a switch-block force_low
  stuck at 0 (tile); a connection-block code that no sweep selects, the
  link cut enable, and stage 1 of the fab-side ring reset synchronizer
  stuck at 1 (top).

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
make tile-eco          # the hold ECO on the routed tile, the tile's final database
make tile-eco-views    # the ECO tile's LEF and Liberty, one corner a session
make top-final         # the top to GDS, on the ECO tile's views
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
