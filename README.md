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
final database is a hold ECO on its routed database (tile-16), and the top
(top-14) is routed on the ECO tile's views and merged with the tile's layout.
`signoff run` has run on both final databases, check group by check group as
listed below, and does not pass at either level. Every miss stands in
`signoff/pending`. The routed top is in `doc/top_routed.png`.

The figures below come from tile-16 and top-14 (`runs/tile-16.rst`,
`runs/top-14.rst`, `runs/runs.csv`), both built from a clean build folder with
the flow of commit 3b6cf45; the sign-off configuration changes of the commit
that adds this text (the top's crossing entry for the ring domain flops that
end chains, and each tile's power in the top's power runs) were run as
stated there. The top's ECO stage (`make top-eco`) ran on top-14 and did not
route clean, so the top's final database is the routed one.

## Sign-off

| check | tile (tile-16) | top (top-14) |
|---|---|---|
| lock, size, structure, placement, parasitics, corners, grid, routing, sdc | PASS | PASS |
| macros | not applicable | PASS |
| equivalence, rtl | PASS | PASS with the tile `scan_in` pins held at 0 under `[[inserted]]` (its items pass; the run failed only on the two pending rows that nothing failed under any more, which are gone) |
| constrained, exceptions | open on their tool rows | PASS |
| crossings | PASS | PASS (`--only crossings` after the entry was corrected; the group run failed on the old entry) |
| clocks | PASS | OPEN: clock slew 87.5 ps at TT (limit 60) at 75 of 4,191 register clock pins |
| slack | OPEN: setup -142.1 ps in func and config at SS (559 endpoints); hold met in every mode | OPEN: setup -12.6 ps (func, SS), -12.5 ps (shift, SS); hold -3.9 ps (SS), -6.6 ps (shift, FF) |
| electrical | PASS | OPEN: 85 pins over the 320 ps slew limit at SS, worst 392.1 ps |
| DRC, LVS | PASS | PASS |
| power and IR, virus workload | power PASS 10.98 mW at TT; IR PASS, 0.29% VDD, 0.25% VSS against 0.6% (tile-15) | power PASS 99.32 mW at TT with the tiles'; IR FAIL on VSS, 1.81% against 1.8; VDD 1.38% PASS |
| power and IR, shift workload | power PASS 7.48 mW; IR PASS, 0.12% VDD, 0.10% VSS | power PASS 65.09 mW; IR PASS, 0.92% VDD, 1.22% VSS |
| gate simulation | not finished: the runs that ended passed (see open items) | not run |
| levels | not applicable | OPEN: the tile has no passing whole run |
| design, bench, coverage, mutants | PASS in CI on the RTL | PASS in CI on the RTL |

The checks ran in groups, each with its own `--out` under `build/signoff`:
for the tile (tile-16)
`--only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels`,
`--only drc,lvs`, `--only power,ir` with `-D workload=shift`, and
`--only gatesim`; the virus workload's power and IR ran on tile-15, built by
the same flow, whose logs tile-16 repeats in every figure compared; for the top (top-14, `-D
tile_views=build/views/tile-16 -D top_variant=base`) the same first group with
`crossings` and `levels`, then `--only equiv,rtl`, `--only drc,lvs`,
`--only crossings` again once its entry was corrected, and `--only power,ir`
with each workload. The constrained and exceptions tool rows were tried again
on tile-16 with signoff 1.6d and fail as before.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| pass-through throughput | 128 bits a cycle | 128 | bench `passthrough` |
| SoC input to the far cluster flop of a row-0 tile | at most 4 cycles | 3 | bench `functions` |
| switch-block hop, track to track, SS | at most 100 ps | 89.9 ps on the routed tile | tile-12 |
| one cycle, cluster flop through crossbar and one cone to the flop bank | met | +371.9 ps at SS on the placed tile, all 48 cluster and cone rows (`make cluster-path`) | tile-12 placement |
| setup and hold, four modes, SS and FF | met | tile: setup -142.1 ps (func, config), hold met; top: setup -12.6 ps, hold -6.6 ps (see the sign-off table) | tile-16, top-14 |
| clusters per tile | 9 to 15, whole rows of three | 12 | tile-01 |
| tile cells | about 25,000 | 28,063 synthesized, 31,099 routed (fill, decap and taps aside) | tile-01, tile-14 |
| top cells of its own | about 13,000 | 20,842 synthesized (sign-off's count), 24,562 routed (fill, decap, taps and the tiles aside) | top-14 |
| tile outline | 3:2 at 52% | 73.224 x 108.810 um, 51.9% at start, 56.5% routed | tile-12 |
| top die | | 196.182 x 493.830 um | top-07 |
| channels between tiles | at most 10 um | 3.510 um | top-07 |
| SLVT share | at most 28% of cells | 10.7% of the routed tile; 0.8% of the top (211 of 24,833) | tile-12, top-14 |
| hold buffers | under 8% of cell area | tile 1.64% (955 buffers), and 8 more in its ECO; top 4.54% (2,080 buffers, 151.6 of 3,338.4 um2) | tile-12, tile-16, top-14 |
| static IR drop | 3% per rail, shared between the levels | tile (share 0.6%): virus 0.29% VDD, 0.25% VSS; shift 0.12% VDD, 0.10% VSS. Top (share 1.8%), each tile's power added: virus 1.38% VDD, 1.81% VSS (over by 0.01 point); shift 0.92% VDD, 1.22% VSS. Sums per rail at most 2.06% | tile-15, tile-16, top-14 |
| scan chains | 16, balanced within 5% | tile chains 2,634 and 2,635 flops with six lockup latches; top chains 2,895 to 2,898 (0.10%), scan check PASS at both levels | tile-16, top-14 |
| flops per phase in a tile | within 1% | 1,312 / 1,323 / 1,317 / 1,317 | tile-12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | tile 26/30 and 20/20, top 28/30 and 19/20 | sign-off mutants |
| shift simulation through every chain | passes on the final netlist | PASS: all 16 chains of the routed top with the ECO tile's netlist, 2,099 bits over 3,026 cycles, no error (`scripts/shift_sim.sh`) | top-14 |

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
  in func and config at SS, 559 endpoints (tile-16, as tile-14). They are the
  capture segments into the flop banks, where one element traversal is too
  deep for its budget (cone about 210 ps, connection block about 110 ps,
  flop bank muxes about 130 ps). Sizing does not close them; closure should
  first cut the cone's depth or give the capture class a cut nearer the flop
  bank.
- **Top timing** (rows `top_setup`, `efpga_top:slack:*`,
  `efpga_top:electrical:slew/*`, `efpga_top:clocks:slew/*`): top-14 misses
  by little: setup -12.6 ps (func) and -12.5 ps (shift) on spine routes into
  track inputs, hold -6.6 ps (shift, FF) and -3.9 ps (SS), 85 pins over the
  slew limit (worst 392.1 ps against 320), clock slew 87.5 ps at TT at 75
  register pins behind balance buffers far from their registers. The ECO
  stage written for these (`make top-eco`: balance buffers moved to their
  registers, slew and setup repair, hold buffers) reached +6.9 ps setup and
  +0.2 ps hold in its own timing, but its route left 749 markers after seven
  passes, 25 on its own nets and 12 of them shorts, so it stands as a failed
  stage. The next try should put the same edits into the flow before
  detailed routing (the balance buffers at their registers' centre, slew
  repair with margin) or route the whole top again from its guides after
  the ECO.
- **Top IR** (row `efpga_top:ir:drop/VSS`): 1.81% on VSS against 1.8 on the
  virus workload once each tile's 10.98 mW is added. The worst nodes are
  the tiles' centres, where the tool takes a tile's whole current at one
  node.
- **Flat timing** (row `flat_timing`): the flat STA run now carries the tile's
  bound on bypassed track routes into the flop banks. On top-14 func at SS
  misses by 371.0 ps inside the tiles, on routes from one tile's
  configuration flop through three spine rows into another tile's flop bank;
  shift at SS misses by 230.6 ps on the frame engine's `cfg_data` broadcast
  into the northern tiles' `cfg_data_q` D inputs, which shift does not read;
  hold misses by 11.1 ps at FF in shift at the top. Excerpts are in
  `runs/top-14-reports.txt`.
- **Gate simulation** (row `efpga_tile:gatesim:*`): on tile-16 every run
  that ended passed (the sweep run on both netlists from all four starts,
  sweep_second from two starts), but the check was stopped unfinished; the top's has not
  run.
- **Segments** (row `segments`): the hop meets its 100 ps (89.9 ps), and
  eight classes are over their budgets on the routed tile (tile-12).
- **Tool rows**: the timer breaks the fabric's loops at arcs of its own
  choice (`constrained`), and those breaks leave the cascade link bound with
  no timed path (`exceptions`); tried again on tile-16 with signoff 1.6d.
  `scripts/segments.tcl` stands in.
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
make top-final         # the top to GDS, on the ECO tile's views; the top's final database
make top-eco           # the ECO on the routed top (fails in top-14, see open items)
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
