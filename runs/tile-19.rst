tile-19: the flop bank's D inputs as cells, first version (stopped at the ECO)
==============================================================================

RTL of commit 3723687: each flop's D input became one and-or of cells (two
AOI22, a NAND2 and a NAND3) with the data select, the enable and the reset
folded into its gate terms, in place of the mapped logic that put an
element output four gates from D (an inverter, OA211, AOI211 and OA21, 94
ps at SS on tile-17's worst capture path). The flow is that of tile-17.
``make tile-views tile-eco-views THREADS=8`` from a clean tile folder,
10:28 to 11:40.

.. code-block:: text

   [INFO FLW-0962] Scan flops on phases 0 to 3 of efpga_tile: 1312, 1323, 1317, 1317.
   [INFO FLW-0964] chain 0 flops 2634 segments 656 L 661 L 659 L 658
   [INFO FLW-0964] chain 1 flops 2635 segments 656 L 662 L 658 L 659
   [INFO RSZ-0032] Inserted 417 hold buffers.            (tile-17: 955)
   global route: 0 overflow, 174,420 um
   detailed route: 8833 1085 749 27 2 2 0 markers, 32 minutes
   routed, before the ECO: setup -146.2 ps func SS (TNS -27,057 ps), hold -11.8 ps
   [INFO FLW-0986] ECO: 834 routing markers, 1 of them on nets routed here.
   [ERROR FLW-0989] ECO: markers on nets routed here.

The ECO's hold buffers left one marker on their own nets after the two
route passes, so the stage stopped before its SLVT swaps. The routed
database was read instead (func SDC, its SPEF, SS): the data paths now pass
the AOI22 and NAND3 in 48 ps, but every worst path is the enable by element
3's output (code 2), which the and-or's gate terms now carry:

.. code-block:: text

   g_lut[3].u_lut/_66_/Y (NAND3x2, 7 loads)              425.6
   u_flop_bank/_051_/Y (INVx6, 8 loads)                    456.2
   u_flop_bank/_087_/Y (NAND2x2, 5 loads)                  497.3
   u_flop_bank/_110_/Y (AND5x1)                            549.2
   g_flop[2].u_input/u_high_pair/Y (AOI22x1)               565.9
   g_flop[2].u_input/u_next/Y (NAND3x1)                    597.5
   slack against the 480 ps capture bound                 -146.2

Element 3's output reaches D through 174 ps of flop bank logic there,
against 94 ps for the data in tile-17. The version was taken back before
its ECO: tile-20 builds the enable into the cells as well.
