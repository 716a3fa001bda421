tile-17: the failing capture segments in SLVT, on the routed tile
=================================================================

The tile's ECO stage (``mk/tile.mk``, variant ``eco``) was run again on
tile-16's routed base database, by its recipe's command lines on six threads
(``make`` would have revisited the flow's stamps), with the new option
``ECO_VT_SWAP=1 ECO_VT_SHARE=25``. Everything before the ECO is tile-16's.

Why
---

Tile-16 missed setup by 142.1 ps in func and config at SS (559 endpoints,
-23.6 ns), all on capture segments: from a switch-block cut through a
connection block, the crossbar, one cone and the flop bank's input muxes
into a flop bank flop, 18 cells against the 480 ps bound. The worst path's
cells were LVT of drive 1, with the cut itself in SLVT. repair_timing
-setup with a move list (vt_swap; sizeup; sizeup and buffer) stopped with a
segmentation fault on this database each time, so the moves are made by
``flow/common/eco_setup.tcl``, cell by cell with the timer's incremental
update. The kit's LVT, RVT and SLVT cells of one name have the same outline
and pin shapes (only the implant layers differ), so a swap needs no new
wires.

Three tries
-----------

1. SLVT swaps, then the next drive for the cells still on failing paths,
   then the hold buffers, then the route of the changed nets (two passes).
   In the ECO's own timing: -142.1 to -16.6 ps with the swaps, -15.6 ps
   with 61 cells at a larger drive. The route left 7 markers on the 146
   nets it routed, and the stage stopped (FLW-0989). Upsizing gained 1.0 ps
   and is not used.
2. The swaps alone before the route. The stage passed (1,052 markers, none
   on its own 10 nets), but sign-off's routing check found 173 violations
   and 36 shorts, and LVS 27 shorts, on nets the ECO had not touched: the
   router took up the swapped cells' nets again, its first pass had 4,809
   markers against 900 without the swaps, and two passes did not clear
   them. The script's marker count keeps to the nets it changed and saw
   none of this, a weakness of that count that this run showed.
3. The swaps after the route (the stage as committed): the route sees only
   the 8 hold buffers (900 and 883 markers in its two passes, none on its
   10 nets, as in tile-16), and the swaps follow on the routed database.

.. code-block:: text

   [INFO FLW-0973] ECO: 3312 of 31099 cells in SLVT before the swap, worst setup slack -142.1 ps.
   [INFO FLW-0971] ECO: round 0, 565 endpoints miss setup, 1473 cells to SLVT, worst slack -60.3 ps.
   [INFO FLW-0971] ECO: round 1, 106 endpoints miss setup, 217 cells to SLVT, worst slack -17.9 ps.
   [INFO FLW-0971] ECO: round 2, 65 endpoints miss setup, 30 cells to SLVT, worst slack -16.6 ps.
   [INFO FLW-0971] ECO: round 3, 59 endpoints miss setup, 0 cells to SLVT, worst slack -16.6 ps.
   [INFO FLW-0974] ECO: 5032 of 31099 cells in SLVT after the swap (16.2%).
   worst slack max -16.6
   tns max -390.9
   worst slack min 6.3

Flops, latches, clock gates and dont_touch cells keep their threshold
voltage. The views were written again from this database, one corner a
session, and copied to ``build/views/tile-17b`` with its GDS.

Sign-off
--------

``signoff run signoff/efpga_tile.toml`` (tile_variant eco) in groups:

.. code-block:: text

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 4
   PASS lock, size, structure, equiv, rtl, grid, crossings, placement, routing, parasitics, electrical, corners
   OPEN slack: setup -16.6 ps in func and config at SS (61 of 13,272
        endpoints, -0.40 ns in all), a capture segment from
        g_row[3].g_col[1]'s switch-block cut on side 0, track 11, into its
        own flop bank; hold met in every mode and corner
   --only drc,lvs -j 2
   PASS lvs
   PASS clocks, sdc
   OPEN constrained and exceptions, on their tool rows (892 loop arcs in
        shift and capture, the link bound with no timed path), as on tile-16
   --only drc,lvs -j 2
   PASS drc (844 s)
   --only gatesim -j 6
   PASS all nine bench runs on both netlists from three random starts and
        from all ones (7,770 s); only its pending row failed, which is removed

Own checks on the final tile: scan check PASS (two chains of 2,634 and
2,635 flops), physical targets PASS (SLVT 5,032 of 31,099, 16.2%; hold
buffers 1.64% of cell area), segments FAIL (hop 89.4 ps; feed, link,
through, capture and spine-out over their budgets, row ``segments``).

Power and IR, ``--only power,ir -D workload=shift -j 4``: power PASS 7.544
mW at TT (tile-16: 7.48), IR PASS 0.117% VDD and 0.100% VSS against 0.6%.
The virus workload's run had not finished at the commit that records this.
