tile-26: Wilton turns and a timed scan enable
=============================================

The tile was built again from a clean build folder on 25 December, on the
RTL of commit 8994f3e (switch-block turns after Wilton's pattern) and the
constraints of commit bf547bd (``scan_en`` timed in capture and in the
flow): ``make tile-grt THREADS=8`` (09:20 to 09:21), ``make tile-final
THREADS=8`` (detailed route 34 minutes), ``make tile-views THREADS=4``,
then ``make tile-eco tile-eco-views THREADS=6`` (10:23 to 10:54). The ECO
settings no longer name tile-24's net and obstruction; the clearing stage
takes its nets from the ECO's markers and found none.

Only the select inputs of the switch-block muxes moved, so the tile came
out close to tile-24:

.. code-block:: text

   global route 0 overflow, 168,012 um (tile-24: 178,504 um)
   detailed route 0 violations, 121,986 um (tile-24: 130,040 um)
   ECO: 2 endpoints miss hold (scan inputs of two lane flops), 6 new cells, 31705 locked
   [INFO FLW-0986] ECO: 857 routing markers, 0 of them on nets routed here.
   [INFO FLW-0973] ECO: 3319 of 31711 cells in SLVT before the swap, worst setup slack -107.2 ps.
   [INFO FLW-0971] ECO: round 0, 641 endpoints miss setup, 1488 cells to SLVT, worst slack -28.3 ps.
   [INFO FLW-0971] ECO: round 2, 50 endpoints miss setup, 6 cells to SLVT, worst slack -8.0 ps.
   [INFO FLW-0974] ECO: 4869 of 31711 cells in SLVT after the swap (15.4%).
   [INFO FLW-0940] ECO clear: no marker on the nets that the ECO routed, the ECO's database stays as it is.

Scan enable
-----------

``scan_en`` was declared false in the flow and held by case analysis in
every sign-off mode, so nothing timed it. The capture mode now leaves it
free under the 2.5 ns scan budget against phase 0, phases 1 to 3 take
their edge one period later (``constraints/efpga_tile/scan_en.sdc``, with
the rule in the integration notes and the bench's monitor behind it), and
the flow times it the same way. At global route the port reached the
farthest scan enable 1.13 ns after it, so the path needs no repair in the
tile; the view gives the top a setup arc of 1,074 to 1,131 ps from the pin
to the four phases at SS.

Own checks on the ECO database
------------------------------

.. code-block:: text

   PHYSICAL TARGETS PASS: SLVT 4,869 of 31,711 (15.4%); hold buffers 1,071 cells,
     78.1 of 4,314.7 um2 (1.81%); utilization 57.4%
   CLUSTER PATH PASS: worst 564.1 ps, slack 487.7 ps
   SCAN CHECK PASS: chains of 2,634 and 2,635 flops, 6 lockup latches, no flop off a chain
   SEGMENTS FAIL (build/own/segments_tile26.rpt, SS): hop 84.7 ps of 100; feed
     521.9 of 400, link 284.9 of 250, through 624.7 of 550, capture 667.6 of
     500, spine-out 171.9 of 140; launch, two hops and capture 1,128.1 of 1,078 ps

Sign-off
--------

``signoff run signoff/efpga_tile.toml -j 3 --record`` on the ECO database
(build/signoff/tile26_whole, from 11:06). The run started while the bench's
scan_en monitor was being added to the working tree, so its bench item
records no committed bench; CI's group was run again on the committed
bench (build/signoff/tile26_ci).

.. code-block:: text

   PASS lock, placement, size, structure, design, grid, lvs, equiv, rtl,
        crossings, routing, parasitics, electrical, corners, clocks, sdc,
        exceptions, bench (17 of 17)
   FAIL slack: setup -8.2 ps in func and config at SS (44 of 13,272
        endpoints, -0.107 ns in all), trk_in[28] to a switch-block cut gate
        under the spine-in bound; hold -1.8 ps in func and config at FF (2
        of 10,704 endpoints), a lane flop into a flop bank D input
   OPEN constrained: 1,168 loop arcs in func and config, 891 in shift and
        capture, on the tool rows

   tile26_ci (--only lock,design,bench,coverage,mutants -j 4, committed bench):
   PASS lock, design, bench (17 of 17), coverage
   PASS mutants: 29 of 30 and 20 of 20; survivor 18, a switch-block force_low
        stuck at 0 (as in tile_mut)

   tile26_whole, later items: PASS power (10.90 mW at TT on the virus run,
   summed from the run's instance table), ir (0.22% VDD, 0.26% VSS against
   0.6%), drc (3 of 3, the deck on 36 of 88 windows), gatesim (20 of 20),
   mutants (survivor 18); SIGNOFF FAIL, 24 passed, failed: slack, open:
   constrained; 23 figures recorded in runs/signoff.csv (13,486 s in all)
