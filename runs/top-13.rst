top-13: cfg_shift per lane group, stronger balance buffers, slew repair after the tree
=======================================================================================

Changes against top-12, each for a top-12 sign-off miss:

- RTL: each of the top's 128 lane clock-gate groups registers ``cfg_shift``
  in its own copy beside its gate (setup -158.4 ps at the lane clock gate
  enables, fed by one register through seven repeaters).
- Clock balance: BUFx4 in place of BUFx2, at most eight registers a buffer
  (clock slew up to 121.2 ps at TT behind BUFx2 cells with fanouts to 14).
- ``repair_design`` after the balance and before timing repair (83 pins over
  the slew limit, the worst at a cloned lane clock gate's test enable).

The top was built with ``make top-final THREADS=8
TILE_VIEWS=build/views/tile-15 TILE_GDS=.../eco/6_final.gds``, where
``build/views/tile-15`` is a copy of the ECO tile's views (tile-15). Started
at 11:50.

Clock tree
----------

The balance took 31 rounds and 2,718 buffers (top-12: 1,771 BUFx2). The
rounds on ``scan_clk_3`` add 50 buffers each and raise its mean by 3.8 ps a
round, to 731.7 ps at SS, because the balanced registers count in the mean
they are balanced to; this wants a fixed target in the next run.

Repair after the tree, placement parasitics, flow SDC:

.. code-block:: text

   [INFO RSZ-0094] Found 216 endpoints with setup violations.
       0* | ... | -536.776 | -19704.7 | ... | u_tile_6/trk_in[0]
    final | ... |    0.175 |      0.0 | ... | u_tile_1/trk_in[31]
   [INFO RSZ-0046] Found 1603 endpoints with hold violations.
           0 | ... | -181.891 | -10133.567 | u_config_lanes/g_lane[23].g_group[0].lane_q[24]$_DFF_P_/SI
       final | ... | -108.733 |   -614.142 | u_config_lanes/g_lane[23].g_group[0].lane_q[24]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold miss that stays is the class of top-12 (-88.3 ps there): a tile's
``scan_out`` into the first lane flop of a chain's tail, whose clock comes
through the phase 3 mux, the lane clock gate and the balance buffers about
0.5 ns after the tile's clock pin.

Global route
------------

No overflow, 336,498 um of wire (top-12: 310,139 um):

.. code-block:: text

   M2             1182110         85293            7.22%             0 /  0 /  0
   M3             1448897        278826           19.24%             0 /  0 /  0
   M5             1021564        100595            9.85%             0 /  0 /  0
   Total          6159220        524337            8.51%             0 /  0 /  0

Detailed routing ran from 14:10 to 15:03 on eight threads and ended clean
in seven passes (markers 8,229, 1,007, 602, 7, 1, 1, 0); the finish step
wrote the GDS at 15:07. Sign-off has not run on this top; the top's
sign-off figures in the README stay those of top-12.
