top-22: the new controller, tile-26 and a scan enable tree
==========================================================

The top was built again from a clean build folder on 25 December, on the
RTL of commit 056f83d (the command FIFO's reset crossing, the switch
blocks' Wilton turns) with tile-26's views, which carry the pin limits of
commit 58b456b: ``make top-grt THREADS=8
TILE_VIEWS=build/flow/efpga_tile/views`` (10:20 to 10:45), judged at
global route, and again with the scan enable tree of commit 3fdbc5d in the
build folder ``build/flow/efpga_top_trunk`` (``TOP_WORK``), from its
synthesis on six threads (11:20 to 11:42), then ``make top-route
THREADS=8`` there.

Scan enable
-----------

The capture mode and the flow now time ``scan_en`` from its port under
the 2.5 ns scan budget against phase 0 (phases 1 to 3 a period later). The
first build missed it: placement repair had buffered the net as one chain
of 46 buffers along its 4,000 loads, with the far tiles' pins at its end.

.. code-block:: text

   u_tile_7/scan_en   3969.0 required  4140.5 arrival   -171.5 ps   (global route, capture clock scan_clk_0, SS)
   u_tile_6/scan_en                                      -149.2 ps
   u_tile_4/scan_en                                       -67.8 ps

Moving only the tiles' pins to a trunk of their own left the chain's taps
499 ps late at global route, since setup repair after the tree, at
placement parasitics, no longer saw a reason to split the chain. The tree
(``flow/efpga_top/scan_enable_tree.tcl``, before the clock tree) takes the
chain apart (101 buffers over 4,190 loads) and builds a buffer for each
20 um square, one for each 80 um square, and a trunk from a buffer beside
the port; repair then buffers the trunk for its length.

.. code-block:: text

   [INFO FLW-0947] Scan enable tree: 101 buffers taken off scan_en, 4190 loads.
   [INFO FLW-0948] Scan enable tree: 45 buffers, 15 loads on the trunk.

   global route, SS, flow SDC   chain           tree
   worst setup                  -171.5 ps       +0.14 ps
   setup TNS                    -612 ps         0
   u_tile_7/scan_en             -171.5 ps       +301.1 ps
   worst hold (FF)              -4.9 ps         -13.2 ps
   hold buffers after the tree  642             5
   overflow                     0               0 (8.35% of the resources)

The first build's detailed route was stopped at 46 minutes, when the tree
read better at global route.

Routed base
-----------

Detailed route ran 58 minutes on eight threads (11:44 to 12:42) and ended
with no violation (8,722, 998 and 517 after the first three passes). The
first sign-off group on the routed base (``-D top_variant=base``,
build/signoff/top22_base_main):

.. code-block:: text

   PASS lock, placement, size, structure, grid, equiv, crossings (11 items,
        the new reset synchronizer among them), macros, parasitics, corners,
        rtl, routing, exceptions, sdc, constrained
   FAIL slack: setup +16.7 ps, met in every mode and corner; hold -5.4 ps in
        shift and capture at FF (u_tile_6/scan_out[0] into a lane flop's
        scan input, 2 endpoints) and -0.6 ps in func and config at FF
   FAIL clocks: fab_clk port skew 62.7 ps at SS against 55.6 ps (10 of 279
        port registers; top-20: 34.5 ps)
   FAIL electrical: 14 pins over the 320 ps slew limit by at most 8 ps, a
        lane clock gate's enable and 12 lane scan enables at the leaves of
        the scan enable tree; no tile pin over its limits (top-20: 66 input
        pins up to 849 ps, 53 output pins up to 27.5 fF)
   OPEN levels: the tile's whole run does not pass

Scan enable settle times on the routed base (``make top-scan-enable-settle
TOP_SETTLE_VARIANT=base``):

.. code-block:: text

   scan_en to phase 0: setup 325.7 ps at SS, hold 47.3 ps at FF
   scan_en to phase 1: setup 1574.1 ps at SS, hold 3914.6 ps at FF
   scan_en to phase 2: setup 2802.8 ps at SS, hold 2689.5 ps at FF
   scan_en to phase 3: setup 3991.9 ps at SS, hold 1337.2 ps at FF
   SCAN ENABLE SETTLE: scan_en settled 2174.3 ps before the first scan clock edge after a change,
     and changing no sooner than -87.2 ps after the last edge before it

The port skew and the slew misses are new with the tree: it moves 45
buffers and their repair into the placement ahead of the clock tree, and
its 38 leaf buffers took 4,182 scan enables (about 110 each) before repair
split them, so the densest squares of the lanes end in slow leaves.
Neither was repaired in this pass.

ECO
---

``make top-eco THREADS=8 TOP_WORK=build/flow/efpga_top_trunk
TILE_VIEWS=build/flow/efpga_tile/views TILE_GDS=...`` (12:50 to 13:49)
stopped before its clearing stage. It found two hold misses, which four
cells mend, but the router found no access to two lane scan enables whose
nets belong to the scan enable tree, routed those nets again from the start
as the stage does, and after two passes left 18 markers on the nets it had
routed, against 12 allowed:

.. code-block:: text

   [INFO FLW-0988] ECO: 2 endpoints miss hold.
   [INFO FLW-0987] ECO: hold slack -6.6 at u_config_lanes/g_lane[25].g_group[2].lane_q[17]$_DFF_P_/SI
   [INFO FLW-0987] ECO: hold slack -0.6 at u_config_lanes/g_lane[29].g_group[0].lane_q[25]$_DFF_P_/SI
   [INFO FLW-0983] ECO: 4 new or resized cells, 25406 locked.
   [INFO FLW-0985] ECO: no access to u_config_lanes/g_lane\[14\].g_group\[2\].lane_q\[24\]$_DFF_P_/SE, net net1992 routed again.
   [INFO FLW-0985] ECO: no access to u_config_lanes/g_lane\[21\].g_group\[2\].lane_q\[13\]$_DFF_P_/SE, net scan_en_leaf_30_out routed again.
   [INFO FLW-0986] ECO: 1334 routing markers, 18 of them on nets routed here.
   [ERROR FLW-0989] ECO: 18 markers on nets routed here, 12 allowed.

Nine of the markers are on ``scan_en_leaf_30_out`` (eight of its own, one
against a lane clock net), five between a hold buffer's net and a spine
net in row 3, and four more between pairs of other nets. A second try
with ``repair_design`` at no slew margin ahead of the hold buffers (``make
top-eco-repair``, variant eco21, for the 14 slew misses) met the same
access fault and was stopped to give the first the machine. The top's
final database is therefore the routed base, and its hold misses stand.

Sign-off of the final top
-------------------------

The routed base is the final database. Besides the first group above:

.. code-block:: text

   --only drc,lvs -D top_variant=base -j 2 (build/signoff/top22_base_drc_lvs)
   PASS lvs (315 s)
   PASS drc (3 of 3, 4,222 s)
   --only power,ir -D top_variant=base -j 3 (build/signoff/top22_base_power)
   PASS power: 100.9 mW at TT on the virus run, each tile at tile-24's 10.987 mW
   PASS ir: 0.590% VDD at u_tile_4, 0.606% VSS at u_tile_5, against 1.8%
   scan check PASS: chains 2,895 to 2,898 (0.10%), no flop off a chain
   physical targets PASS: SLVT 366 of 25,406 (1.4%); hold buffers 1,896
     cells, 193.4 of 3,473.3 um2 (5.57%)

Not run on top-22: the top's gate simulation, flat timing and the shift
simulation through every chain.
