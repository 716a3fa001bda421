top-14: fixed balance target, views without driving cells, then an ECO
=======================================================================

Built with ``make top-final THREADS=8 TILE_VIEWS=build/views/tile-16
TILE_GDS=.../eco/6_final.gds``, where ``build/views/tile-16`` is a copy of
the ECO tile's views of tile-16, from 17:26 to 18:28 on eight threads (62
minutes to GDS; top-13 took about three hours). Changes against top-13,
each for a reason that top-13's log gave:

- The tile's views leave out the SDC's driving cells (tile-16).
- The clock balance aims at the mean before its first round, and a group
  early by several 30 ps steps gets a chain of buffers in one round.
- Endpoints still under the hold margin after repair get buffers in front
  of them (none were left).

Clock tree
----------

.. code-block:: text

   [INFO FLW-0992] fab_clk target 627.4 ps, mean before the round 627.4 ps at slow, 345 buffers for early registers.
   [INFO FLW-0992] fab_clk target 627.4 ps, mean before the round 641.1 ps at slow, 175 buffers for early registers.
   [INFO FLW-0992] fab_clk target 627.4 ps, mean before the round 647.1 ps at slow, 5 buffers for early registers.
   [INFO FLW-0992] fab_clk target 627.4 ps, mean before the round 647.1 ps at slow, 1 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 617.6 ps, mean before the round 617.6 ps at slow, 300 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 617.6 ps, mean before the round 640.2 ps at slow, 51 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 617.6 ps, mean before the round 644.0 ps at slow, 50 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 617.6 ps, mean before the round 647.8 ps at slow, 4 buffers for early registers.

931 balance buffers in nine rounds (top-13: 2,718 in 31). Repair after the
tree, placement parasitics, flow SDC: setup from -462.5 ps (87 endpoints,
``u_tile_6/trk_in[0]``) to +0.024 ns; hold from -118.5 ps (1,101
endpoints, the ``scan_out`` class at ``g_lane[23].g_group[0].lane_q[24]/SI``)
to +10.0 ps with 2,080 hold buffers, with no RSZ-0064 this time. The
stitch gave 16 chains of 2,895 to 2,898 flops.

Routes
------

Global route: no overflow, 329,404 um. Detailed route: seven passes in
50 minutes (markers 8,168, 1,052, 544, 14, 1, 1, 0).

Sign-off on the routed top (base variant)
-----------------------------------------

``signoff run signoff/efpga_top.toml -D tile_views=build/views/tile-16``
with ``-D top_variant=base``, in groups each with its own ``--out``:

.. code-block:: text

   --only lock,size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,levels -j 6
   PASS lock, size, structure, placement, macros, grid, routing, corners, parasitics, sdc, constrained, exceptions
   N/A  antenna (the kit has no antenna rules)
   OPEN slack: setup -12.6 ps func and config SS (2 of 9,304 endpoints,
        u_io_band/g_input[42].data_q to u_tile_6/trk_in[42]); setup -12.5 ps
        shift SS (5 endpoints, lane flops into track inputs); hold -3.9 ps
        func SS (3 endpoints, lane SI), -6.6 ps shift FF (26 endpoints,
        u_tile_6/scan_out[0] to g_lane[23].g_group[0].lane_q[24]/SI)
   OPEN electrical: 85 pins over 320 ps at SS, worst 392.1 ps at lane clock
        gate test enables, and the command FIFO's select nets
   OPEN clocks: clock slew 87.5 ps at TT (limit 60) at 75 of 4,191 register
        clock pins, behind balance buffers placed at their net's driver
   FAIL crossings: the ring domain flops that end chains changed with the
        stitch order; the entry now names u_flag_sync.stage2_q[*], and
        --only crossings then PASSES (10 of 10)
   OPEN levels: the tile has no passing whole run
   --only equiv,rtl -j 2: all items pass with the tile scan_in pins held at 0;
        each fails only on its pending row, which is removed
   --only drc,lvs -j 4: drc PASS (2,371 s), lvs PASS

Power and IR (``-D workload=virus`` and ``shift``, ``--only power,ir``),
with each tile's own power from its sign-off runs added by
``macro_mw.efpga_tile`` (10.98 mW virus, 7.48 mW shift):

.. code-block:: text

   virus: power PASS 99.32 mW at TT (87.84 of it the tiles')
          ir FAIL  VSS 1.8116% (12.7 mV at u_tile_5) against 1.8; VDD 1.3763% (9.63 mV) PASS
   shift: power PASS 65.09 mW at TT; ir PASS VSS 1.2151% (8.51 mV), VDD 0.92357% (6.46 mV)

Without the tiles' power the virus run read 11.48 mW and 0.65% / 0.62%,
which left the tiles' current out. The drop's worst nodes are the tiles'
centres: the tool takes each tile's 15.7 mA at one node there, while the
tile's current enters the top's grid over its 20 M6 pin shapes a rail, so
the figure is on the high side; this was read from the voltage files and not
measured otherwise.

Own checks on the base database: scan check PASS (16 chains, 2,895 to
2,898 flops, 0.10% apart); shift simulation PASS through all 16 chains
(2,099 bits over 3,026 cycles, no error); physical targets PASS (SLVT 0.8%,
hold buffers 4.54% of cell area, utilization 13.1%); flat timing FAIL.

Flat timing (``make flat-timing``) on the routed top with the ECO tile's
netlist and SPEF, with the tile's bypass bound now carried over (1,260 ps
from the launching edge through the tiles' ``trk_in`` pins to 768 flop bank
flops):

.. code-block:: text

   func    SS  setup -371.0 ps inside the tiles, -1.1 ps at the top; hold -3.9 ps at the top
   func    FF  hold -1.7 ps at the top
   shift   SS  setup -230.6 ps inside tiles 4 to 7; hold met
   shift   FF  hold -11.1 ps at the top
   config and capture as func and shift

The func misses inside the tiles start at a configuration flop of one tile
(a track port select) and run through three spine rows and a bypassed track
input into another tile's flop bank: 1,482 ps of path against the bound. The
shift misses are the frame engine's ``cfg_data`` bits (scan_clk_3) into the
tiles' ``cfg_data_q`` D inputs (scan_clk_0), about 850 ps of wire to the
northern tiles on one inverter; shift reads those flops' SI, not D. Neither
class is in the sign-off run with the tile's views. The excerpts are in
``runs/top-14-reports.txt``.

ECO on the routed top (failed)
------------------------------

The ECO stage (``make top-eco``, recipe run by hand from the same command
lines so that make did not revisit the flow's stamps) read the routed
database and its SPEF at both corners with the flow SDC:

.. code-block:: text

   worst slack min -7.8
   worst slack max -14.4
   [INFO FLW-0978] ECO: 110 buffers moved next to their loads.
   [INFO RSZ-0034] Found 62 slew violations.
   [INFO RSZ-0038] Inserted 99 buffers in 58 nets.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   [INFO RSZ-0051] Resized 22 instances: 0 up, 0 up match, 0 down, 22 VT
   [INFO FLW-0988] ECO: 29 endpoints miss hold.
   worst slack min 0.2
   worst slack max 6.9
   [INFO FLW-0983] ECO: 284 new or resized cells, 24695 locked.
   [INFO FLW-0980] ECO: 496 nets to route again, 0 of them on M1 in a changed cell, 350 wires destroyed.

With two route passes (the tile's setting) it left 766 markers, 36 on its
own nets, and stopped (FLW-0989). With seven passes the third pass met a pin
without access (DRT-1231), the script routed that net again from the start,
and the route then stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3756.
   [INFO DRT-0199]   Number of violations = 1515.
   [INFO DRT-0199]   Number of violations = 1487.
   [INFO DRT-0199]   Number of violations = 754.
   [INFO DRT-0199]   Number of violations = 749.
   [INFO DRT-0199]   Number of violations = 749.
   [INFO DRT-0199]   Number of violations = 749.
   [INFO FLW-0986] ECO: 749 routing markers, 25 of them on nets routed here.
   [ERROR FLW-0989] ECO: markers on nets routed here.

Of the 749 markers, 723 are metal spacing, most between clock nets and their
neighbours as on the tile's ECO; the 25 on the ECO's nets include 12 shorts
on M2 between new hold and balance buffer nets and old signal nets. The
top's final database therefore stays the routed one. The edits themselves
reached the margins in the ECO's own timing; what failed is routing them
among the old fixed wires. The next try should make the same edits before
detailed routing, or route the whole top again from its guides after them.
