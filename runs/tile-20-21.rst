tile-20 and tile-21: the enable and the reset into the flop bank's cells
========================================================================

Two runs of ``make tile-views tile-eco-views THREADS=8`` on the flow of
tile-17, each stopped once its timing had been read.

tile-20 (the second flop bank version, not committed on its own, 11:57 to
12:25, stopped in detailed routing): element 3's output enters an AOI21
that gives the load in both polarities, and the data pass an AOI22, a NAND2
and two more NAND2 gates to D. The reset was folded into the data gates.
Read at global route (a session of its own: global route again,
``estimate_parasitics -global_routing``, func SDC, SS):

.. code-block:: text

   worst setup -203.2 ps, TNS -36,433 ps, 828 endpoints
   fab_rst_n through the reset tree to the and3 gates of the data
     select (40 loads a bank) and on to D                      -203.2
   switch-block cut to a flop bank flop (cone 0's XNOR2x1,
     7 loads, 130 ps slew, then AOI22, NAND2, NAND2, NAND2)     -144.1

tile-21 (RTL of commit 0228545, 12:25 to 13:05, stopped before its ECO):
the reset enters the last gate of each D input (AOI21) through one
inverter a bank. Global route 0 overflow. Read at global route and on the
routed database (its SPEF, func SDC, SS):

.. code-block:: text

                               global route      routed
   worst setup (data)          -129.6 ps         -116.5 ps
   reset from fab_rst_n        -75.4 ps          -71.2 ps
   TNS                         -38,909 ps        -30,802 ps
   endpoints                   943               803

On the reset paths the bank's inverter, which mapping made an INVx1 with
eight loads, took 171 ps. Tile-22 makes it an INVx4 in the RTL. The data
paths on tile-21's routed database are 25.6 ps better than tile-16's
routed base (-142.1 ps, the database that tile-17's ECO started from).

tile-22
-------

RTL of commit 73bb6e1 (the bank's reset inverter an INVx4 cell), 13:14 to
15:05, with its processes niced once CI and the top's sign-off needed the
machine. Read on the routed base database (its SPEF, func SDC, SS):

.. code-block:: text

   worst setup -129.6 ps, TNS -31,976 ps, 791 endpoints
   route_en to the cut gates of one switch block (g_row[3].g_col[2],
     94 endpoints): an INVx4 with 15 loads and 136 ps of slew,
     then two BUFx16f                                          -129.6
   capture segment into a flop bank flop                       -115.5
   reset from fab_rst_n                                        met (+13.5 ps at a track register)

The ECO's hold buffers (6 cells, 8 nets) left one marker on their own nets
after the two route passes, as on tile-19, and the stage stopped before its
SLVT swaps (FLW-0989). The tile has no final database with the new flop
bank yet; its signed-off figures stay tile-17's, on the freeze's flop bank.
