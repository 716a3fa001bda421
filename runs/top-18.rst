top-18: the top rebuilt with the frame engine's lane drain
==========================================================

The top's RTL changed after the freeze (commit ac5b96d): the frame engine
holds an enable that comes less than three fab_clk cycles after the last
frame until the lanes have taken it. The top was rebuilt from its synthesis
with ``make top-eco THREADS=7 TILE_VIEWS=build/views/tile-17b
TILE_GDS=build/views/tile-17b/efpga_tile.gds``, on the views and layout of
tile-17's final database as top-17 was, with the flow of top-17, from 12:25
to 14:45 beside the tile runs.

.. code-block:: text

   clock tree stage 5 min; global route 0 overflow, 336,689 um
   detailed route 7640 996 486 4 0 markers, 58 min on 7 threads
   routed (ECO's own session, flow SDC): setup -3.7 ps, hold -14.7 ps at 10 endpoints
   [INFO FLW-0983] ECO: 22 new or resized cells, 25155 locked.
   [INFO FLW-0986] ECO: 703 routing markers, 0 of them on nets routed here.
   [INFO FLW-0971] ECO: round 0, 2 endpoints miss setup, 12 cells to SLVT, worst slack 15.0 ps.
   [INFO FLW-0974] ECO: 636 of 25185 cells in SLVT after the swap (2.5%).
   after the ECO: setup +15.0 ps, hold +0.1 ps

Sign-off on the ECO database (``-D tile_views=build/views/tile-17b -D
tile_gds=build/views/tile-17b/efpga_tile.gds -D top_variant=eco``):

.. code-block:: text

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 4
   PASS lock, placement, size, structure, equiv, rtl, grid, parasitics,
        corners, macros, exceptions, sdc, constrained, routing
   PASS slack: 72 of 72 items, setup +15.0 ps, hold +0.035 ps
   FAIL crossings: the stitch ended chain 4 on the ring node's word_q[19],
        which the crossing entry for ring domain flops at scan_out did not
        name; with the entry widened to the configuration controller's
        flops (--only crossings, its own --out): PASS, 10 of 10
   FAIL electrical: slew up to 0.3475 ns against 0.32 ns at 4 or 5 pins in
        every mode and corner (a lane flop's SI and two lane clock gates'
        SE pins)
   FAIL clocks: fab_clk port skew 59.2 ps against 55.6 ps in func and
        config at SS (20 of 282 port registers over; I/O band input
        register 20 at 668.7 ps against a mean of 609.5)
   OPEN levels: the tile has no whole passing run
   --only lvs -j 1: PASS
   Not run: DRC (75 minutes on top-17, started and stopped to leave the
   machine to CI before the stop), power and IR, gate simulation; the own
   scan, shift, physical and flat checks.

Top-17 stays the top's signed-off database, with the frame engine of the
freeze; top-18 carries the RTL of this commit and misses electrical and
clocks by the figures above.
