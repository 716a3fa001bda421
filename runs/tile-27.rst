tile-27: hold repair ahead of the SLVT swaps
============================================

Tile-26's ECO repaired hold only at endpoints below 0 and put each buffer
at the endpoint. Its SLVT swaps came after the route and sped up the flop
bank input gates that the configuration paths share with the capture
segments, so two endpoints left at +0.2 ps by the buffers ended at -1.8 ps
in func and config at FF at sign-off (a lane flop into a flop bank's D
input). A buffer at that D input would also have slowed the capture
segment, 22 ps from its setup limit.

The ECO now takes every endpoint under 5 ps of hold slack
(``ECO_HOLD_FIND``) and puts each buffer in front of the input pin on the
worst hold path that has the most setup slack (``ECO_HOLD_AT_PATH``), here
the gate where a configuration bit enters the flop bank, 840 to 880 ps
from its setup limit. A D input is reached through several configuration
bits, each needing its own buffer, and with four buffers an endpoint one
was left at -1.3 ps, so eight are allowed. The RTL of the tile is
unchanged, so the routed base of tile-26 is the base here: ``make tile-eco
tile-eco-views THREADS=8`` (commit 1097068, 16:58 to 17:26 on 25
December).

.. code-block:: text

   [INFO FLW-0988] ECO: 11 endpoints under 5 ps of hold slack.
   [INFO FLW-0978] ECO: hold buffer for g_row[0].g_col[1].u_cluster/u_flop_bank/flop_q[2]$_DFF_P_/D
     in front of g_row[0].g_col[1].u_cluster/u_flop_bank/_49_/A (setup slack 872.4 ps).
   worst slack min 5.4                          (after 61 buffers)
   [INFO FLW-0986] ECO: 862 routing markers, 5 of them on nets routed here.
   [INFO FLW-0974] ECO: 4869 of 31766 cells in SLVT after the swap (15.3%).
   worst slack max -8.0
   worst slack min 2.8                          (after the swaps)
   [INFO FLW-0929] ECO clear: 857 routing markers (862 after the ECO's route), 0 of them on the 10 nets routed here.

The five markers were M2 shorts between new buffer nets and lane nets in
one flop bank; the clearing stage routed the ten nets again and left none.

.. code-block:: text

   sign-off, func and config at FF     tile-26      tile-27
   worst hold                          -1.8 ps      +3.0 ps
   worst hold, shift and capture       +3.2 ps      +5.5 ps
   worst setup (SS)                    -8.2 ps      -8.2 ps
   ECO hold cells                      6            61
   SLVT cells                          15.4%        15.3%
   hold buffer area                    1.81%        1.90%

Own checks on the ECO database
------------------------------

.. code-block:: text

   PHYSICAL TARGETS PASS: SLVT 4,869 of 31,766 (15.3%); hold buffers 1,126 cells,
     82.1 of 4,318.7 um2 (1.90%); utilization 57.4%
   SCAN CHECK PASS: 6 lockup latches, no flop off a chain
   CLUSTER PATH PASS: worst 564.1 ps, slack 487.7 ps
   SEGMENTS FAIL (build/own/segments_tile27.rpt, SS): hop 84.7 ps of 100; feed
     521.9 of 400, link 284.9 of 250, through 624.7 of 550, capture 667.6 of
     500, spine-out 171.9 of 140 (as on tile-26)

Sign-off
--------

Groups on the ECO database (25 December, from 17:27):

.. code-block:: text

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,
          antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,
          exceptions,levels -j 3 (build/signoff/tile27_main)
   PASS lock, size, equiv, rtl, structure, crossings, placement, grid, routing,
        corners, parasitics, electrical, clocks, sdc, exceptions (0 of 29
        exceptions match no path, so the cascade link bound is timed)
   FAIL slack: setup -8.2 ps in func and config at SS (44 of 13,272 endpoints,
        -0.106 ns), trk_in[28] to a switch-block cut gate, as on tile-26;
        hold met everywhere: +3.0 ps in func and config at FF, +5.5 ps in
        shift and capture at FF; the hold row is stale and goes
   OPEN constrained: 1,168 and 891 loop arcs on the tool rows

   --only power,ir -j 1 (tile27_power, virus)
   PASS power 10.904 mW at TT; ir 0.222% VDD, 0.261% VSS against 0.6%
   --only power,ir -D workload=shift -j 1 --record (tile27_shift)
   PASS power 7.582 mW at TT; ir 0.100% VDD, 0.124% VSS against 0.6%
   --only drc,lvs -j 2 (tile27_drc_lvs)
   PASS lvs (7 of 7), drc (3 of 3, the deck on 36 of 88 windows)

   --only gatesim -j 3 (tile27_gatesim)
   PASS gatesim (20 of 20, both netlists, 7,186 s)

Not run on tile-27: the bench, coverage and mutants, whose RTL is
tile-26's (tile26_ci), and a whole run.

The worst paths, the IR figures and the scan check are cut into
``runs/tile-27-reports.txt`` by ``scripts/report_excerpts.sh`` (its
congestion table is tile-26's global route, which tile-27 shares).
