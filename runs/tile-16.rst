tile-16: the tile rebuilt again, views without the driving cell
===============================================================

The build folder was lost with the machine a second time, so the tile was
rebuilt from the committed files with ``make tile-views tile-eco-views
THREADS=8``, from 16:03 to 17:25 on eight threads. One input changed
against tile-15: the views script (``flow/efpga_tile/abstract.tcl``) now
reads the SDC without its ``set_driving_cell`` lines. ``set_drive 0``, which
the script already gave, does not remove a driving cell once set (a small
OpenSTA case showed the clock input's BUFx4 still in the path after it), so
the views of tile-15 and before counted the driving cell on the clock inputs
into every clock-to-output arc, which makes the top's hold at the tile's
outputs look better than flat timing finds it.

Everything before the views repeats tile-15 line for line in these figures:

.. code-block:: text

   [INFO FLW-0962] Scan flops on phases 0 to 3 of efpga_tile: 1312, 1323, 1317, 1317.
   [INFO FLW-0964] chain 0 flops 2634 segments 656 L 661 L 659 L 658
   [INFO FLW-0964] chain 1 flops 2635 segments 656 L 662 L 658 L 659
   [INFO RSZ-0032] Inserted 955 hold buffers.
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

Sign-off on the ECO database
----------------------------

``signoff run signoff/efpga_tile.toml`` in groups, each with its own
``--out``:

.. code-block:: text

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 4
   PASS lock, placement, size, structure, equiv, grid, rtl, crossings, routing,
        parasitics, electrical, corners, clocks, sdc
   OPEN slack: setup -142.06 ps in func and config at SS, 559 of 13,272
        endpoints, -23.6 ns in all (a switch-block cut output to a flop bank
        flop); hold +6.3 ps
   OPEN constrained: 1,179 loop arcs in func and config, 892 in shift and
        capture (tool row, tried again)
   OPEN exceptions: the cascade link bound matches no timed path (tool row,
        tried again)
   --only drc,lvs -j 3: lvs PASS (53 s), drc PASS (511 s)
   -D workload=shift --only power,ir -j 4: power PASS 7.482 mW at TT
        (activity of 100% of 101,657 pins); ir PASS, VDD 0.11671% (0.817 mV),
        VSS 0.099714% (0.698 mV) against 0.6%
   --only gatesim -j 2: stopped unfinished to record these results; the
        runs that ended all passed (sweep on the synthesized and final
        netlists from three random starts and from all ones, sweep_second
        from two starts on the synthesized netlist), about 14 minutes each
