tile-24: tile-23 built again from the committed flow
=====================================================

The build folder of tile-22 and tile-23 was lost when their machine was
shut down, so the tile was built again from a clean build folder on 23 and
24 December, on the RTL of commit 73bb6e1: ``make tile-final THREADS=8``
(21:46 to 22:36), ``make tile-views THREADS=8`` (the routed base's views,
for the top), then ``make tile-eco tile-eco-views THREADS=7``, first with
the flow of commit c04dea8 (22:43 to 23:10) and then with that of commit
3f4e589, whose ECO ends with the marker clearing stage (23:54 to 00:48,
beside the top's ECO). Tile-22's base ran on 8 threads and tile-23's ECO
on 7, as here.

Every figure that both runs report is the same as tile-22's routed base and
tile-23's ECO: the flow repeats exactly at a fixed thread count.

.. code-block:: text

   global route 0 overflow, 178,504 um; detailed route 130,040 um, 0 markers
   ECO: 2 endpoints miss hold (scan inputs of two lane flops), 6 new cells, 31314 locked
   [INFO FLW-0962] ECO: marker on a net routed here: Lef58CutSpacingTable, net:u_scan_in_buffer_1_out, (63.5280, 62.8320) - (63.5520, 62.8560) on Layer V4
   [INFO FLW-0986] ECO: 827 routing markers, 1 of them on nets routed here.
   [INFO FLW-0971] ECO: round 0, 791 endpoints miss setup, 1601 cells to SLVT, worst slack -28.4 ps.
   [INFO FLW-0971] ECO: round 1, 76 endpoints miss setup, 77 cells to SLVT, worst slack -15.8 ps.
   [INFO FLW-0971] ECO: round 2, 37 endpoints miss setup, 6 cells to SLVT, worst slack -15.8 ps.
   [INFO FLW-0971] ECO: round 3, 35 endpoints miss setup, 0 cells to SLVT, worst slack -15.8 ps.
   [INFO FLW-0974] ECO: 4996 of 31320 cells in SLVT after the swap (16.0%).

The marker: a fourth try
------------------------

The router's report names only the scan input buffer's net as the source
of the marker, so both cuts are that net's own. Its wires near the marker
(read from the ECO's database) are a one-track staircase on M5: up the
track at x 63.420 um to y 62.664, an M4 jog to the track at x 63.516, up to
y 62.856, and a second M4 jog of one track to x 63.564, from where it
climbs to the hold buffer at (63.6, 84.5) um. The two V4 cuts of the second
jog stand 48 nm apart. The first three tries (``runs/tile-23.rst``) gave the
router the same surroundings, and it made the same choice each time.

A probe in a session of its own (6 threads, 23:26 to 23:53) took the net's
wires off, put an obstruction on M5 over the track at x 63.516 um from y
62.600 to 62.900 um, routed in two passes and took the obstruction off
again: 826 markers on the die against the ECO's 827, none on that net,
which now climbs on tracks 192 nm apart. ``flow/common/eco_clear.tcl`` is
that probe as a stage of the ECO, with the net and the obstruction named in
``mk/tile.mk``; it fails on any marker left on the net, on more markers on
the die than the ECO's route left, and on supply pins left open. In the
flow it gave the same result:

.. code-block:: text

   [INFO FLW-0927] ECO clear: obstruction on M5 from (63.490, 62.600) to (63.542, 62.900) um for the route.
   [INFO FLW-0929] ECO clear: 826 routing markers (827 after the ECO's route), 0 of them on the 1 nets routed here.

The other 826 markers are the ones that every ECO route reports on
untouched clock wires against the rails; the base route left them and
sign-off's routing check passes them.

Sign-off
--------

``signoff run signoff/efpga_tile.toml`` (tile_variant eco), in groups, on
the ECO database with the marker cleared (flow of commit 3f4e589):

.. code-block:: text

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 3
                  (build/signoff/tile24_main)
   PASS lock, placement, size, structure, equiv, grid, rtl, crossings,
        electrical, parasitics, corners, clocks, sdc
   PASS routing: no marker; it failed only on the pending rows for the V4
        marker ("nothing fails under the pending row"), which are removed
   OPEN slack: setup -15.8 ps in func and config at SS (34 of 13,272
        endpoints, -0.1906 ns in all, the same path as tile-23's); hold
        +6.3 ps, met in every mode and corner
   OPEN constrained (1,179 loop arcs in func and config, 892 in shift and
        capture) and exceptions (the cascade link bound matches no path),
        on their tool rows, tried again with signoff 1.6d
   N/A  macros, antenna (the kit has no antenna rules), levels

   --only drc,lvs -j 2 (build/signoff/tile24_drc_lvs)
   PASS lvs (40 s)
   PASS drc (667 s, the deck on 36 of 88 windows): no rule broken; it
        failed only on the pending row for V4.S.1-2-3, which is removed

   figures: synth_cells 29,239, cell area 4,285.7 um2, wire 130,046 um,
   setup -0.015758 ns, hold +0.006275 ns

Before the marker was cleared (flow of commit c04dea8), the same first group
failed routing on the V4 marker and the DRC on V4.S.1-2-3 at (63.54, 62.84)
um, with every other figure as above.

The project's own checks on the ECO database:

.. code-block:: text

   SCAN CHECK PASS: chains of 2,634 and 2,635 flops (0.04%), 6 lockup latches,
     flops per phase 1,312 / 1,323 / 1,317 / 1,317, no flop off a chain
   PHYSICAL TARGETS PASS: SLVT 4,996 of 31,320 (16.0%); hold buffers 685 cells,
     49.9 of 4,285.7 um2 (1.17%); utilization 57.0%
   fab_clk in func: phase trees' mean arrivals 301.7 to 345.4 ps (43.6 ps apart),
     skew within a phase 46.4 to 81.7 ps
   SEGMENTS FAIL (build/own/segments_tile24.rpt, SS): hop 88.4 ps of 100;
     feed 524.3 of 400, link 286.3 of 250, through 629.4 of 550, capture
     664.3 of 500, spine-out 172.0 of 140; launch, two hops and capture
     1,121.9 of 1,078 ps

Report excerpts (worst paths, congestion, scan) are in
``runs/tile-24-reports.txt``, written by ``scripts/report_excerpts.sh``.

Later checks on the same database (24 December, flow of commit f7cde8e)
-----------------------------------------------------------------------

Power and IR, each workload alone beside the top's ECO (the virus run of
the first session had been killed for memory while compiling):

.. code-block:: text

   -D workload=virus --only power,ir -j 2 (build/signoff/tile24_virus_pi, 10,571 s,
        most of it the netlist simulation's compile in two units of up to 14 GB)
   PASS power 10.99 mW at TT on test=virus (tile-17: 11.18), 100% of 102,281
        pins annotated; internal 5.31, switching 5.59, leakage 0.08 mW
   PASS ir 0.226% VDD (1.58 mV), 0.275% VSS (1.92 mV) against 0.6%

The one-cycle cluster path (``make cluster-path`` on the ECO database and
its SPEF), after the script's full timing update per round (commit
c62f823): the run before that change had printed no row after 16 minutes
and was stopped.

.. code-block:: text

   CLUSTER PATH PASS: worst 504.6 ps, slack +500.5 ps at SS (func), all 48
     cluster and cone rows; worst g_row[1].g_col[1] cone 2, flop_q[5] to
     flop_q[2] (tile-12's placement: +371.9 ps)
   make cluster-path-case: fails on the slow cone, as it must

Gate simulation, ``--only gatesim -j 4`` (build/signoff/tile24_gatesim,
07:40 to about 10:30 on 24 December, beside the top's runs): PASS, every
bench run on the synthesized and the final netlist from three random starts
and from all ones, with the 900 cut gates delayed as ``[sim]`` states.

Whole sign-off run (24 December, 19:38 to 23:11)
------------------------------------------------

The tile's first whole ``signoff run`` since tile-12, on tile-24's ECO
database and the bench of commit d34475b, beside the top's runs and a
mutant study:

.. code-block:: text

   signoff run signoff/efpga_tile.toml -j 4 --record --out build/signoff/tile24_whole
   SIGNOFF OPEN efpga_tile-virus (not signed off): 23 passed; open: slack,
     constrained, exceptions; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   OPEN  slack       setup -15.8 ps in func and config at SS, 34 of 13,272 endpoints,
                     -0.19 ns; hold +6.3 ps (FF), met in every mode and corner
   OPEN  constrained 1,179 timer loop breaks in func and config, 892 in shift and capture
   OPEN  exceptions  the cascade link bound (segments.sdc:40) matches no timed path
   PASS  drc         258 rules on 36 of 88 windows, no rule broken outside the
                     13 classes that stock blocks break too
   PASS  lvs, equiv, rtl, structure, crossings, placement, grid, routing,
         parasitics, electrical (slew at most 0.241 ns), corners, clocks, sdc
   PASS  power       10.99 mW at TT on test=virus, 100% of 102,281 pins annotated
   PASS  ir          0.226% VDD (1.58 mV), 0.275% VSS (1.92 mV) against 0.6%
   PASS  gatesim     18 of 18, every run on both netlists from three random starts and all ones
   PASS  mutants     26 of 30 and 20 of 20
   PASS  bench, coverage, design, size, lock
   N/A   record      21 figures written to runs/signoff.csv

Every open item stands on its pending row (``tile_setup``,
``efpga_tile:slack:setup/*`` and the two ``tool:`` rows), so the run reads
OPEN and not FAIL. The run took 12,757 s at four jobs, most of it the
netlist simulations behind gatesim, power and mutants. Its bench is that of
commit d34475b; the capture run and the connection-block meshes that came
after it were not part of it.
