top-17: late clock groups moved up the tree, hold cells from the kit
====================================================================

Top-16 missed hold at FF by 15.9 ps and spent 11.57% of its cell area on
hold buffers. Its fab_clk arrivals at the top's registers spread from
550.6 to 674.7 ps at SS once routed, and the balance after the tree could
only delay the early ones. The late registers were the lane clock gates'
own trees, the far-register splits and phase 0's register leaves.

Clock arrivals, placement parasitics against routed
---------------------------------------------------

We read the arrivals of top-16 at its tree stage (placement parasitics)
and on its final database (its own SPEF):

.. code-block:: text

   clock       registers  routed minus tree stage at SS
   fab_clk     3,859      -56.1 to -7.0 ps, mean -36.8, deviation 7.7
   scan_clk_0  2,082      -62.3 to -16.6 ps, mean -45.9, deviation 7.7
   scan_clk_3  2,109      -51.3 to -13.1 ps, mean -32.0, deviation 7.1

Estimating the clock wires on M6 or M7 instead of M5 widened the deviation
to 10 to 12 ps, and global-route parasitics gave 8.5 ps. The error grows
along the long trunk wires (the frame engine's clock came 52 ps earlier
once routed, user_reset_n_q's 7 ps), so no single wire value removes it.
We kept M5 and took the hold margin from the deviation instead.

Trials at the tree stage
------------------------

Each trial ran the tree stage alone from top-16's placement with tile-17b's
views (``FLOW_VARIANT=x``, not kept):

.. code-block:: text

   trial  change                                       fab_clk at SS after repair     hold cells         setup
   top-16 (none)                                       602.4 to 710.1, dev. 15.3      5,919 BUFx2 (11.9%)  +40.1
   1      late groups moved at their own driver        612.2 to 716.9, dev. 23.1      4,521 BUFx2          +40.3
   2      a gate's group moved by its clock gate       597.6 to 672.3, dev. 16.9      4,759 BUFx2          +40.3
   3      2, and the kit's HB cells in hold repair      597.6 to 672.3, dev. 16.9      2,630 HB4 (7.8%)     -48.0
   4      3, moved at the late subtree's root           591.6 to 659.9, dev. 8.8       2,101 HB4 (6.3%)     +40.2

In trial 1, 165 of 216 moves were undone: a buffer under a lane clock gate
moved onto the gate's own output gained nothing, since the gate's weak
output cannot drive the tree's lower levels. In trial 3 the repair's own
hold loop also used HB4xp67, whose 34 ps at FF is about 50 ps at SS, and
took setup to -48.0 ps, so that loop keeps BUFx2. In trial 4 each late group
moves at the highest node above it whose registers all come after the mean,
which moved phase 0's register tree at its root.

The hold margin went from 20 to 15 ps: with a deviation of 5.5 ps at FF
between tree stage and route, 15 ps keeps about two deviations of the skew
between two registers.

The full run
------------

Built with ``make top-final THREADS=8 TILE_VIEWS=build/views/tile-17b
TILE_GDS=build/views/tile-17b/efpga_tile.gds`` from 05:24 with the flow of
commit 6455527, from synthesis, since the views' folder changed. Its own
placement gave a wider start than the trials:

.. code-block:: text

   [INFO FLW-0998] fab_clk from the tree builder: 3859 registers at slow, 550.2 to 738.4 ps, mean 630.6, deviation 40.7 ps.
   [INFO FLW-0998] fab_clk after the moves up the tree: 3859 registers at slow, 559.3 to 753.4 ps, mean 619.6, deviation 26.3 ps.
   [INFO FLW-0998] fab_clk after the balance: 3859 registers at slow, 609.6 to 753.4 ps, mean 630.1, deviation 17.1 ps.
   [INFO FLW-0998] fab_clk after repair and legalisation: 3859 registers at slow, 606.2 to 750.1 ps, mean 627.6, deviation 16.7 ps.
   repair_timing -setup_margin 40 -hold_margin 15 ...   hold: 1,776 endpoints, HB4xp67 cells
   worst slack min 15.0
   worst slack max 37.3

The late tail above 700 ps is 12 registers behind far-register splits
(``clock_split_*``, one to five registers each) whose moves gained nothing.
Global route: no overflow, 330,360 um. Detailed route: five passes in 60
minutes (markers 7,833, 965, 495, 4, 0), 293,585 um.

Sign-off on the routed database
-------------------------------

``signoff run signoff/efpga_top.toml -D tile_views=build/views/tile-17b -D
tile_gds=build/views/tile-17b/efpga_tile.gds -D top_variant=base``:

.. code-block:: text

   --only lock,size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,levels -j 4
   PASS lock, size, structure, placement, grid, macros, crossings, parasitics,
        electrical, corners, routing, clocks, exceptions, sdc, constrained
   FAIL slack: setup met in every mode and corner (worst +5.6 ps; top-16 -19.0),
        so the setup pending row is removed; hold -22.6 ps at FF in every
        mode (3 endpoints in func and config, 6 in shift and capture, from
        g_lane[22].g_group[1].g_shift.shift_q into g_lane[25]'s SI), -5.1 ps
        at TT in shift (the frame engine's cfg_data[30] into u_flag_sync's SI)
        and -0.8 ps at TT in func
   OPEN levels: the tile has no passing whole run
   --only drc,lvs -j 2: drc PASS (4,766 s), lvs PASS (376 s)

Own checks on the routed database:

.. code-block:: text

   scan check      PASS: 16 chains of 2,895 to 2,898 flops
   shift sim       PASS: compared 2,099 bits over 3,026 cycles, 0 errors
   physical        PASS: hold buffers 2,034 cells, 207.4 of 3,404.1 um2, 6.09% (top-16: 11.57%);
                   SLVT 301 of 24,841 cells, 1.2%; utilization 13.4%;
                   phase 0's fab_clk tree 2,082 sinks, insertion 533.6 to 698.4 ps (164.8 ps);
                   phase 3's 1,777 sinks, 549.8 to 606.8 ps (57.0 ps)
   flat timing     FAIL: func SS -208.1 ps (with the lane flops' exception), config SS -261.0 ps,
                   shift and capture SS -0.6 ps (top-16: -45.4), FF hold -22.6 ps in every mode

ECO on the routed database
--------------------------

``make top-eco`` (run with the flow's own command lines,
``FLOW_VARIANT=eco``, ``ECO_ROUTE_PASSES=2``): under the flow SDC with the
routed SPEF, 7 endpoints missed hold, the worst by 22.6 ps. Each got
BUFx2 buffers in front of it until its hold slack passed 15 ps:

.. code-block:: text

   [INFO FLW-0988] ECO: 7 endpoints miss hold.
   [INFO FLW-0983] ECO: 18 new or resized cells, 24841 locked.
   [INFO FLW-0980] ECO: 25 nets to route again, 0 of them on M1 in a changed cell, 7 wires destroyed.
   [INFO FLW-0986] ECO: 697 routing markers, 0 of them on nets routed here.
   [INFO FLW-0971] ECO: round 0, 0 endpoints miss setup, 0 cells to SLVT, worst slack 3.8 ps.

A first start with seven route passes was stopped after its first pass,
which took 20 minutes on eight threads and left 709 markers on untouched
clock wires against the rails; the second start ran two passes (709, then
697). Sign-off on the ECO database (``-D top_variant=eco``):

.. code-block:: text

   --only lock,...,levels -j 4 (as above)
   PASS every check of the group but levels; slack passes every item
        (setup +5.6 ps in shift and capture at SS, hold +1.7 ps in shift and
        capture at FF) and fails only on the pending hold row, which is removed
   OPEN levels: the tile has no passing whole run
   --only equiv,rtl -j 1: PASS equiv, rtl
   -D workload=virus --only power,ir: power PASS 101.0 mW at TT, IR PASS 0.597% VDD, 0.615% VSS
   -D workload=shift --only power,ir: power PASS 65.56 mW at TT, IR PASS 0.398% VDD, 0.412% VSS
   --only drc,lvs -j 2: drc PASS (4,380 s), lvs PASS (344 s)

Own checks on the ECO database: scan check PASS (16 chains of 2,895 to
2,898 flops), shift simulation PASS (2,099 bits over 3,026 cycles, no
error), physical targets PASS (hold buffers 2,052 cells, 208.8 of 3,405.5
um2, 6.13%; SLVT 1.2%). Report excerpts are in ``runs/top-17-reports.txt``.

Flat timing on the ECO database (``make flat-timing`` with the ECO top's
netlist and SPEF): func SS -208.1 ps, config SS -261.0 ps, shift and capture
SS -0.7 ps, hold met at FF in every mode (+1.8 ps func and config, +1.3 ps
shift and capture).

Not run on top-17: the gate simulation (72 runs whose netlist builds did not
fit in memory beside the detailed route and the ECO's route), and the
one-cycle cluster path, which is a tile check (stopped after three and a
half hours on tile-17 without a verdict).
