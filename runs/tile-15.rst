tile-15: the tile rebuilt from a clean build folder
===================================================

The build folder was lost with the machine, so the tile was rebuilt from
the committed files with ``make tile-views tile-eco-views THREADS=8`` (the
RTL of the freeze, the flow of commit f2da2ab). It took 68 minutes, from
09:16 to 10:25 on eight threads with the machine otherwise idle.

It repeats tile-12 and tile-14 up to detailed routing, which took seven
passes where tile-12 took five:

.. code-block:: text

   [INFO FLW-0962] Scan flops on phases 0 to 3 of efpga_tile: 1312, 1323, 1317, 1317.
   [INFO FLW-0964] chain 0 flops 2634 segments 656 L 661 L 659 L 658
   [INFO FLW-0964] chain 1 flops 2635 segments 656 L 662 L 658 L 659
   [INFO RSZ-0032] Inserted 955 hold buffers.
   Total           997902        229540           23.00%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 8827.
   [INFO DRT-0199]   Number of violations = 1146.
   [INFO DRT-0199]   Number of violations = 827.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0988] ECO: 2 endpoints miss hold.
   [INFO FLW-0983] ECO: 8 new or resized cells, 31091 locked.
   [INFO FLW-0986] ECO: 883 routing markers, 0 of them on nets routed here.

Synthesis, scan, the trees, hold repair, global routing and the ECO match
the tile-12 and tile-14 logs line for line in these figures. The third
detailed-route pass left 827 markers where tile-12 left 828, so the wires
differ a little from tile-12's. Sign-off was not run again on this
database at this commit, except its power and IR check on the virus
workload (``-D workload=virus --only power,ir -j 4``, 79 minutes): power
PASS, 10.98 mW at TT over the run's 6.65 us of virus; IR PASS, static drop
0.286% (2.0 mV) on VDD and 0.249% (1.74 mV) on VSS against the tile's
0.6%. Its one failed item was the pending row ``efpga_tile:ir:*``, under
which nothing failed any more; the row is removed.

The top's RTL change after it (the top's lanes register ``cfg_shift`` per
group, parameter ``SHIFT_PER_GROUP`` = 0 in the tile) leaves the tile's
synthesized netlist the same apart from source line attributes: a
synthesis of the tile on the changed RTL was compared with this one, with
the ``src`` attribute lines left out, and no line differed.
