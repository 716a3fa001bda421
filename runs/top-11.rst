top-11: the frozen top on the routed tile's views
=================================================

This run takes the top from the frozen RTL (58cea05) through synthesis,
placement, scan and the clock tree to global routing on the views of the
routed tile (tile-12), written one corner to a session. The tile's layout
goes in from the same run.

.. code-block:: text

   make top-grt THREADS=8 TILE_VIEWS=build/views/tile-12 TILE_GDS=build/views/tile-12/efpga_tile.gds

Clock tree
----------

The tree builder now takes the tiles' insertion from their views
(``TILE_CLOCK_INSERTION = 1``), so the top's registers are balanced against
the tiles' own flops, and the balance hook brought the ``fab_clk`` mean to
732.3 ps at SS after 16 rounds (1,571 buffers).

The first tree of this run left hold at -295.6 ps after repair, at the SI
pins of the frame engine. These are shift paths from the ring domain, which
takes ``scan_clk_3`` through its own mux and was clocked about 360 ps before
the balanced phase 3 registers that share its chains. Hold repair could not
mend them (RSZ-0064 with -219.3 ps left).

.. code-block:: text

   [INFO RSZ-0046] Found 1178 endpoints with hold violations.
       final |       0 |      24 |            0 |    +0.3% | -219.293 | -6138.305 | u_config_controller/u_frame_engine/status[4]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The balance hook now also balances each scan clock, moving only the
registers that ``fab_clk`` does not reach (the ring domain), so the
``fab_clk`` balance stays as it was. The ``scan_clk_3`` mean went from 661.8
to 706.9 ps in 24 rounds with 262 buffers. Hold after repair then
came out at -106.6 ps with placement parasitics, at the SI pins of lane flops
that follow a tile's ``scan_out``.

=================================  ===========  ===========
after the tree, placement RC, SS   first tree   scan balance
=================================  ===========  ===========
setup WNS                          -9.3 ps      -9.3 ps
hold WNS                           -219.3 ps    -106.6 ps
hold TNS                           -6,138 ps    -567 ps
=================================  ===========  ===========

With the routed views, setup repair after the tree reached -9.3 ps (top-09
on the placed views: -539.5 ps). The bypassed track inputs no longer ask
for a single cycle.

Global route
------------

No overflow after three extra iterations, 383,473 um of wire. Timing with
the global route's parasitics (flow SDC, both corners):

.. code-block:: text

   worst slack min -117.7
   worst slack max -168.1
   u_tile_7/cfg_data[0] (efpga_tile)    5165.8 5333.9 -168.1 (VIOLATED)
   u_config_lanes/g_lane[24].g_group[1].u_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1544.5 1667.1 -122.6 (VIOLATED)
   u_tile_7/trk_in[15] (efpga_tile)     1554.4 1674.3 -119.9 (VIOLATED)
   u_config_lanes/g_lane[27].g_group[0].lane_q[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 4530.8 4413.1 -117.7 (VIOLATED)

The setup misses are the configuration data into the tiles in the scan
clocks (the flow SDC leaves test_mode free), the lane clock gates' enables
and the track inputs of the two northern tiles. The hold misses are shift
paths from a tile's ``scan_out`` into the top's lane flops.

Detailed route
--------------

The first pass left 30,855 markers after 29 minutes on eight threads, and
the second pass had brought them only to 25,726 at 80% after another 31
minutes (the tile's second pass went from 8,827 to 1,146). The run was
stopped as not converging. Two shorter runs meant to write the markers'
report were ended by the kernel for memory, beside the tile's gate-level
builds, so the report was never read.

Cause
-----

The cell density in 5 um bins gave the cause instead. Global placement
left no bin above 45%, but after detailed placement 27 bins at the foot of
the spine (x 80 to 95 um, y 40 to 60 um) and at the top of the first spine
row (y 130 to 150 um) were 90 to 106% full, against 14% for the whole
spine row:

=========================  ===========  ================
placement step             fullest bin  HPWL
=========================  ===========  ================
global placement           45%          245,857 um
detailed placement         106%         295,632 um (+20%)
=========================  ===========  ================

Of the 1,623 cells in the foot, 1,534 belong to the spine row 0 region, and
detailed placement had moved them by 14 um at the median and up to 59 um,
from higher up the row, into the two western corners of the region. The
region members were packed from the region's corners (the triangles in the
placement picture of top-09), not legalised where global placement put
them. The regions are now removed ahead of detailed placement
(``flow/efpga_top/region_members.tcl``): they have already placed each
spine row beside its tiles in global placement. Run top-12 follows from this
run's resize step with that change.
