top-20: the top's ECO sees the scan clock at the ring ports, moves one repeater, and clears its shorts
======================================================================================================

Top-19's routed base database (``runs/top-19.rst``, flow of commit
484487f, on the views of tile-24's routed base) with a new ECO, 24 December.
Nothing before the ECO was run again: the ECO's own constraints
(``constraints/efpga_top/eco.sdc``) are left out of the earlier stages'
stamps (``mk/flow.mk``).

.. code-block:: text

   make build/flow/efpga_top/results/asap7/efpga_top/eco/6_final.odb THREADS=7 \
     TILE_VIEWS=build/flow/efpga_tile/views \
     TILE_GDS=build/flow/efpga_tile/results/asap7/efpga_tile/eco/6_final.gds
   make top-eco (same settings): the GDS merge

What changed against top-19's ECO (``mk/top.mk``):

- The ECO times under ``constraints/efpga_top/eco.sdc``: the flow SDC with
  the ring ports also timed against scan_clk_3, as the shift and capture
  modes time them. Top-19's ECO, under the flow SDC alone, did not see the
  hold miss from ``ring_in_valid`` (-11.4 ps at FF in shift and capture).
- ``wire1179``, the BUFx16f that repeats test_mode to 20 lane clock gates,
  stood at the south end of its loads, which reach 98 um north of it; its
  own output slew was 14 ps and the far loads' 334 ps against 320 (the
  wire's resistance). The ECO moves it to the centre of its loads
  (``ECO_MOVE_PATTERN=wire1179 ECO_MOVE_DISTANCE=60``).
- A clearing stage of its own after the ECO (``flow/common/eco_clear.tcl``,
  ``ECO_CLEAR_MARKED``).

ECO, first try (04:22 to 05:08, flow of commit c9626e1):

.. code-block:: text

   routed (ECO's own session, eco.sdc): setup -9.0 ps, hold -16.0 ps
   [INFO FLW-0978] ECO: 1 buffers moved next to their loads.
   [INFO FLW-0988] ECO: 16 endpoints miss hold.      (top-19: 9; the 7 new ones in the ring node)
   hold slack -14.0 ps at u_config_controller/u_ring_node/wait_header_q, +19.4 ps after 3 buffers
   [INFO FLW-0983] ECO: 36 new or resized cells, 25284 locked.
   [INFO FLW-0980] ECO: 54 nets to route again, 0 of them on M1 in a changed cell, 19 wires destroyed.
   first pass 838 markers, second 693
   [INFO FLW-0986] ECO: 693 routing markers, 7 of them on nets routed here.
   [ERROR FLW-0989] ECO: 7 markers on nets routed here, 4 allowed.

The seven are shorts: five between new hold buffers' nets and ring node or
lane nets, one between two ring node nets, one between the moved
repeater's net and a lane clock gate's root clock net on M4.

Second try (05:10 to 06:51): the same ECO letting up to twelve markers
through to the clearing stage. The ECO ran as the first try and went on:

.. code-block:: text

   [INFO FLW-0986] ECO: 693 routing markers, 7 of them on nets routed here.
   [INFO FLW-0971] ECO: round 0, 1 endpoints miss setup, 6 cells to SLVT, worst slack 11.3 ps.
   [INFO FLW-0974] ECO: 509 of 25328 cells in SLVT after the swap (2.0%).
   after the ECO (its own session, eco.sdc): setup +11.3 ps, hold +1.1 ps

The clearing stage then routed the ECO's seven marked nets again, alone,
in a session of its own: two passes (36 minutes) ended with 697 markers,
11 on those nets, and six of the seven shorts stood again in the same
places, now against the other nets' fixed wires, at pins that both nets
reach. The stage failed (FLW-0930).

Third try of the clearing stage, on the second try's ECO database
(``6_0_eco.odb``, now a stage of its own): every signal net that such a
marker names is routed again, the ECO's and the other. Its first start
stopped at once (FLW-0942) on a lane's gated clock net: read as a Tcl list,
the router's report loses the escapes of names such as
``g_lane\[28\]``, which the database keeps. With names matched without
their escapes (commit f7cde8e; the ECO's own count of its markers had the
same fault and still counts seven here), the stage ran (07:15 to 07:58):

.. code-block:: text

   14 nets routed again (the 7 ECO nets and the 7 they shorted to, one of
     them clknet_0 of g_lane[13].g_group[2]'s gated clock)
   first pass 777 markers, second 686
   [INFO FLW-0929] ECO clear: 686 routing markers (693 after the ECO's route), 0 of them on the 14 nets routed here.

The ECO stage's database is the second try's. Its script then changed in
the count of its own markers alone (commits e7d74b2 and f7cde8e), which
counts the same seven here, so its stamp was written for the committed
script without running it again. The tile's ECO, run again with the same
scripts by ``make`` (08:05 to 09:10, tile-24's base), gave a final
database identical in its SHA-256 to the one that sign-off read.

Checks of the clearing stage on bad inputs, each on a copy of the tile's
ECO database: a missing list of the ECO's nets stops it with FLW-0938, a
missing start database with FLW-0941, a marker naming a net that the
database lacks with FLW-0942.

Sign-off
--------

``signoff run signoff/efpga_top.toml`` with its defaults (this ECO
database, the ECO tile's views and layout), in groups:

.. code-block:: text

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 4
                  (build/signoff/top20_main, with top-19's pending rows)
   PASS lock, placement, size, structure, equiv, crossings, grid, rtl, macros,
        parasitics, corners, exceptions, sdc, constrained
   PASS clocks: fab_clk port skew 34.5 ps against 55.6 ps at SS
   PASS routing: 0 opens, 0 shorts, 0 violations (top-19: 2 M2 shorts)
   PASS slack: setup +15.6 ps (func and config at SS, soc_in[124] into its
        input register; shift and capture +18.2 ps); hold +1.1 ps at SS in
        func and config, +2.0 ps at FF in shift and capture (top-19:
        -11.4 ps from ring_in_valid)
   PASS electrical: slew at most 0.316 ns against 0.32 ns (top-19: 0.3344)
   each of routing, slack and electrical failed only on its pending rows
        from top-19 ("nothing fails under the pending row"), which are
        removed
   OPEN levels: the tile has no passing whole run
   figures: synth_cells 20,846, placed cells 25,320, cell area 3,462.2 um2,
        utilisation 74.6% with the tiles, wire 300,253 um

   --only drc,lvs -j 3 (build/signoff/top20_drc_lvs)
   PASS drc (3,038 s)
   PASS lvs (292 s): it failed only on the pending row for the shorts,
        which is removed

   --only power,ir -j 2, each tile's power from tile-24 (signoff/power)
   virus (build/signoff/top20_virus_pi): PASS power 100.2 mW at TT;
         PASS ir 0.588% VDD at u_tile_4, 0.605% VSS at u_tile_5 (at most 1.8%)
   shift (build/signoff/top20_shift_pi): PASS power 65.99 mW at TT;
         PASS ir 0.400% VDD, 0.414% VSS

   --only gatesim -j 3 (build/signoff/top20_gatesim, 334 s)
   FAIL 2 of 20: the shift run passes on both netlists from every start; the
        other nine runs fail from the second random start (the synthesized
        netlist) and from the second and third (the final netlist): "a loop
        with no delay oscillates", Verilator's settle region does not
        converge. The tiles run as their RTL here, and the tile's delay on
        its cut gates ([sim] delay_ps in signoff/efpga_tile.toml) applies
        to netlists alone, so the unconfigured fabric's loops have no delay

With top-19's six pending rows for routing, slack, electrical and LVS
removed, the groups were run again:

.. code-block:: text

   first group (build/signoff/top20_main2): 18 passed; OPEN levels alone
   --only lvs (build/signoff/top20_lvs2): PASS

The project's own checks on the ECO database:

.. code-block:: text

   SCAN CHECK PASS (build/own/scan_top20.log): 16 chains of 2,895 to 2,898
     flops, each the top's phase-0 head, one tile chain and the top's
     phase-3 tail; no flop off a chain
   PHYSICAL TARGETS PASS: SLVT 509 of 25,320 (2.0%); hold buffers 2,169
     cells, 220.2 of 3,462.2 um2 (6.36%)
   fab_clk in func: lane flops behind phase 0's mux 547.5 to 644.9 ps
     (97.4 ps), behind phase 3's 539.6 to 614.9 ps (75.3 ps); ring_clk 23.8 ps

Report excerpts (worst paths, congestion, IR, scan) are in
``runs/top-20-reports.txt``, written by ``scripts/report_excerpts.sh``.
The layout picture is ``doc/top_routed.png``.

.. code-block:: text

   SHIFT PASS (scripts/shift_sim.sh on the top's and the ECO tile's
     netlists, build/own/shift_top20.log): 2,096 bits over 3,026 cycles
     through the 16 chains, 0 errors
   FLAT TIMING FAIL (make flat-timing, both netlists and each tile's SPEF),
     4 of 8 sessions:
     func SS    setup -201.4 ps (inside the tiles; top-19 -201.6)
     config SS  setup -252.4 ps (top-19 -253.8)
     shift SS, capture SS  setup -53.8 ps, the frame engine's cfg_data[30]
                (scan_clk_3) into u_tile_7's cfg_data_q[30] (scan_clk_0)
     shift FF, capture FF  PASS (setup 308.2 ps, hold 1.7 ps; top-19: hold -8.1 ps)
     func FF, config FF  PASS (setup 159.1 ps, hold 2.4 ps)

The ECO stage run again with the committed script
-------------------------------------------------

Top-20's ECO stage database (``eco/6_0_eco.odb``) came from its second try,
with the script of commit c62f823; the script changed after that only in
how it matches marker net names. On 24 December (15:50 to 16:22, eight
threads, the settings of ``mk/top.mk``) the stage ran again with the
script of commit f7cde8e into a folder of its own (flow variant
``ecocheck``, on top-19's routed base and the routed tile's views):

.. code-block:: text

   [INFO FLW-0986] ECO: 693 routing markers, 7 of them on nets routed here.
   [INFO FLW-0974] ECO: 509 of 25328 cells in SLVT after the swap (2.0%).
   sha256 ecocheck/6_1_fill.odb  f61925d37fa1ff3f...b204f674
   sha256 eco/6_0_eco.odb        f61925d37fa1ff3f...b204f674

The database is identical, so the clearing stage and sign-off above stand
for the committed flow.

Gate simulation with the cut cells delayed
------------------------------------------

The top's gate simulation fails from random starts because the tiles run as
their RTL there and the unconfigured fabric's loops have no delay, while
the tool's netlist delay (``delay_ps``) reaches netlists alone. A cell model
gives the two cells that the cut cells are built on, AND2x2_ASAP7_75t_R and
AOI21x1_ASAP7_75t_R, a 20 ps output delay (``tb/sim/cut_cells_delayed.v``),
as the tile's own gate simulation gives its netlist's cut gates. In the
tile's RTL these cells are the cut gates alone; the top's netlists use them
in their own logic too (293 and 155 on the synthesized netlist, 292 and 258
on the final one), and OpenSTA's fanin of every clock pin of both netlists
(4,362 and 4,363 clock pins, under ``constraints/efpga_top/func.sdc``) holds
none of them, so the delay moves no clock edge.

.. code-block:: text

   [sim] models in signoff/efpga_top.toml (build/signoff/top20_gatesim_cut, -j 4)
   PASS gatesim 20 of 20 items (4,437 s); the two pending rows were still
        plain rows then and read "nothing fails under the pending row"
   --only bench with the same model (build/signoff/top_bench_sim)
   PASS bench 18 of 18 items, 690 s; note: the runs took 957 s in all;
        over 40 s makes gatesim and mutants slow

The tool applies such a model to the RTL bench as well, so it moved to
``signoff/efpga_top-gatesim.toml``, which includes the main configuration
and is run for gate simulation alone, and the two rows became ``tool:``
rows:

.. code-block:: text

   signoff run signoff/efpga_top-gatesim.toml --only gatesim -j 4
        (build/signoff/top20_gatesim_delayed, 16:14 to 17:23)
   PASS gatesim 20 of 20 items passed, 3682 s
        note: simulated by the project's own models: AND2x2_ASAP7_75t_R,
        AOI21x1_ASAP7_75t_R
   signoff run signoff/efpga_top.toml --only gatesim -j 4
        (build/signoff/top20_gatesim3)
   OPEN gatesim 2 of 20 items passed, 218 s: the other nine runs fail from
        the second random start on the synthesized netlist and from the
        second and third on the final one, on the two tool rows

With the model the runs took 18 to 262 s each in the RTL bench
(top_bench_sim) and 19 to 344 s on the netlists (top20_gatesim_delayed);
without it the netlist runs took 0.8 to 12 s (top20_gatesim, many of them
stopped at their start by a loop).

Two models were then tried that delay a cut cell only until its enable
first blocks it, so that runs keep their speed after reset and the model
could stand in the main configuration: the release held by a latch
(``always @(*)``), and the release taken at the enable's blocking edge with
the delayed output driven by a non-blocking assignment with an
intra-assignment delay. Verilator's build of the RTL bench
(``--only bench``) grew to 48 GB in ten minutes with the first (stopped
before the machine ran out of memory) and to 17 GB in under three minutes
with the second (stopped), against 3.6 GB for the plain delay, so the plain
delay and its separate configuration stay.

Whole run
---------

``signoff run signoff/efpga_top.toml -j 6 --record`` with its defaults (the
ECO database, the ECO tile's views and layout), 24 December, 17:58 to 18:50
(build/signoff/top20_whole):

.. code-block:: text

   PASS lock, placement, size, structure, design, grid, equiv, crossings,
        macros, parasitics, electrical, slack, corners, power, lvs, rtl,
        coverage, ir, bench, exceptions, clocks, constrained, sdc, routing,
        drc (2,982 s, 200 of 1,000 windows), mutants (28 of 30, 19 of 20),
        goals
   OPEN gatesim: 2 of 20, on the tool rows efpga_top:gatesim:*
   OPEN levels: efpga_tile, no run of its own has judged this GDS
   N/A  frozen, antenna, rebuilt, faults; record wrote 21 figures to
        runs/signoff.csv
   SIGNOFF OPEN efpga_top-virus (not signed off): 27 passed; open: gatesim, levels

The mutant survivors are those listed in the README: a connection-block
code that no sweep selects, a link cut's enable stuck at 1, and stage 1 of
the fab-side ring reset synchronizer stuck at 1.
