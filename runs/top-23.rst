top-23: the frame engine's drain, capped scan enable leaves and the ECO completed
===============================================================================

The top was built again on 25 December in its own build folder
(``build/flow/efpga_top_t23``, ``TOP_WORK``) from the RTL of commit 7ff0cb7,
whose frame engine keeps its lane drain count through a ring reset, and the
flow of commit 1097068, on tile-26's routed base views as top-22 was:
``make top-place THREADS=6`` (16:31 to 16:53), ``make top-grt THREADS=6``
(to 17:10), judged at global route, then ``make top-final THREADS=7``
(detailed route 65 minutes) and ``make top-eco THREADS=8``. The frame
engine is in the top alone, so the tile was not rebuilt.

Flow changes
------------

Top-22 missed three things that top-20 had met, each with a cause in the
scan enable tree that top-22 brought in before the clock tree:

- Its 38 leaf buffers each took every scan enable of a 20 um square, up to
  110 in the lanes, and repair split the densest behind chains of small
  buffers whose far pins reached 326 ps of slew. A leaf now takes at most
  24 scan enables.
- Its placement moved one leaf of ten I/O band registers 61 ps behind the
  others at the tree, 35 ps once routed, and the port skew reached 62.7 ps
  against 55.6. The balance now pulls every I/O band register to within
  40 ps of the latest one.
- Its ECO found no pin access at two lane scan enables on nets of the tree
  and stopped on 18 markers; the ECO now also repairs hold at endpoints
  under 5 ps and places each buffer at the pin with the most setup slack.

.. code-block:: text

   [INFO FLW-0947] Scan enable tree: 104 buffers taken off scan_en, 4190 loads.
   [INFO FLW-0948] Scan enable tree: 207 buffers, 15 loads on the trunk.
   [INFO FLW-0990] 322 port registers at slow, 640.8 to 690.7 ps, target 650.7 ps.
   [INFO FLW-0992] fab_clk target 650.7 ps, mean before the round 657.3 ps at slow, 0 buffers for early registers.
   [INFO FLW-0998] fab_clk after repair and legalisation: 3862 registers at slow, 632.0 to 705.1 ps, mean 654.5, deviation 12.8 ps.

On this placement the I/O band registers were already within 50 ps of each
other after the tree, so the new balance step added no buffer.

Global route
------------

.. code-block:: text

   global route, flow SDC with the ring ports on scan_clk_3   top-22 (tree)   top-23
   overflow                                                   0               0 (8.47% of the resources)
   worst setup                                                +0.14 ps        -1.8 ps (u_tile_5/fab_rst_n)
   worst hold                                                 -13.2 ps        -6.5 ps (I/O band input registers)
   pins over the slew or capacitance limit                                    none
   I/O band registers, fab_clk at slow                                        651.5 to 704.7 ps, mean 673.3

Routed base
-----------

Detailed route took 65 minutes on seven threads and ended with no
violation (6,311, 964 and 437 after the first three passes; 295,125 um).
The first sign-off group on the routed base (``-D top_variant=base -j 2``,
build/signoff/top23_base_main):

.. code-block:: text

   PASS lock, placement, size, structure, grid, equiv, crossings, macros,
        parasitics, corners, rtl, routing, sdc, constrained, exceptions
   PASS clocks: fab_clk port skew 44.4 ps at SS (top-22: 62.7 ps), 26.7 ps
        at TT, 29.3 ps at FF, against 55.6 ps
   slack: setup +30.9 ps in func and config, +22.8 ps in shift and capture
        at SS; hold -4.4 ps in func and config at FF (6 endpoints, I/O band
        output registers' scan inputs), -22.2 ps in shift and capture at FF
        (u_tile_6/scan_out[1] into a lane flop's scan input)
   FAIL electrical: 13 lane clock gates' test enables up to 351 ps at SS,
        behind one repeater of test_mode (wire1854), against 320 ps; one
        tile output (u_tile_4/trk_out[39]) loaded with 10.29 fF at FF
        against 10 fF

Global route had shown no pin over either limit. The ECO therefore runs
``repair_design`` at no margin before its hold buffers.

ECO
---

``make top-eco THREADS=8 TOP_WORK=build/flow/efpga_top_t23
TILE_VIEWS=build/flow/efpga_tile/views TILE_GDS=...`` (18:45 to 19:47). A
first start without the slew repair was stopped in its route once the
routed base's electrical misses were read.

.. code-block:: text

   worst slack min -23.4                    (the routed base, flow extraction, FF)
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
   [INFO FLW-0988] ECO: 14 endpoints under 5 ps of hold slack.
   worst slack min 5.3
   [INFO FLW-0983] ECO: 33 new or resized cells, 25348 locked.
   [INFO FLW-0986] ECO: 713 routing markers, 1 of them on nets routed here.
   [INFO FLW-0971] ECO: round 0, 0 endpoints miss setup, 0 cells to SLVT, worst slack 16.5 ps.
   [INFO FLW-0929] ECO clear: 712 routing markers (713 after the ECO's route), 0 of them on the 2 nets routed here.

The one marker was an M2 short between a hold buffer's net and a lane
net; the clearing stage routed both again and left none. Of the 31 hold
buffers, 23 went in front of the endpoint itself, which had the most setup
slack on its path (mostly lane scan inputs, 640 to 950 ps), 4 in front of
an earlier ECO buffer and 4 in front of a repeater, a flow hold buffer or
a lane gate further up the path.

Sign-off of the final top
-------------------------

.. code-block:: text

   --only lock,size,equiv,...,levels -j 3 (build/signoff/top23_main)
   PASS lock, placement, size, structure, grid, equiv, crossings (11 of 11),
        rtl, macros, parasitics, corners, routing, clocks, exceptions, sdc,
        constrained
   slack: setup +31.0 ps in func and config, +22.6 ps in shift and capture
        at SS; hold +5.1 ps at FF in every mode (a lane flop into the next
        one's scan input); the hold row is stale and goes
   clocks: fab_clk port skew 44.4 ps at SS, 26.7 at TT, 29.3 at FF (55.6
        allowed)
   FAIL electrical: 5 lane clock gates' test enables up to 324.3 ps at SS
        (TT and FF pass); u_tile_4/trk_out[39] 10.29 fF at FF against 10 fF
   OPEN levels: the tile has no whole run that passes

   --only power,ir -j 1 --record (top23_power, virus)
   PASS power 100.1 mW at TT (each tile at 10.904 mW); ir 0.585% VDD at
        u_tile_4, 0.602% VSS at u_tile_5, against 1.8%
   --only power,ir -D workload=shift -j 1 --record (top23_shift)
   PASS power 65.9 mW at TT (each tile at 7.582 mW); ir 0.400% VDD,
        0.414% VSS, against 1.8%
   --only drc,lvs -j 2 (top23_drc_lvs)
   PASS lvs (7 of 7, 290 s), drc (3 of 3, the deck on 200 of 1,000 windows, 3,867 s)

Own checks on the final database:

.. code-block:: text

   PHYSICAL TARGETS PASS: SLVT 367 of 25,381 (1.4%); hold buffers 1,710 cells,
     173.6 of 3,466.1 um2 (5.01%)
   SCAN CHECK PASS: chains of 2,895 to 2,898 flops, no flop off a chain
   scan_en settle (make top-scan-enable-settle): phase 0 setup 227.0 ps at SS,
     hold 21.4 ps at FF; settled 2,273.0 ps before the first scan clock edge
     after a change, and changing no sooner than -6.2 ps after the last edge
   SHIFT PASS (scripts/shift_sim.sh on the top's and tile-27's final
     netlists, build/own/t23_shift_sim.out): 2,098 bits over 3,026 cycles
     through the 16 chains, 0 errors
   FLAT TIMING FAIL (make flat-timing, both final netlists and each SPEF), 5 of 8:
     func SS     setup -190.1 ps (u_io_band/g_input[55] into u_tile_6's flop bank; top-20 -201.4)
     config SS   setup -259.3 ps (top-20 -252.4)
     shift SS    setup +26.0 ps, hold +5.6 ps (top-20 -53.8 ps)
     shift FF    hold -21.9 ps, soc_in[126] into its I/O band register
     config FF   hold -1.1 ps, a lane flop through the spine into u_tile_1's trk_in_q[12]
     func FF     setup +163.8 ps, hold +5.6 ps


   before and after, sign-off       top-22 (routed base, final)   top-23 (ECO, final)
   worst setup, SS                  +16.7 ps                      +22.6 ps
   worst hold, FF                   -5.4 ps                       +5.1 ps
   fab_clk port skew, SS            62.7 ps                       44.4 ps
   pins over the slew limit         14 (up to 328 ps)             5 (up to 324.3 ps)
   pins over the capacitance limit  0                             1 (10.29 fF)
   ECO                              stopped (18 markers)          completed

Repair with margin (a try)
--------------------------

``make top-eco-margin`` (19:59 to 21:10) ran the ECO with a tenth of the
slew and capacitance limits in hand, in the variant ``eco_margin``. Its
repair found more to do on the flow's extraction, and its route left three
markers on its nets, which the clearing stage took down to one, a V4 cut
spacing on a new repair buffer's net, so it stopped:

.. code-block:: text

   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0038] Inserted 18 buffers in 18 nets.
   [INFO FLW-0986] ECO: 714 routing markers, 3 of them on nets routed here.
   [INFO FLW-0929] ECO clear: 712 routing markers (714 after the ECO's route), 1 of them on the 5 nets routed here.
   [ERROR FLW-0930] ECO clear: 1 markers on nets routed here.

Its database was not signed off, so whether the margin clears the five
test enables and the tile output is not known. Tile-24's clearing stage
cleared such a V4 marker by obstructing the staircase's M5 track
(``ECO_CLEAR_OBSTRUCTIONS``); that was not tried here for lack of time
before the landing. The final top is the ECO above.

The worst paths, the global route's congestion, the IR figures and the
scan check are cut into ``runs/top-23-reports.txt`` by
``scripts/report_excerpts.sh``; the layout picture is
``doc/top_routed.png``.

Gate simulation
---------------

Run on 25 December, from 22:53, both at once, on the final netlists:

.. code-block:: text

   signoff run signoff/efpga_top.toml --only gatesim -j 4
     (build/signoff/top23_gatesim_tool)
   OPEN  gatesim  2 of 24 items passed, 180 s
     every bench run but shift fails on both netlists from the first random
     start: a loop with no delay oscillates (%Error-DIDNOTCONVERGE, settle
     region did not converge after 100 tries)

   signoff run signoff/efpga_top-gatesim.toml --only gatesim -j 4
     (build/signoff/top23_gatesim_delayed)
   PASS  gatesim  24 of 24 items passed, 3063 s
     note: simulated by the project's own models: AND2x2_ASAP7_75t_R, AOI21x1_ASAP7_75t_R

Not run on top-23: a whole run.
