top-15: grid to the bumps widened, repair with margins, balance at the registers
================================================================================

Built with ``make top-final THREADS=8 TILE_VIEWS=build/views/tile-16
TILE_GDS=build/views/tile-16/efpga_tile.gds`` (the ECO tile's views and
layout of tile-16, copied out of the tile's build folder), from 21:45 to
22:47 on eight threads: 62 minutes to GDS, 49 of them in detailed routing.
Changes against top-14, each for a reason that top-14's sign-off gave:

- M8 and M9 straps: eight pairs of 2 um straps in every 50 um (four pairs
  of 1.6 um before), for the VSS drop of 1.81% against 1.8 on the virus
  workload. The bump source points were written again from this layout
  by ``flow/efpga_top/bump_sources.py``: three straps of each net lie under
  every pad now, one or two before.
- Slew and capacitance repair with 20% of margin at placement and after
  the tree (``SLEW_MARGIN``, ``CAP_MARGIN``), for the 85 pins over the slew
  limit once routed.
- Setup and hold repair after the tree with 40 ps and 20 ps of margin
  (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``; 10 ps of hold before), for
  the 37 ps of setup and 17 ps of hold that routing took from top-14.
- Each clock balance chain stands at the centre of its registers, not at
  its net's driver, for the clock slew at the registers behind far
  balance buffers.

Clock tree and repair
---------------------

.. code-block:: text

   [INFO FLW-0992] fab_clk target 630.6 ps, mean before the round 630.6 ps at slow, 324 buffers for early registers.
   [INFO FLW-0992] fab_clk target 630.6 ps, mean before the round 643.6 ps at slow, 154 buffers for early registers.
   [INFO FLW-0992] fab_clk target 630.6 ps, mean before the round 649.0 ps at slow, 9 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 621.3 ps, mean before the round 621.3 ps at slow, 300 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 621.3 ps, mean before the round 644.2 ps at slow, 54 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 621.3 ps, mean before the round 648.2 ps at slow, 50 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 621.3 ps, mean before the round 652.0 ps at slow, 6 buffers for early registers.
   repair_design -verbose -cap_margin 20 -slew_margin 20          41 slew violations, 69 buffers
   repair_timing -setup_margin 40 -hold_margin 20 ...             setup WNS +40.3 ps at the end of setup repair
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0993] 77 endpoints under the hold margin after repair.
   [INFO FLW-0995] 165 buffers added in front of hold endpoints.
   worst slack min 20.0
   worst slack max 41.0

Global route: no overflow, 334,540 um. Detailed route: seven passes (markers
7,432, 958, 507, 9, 2, 2, 0).

Sign-off on the routed top
--------------------------

``signoff run signoff/efpga_top.toml -D tile_views=build/views/tile-16 -D
tile_gds=build/views/tile-16/efpga_tile.gds -D top_variant=base``:

.. code-block:: text

   --only lock,size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,levels -j 5
   PASS lock, size, structure, crossings, placement, macros, grid, routing, corners, parasitics, sdc, constrained, exceptions
   OPEN slack: setup -43.4 ps in func and config at SS (3 of 9,304 endpoints,
        scan_in[1] through three long-wire buffers to the first flop of its
        chain, u_config_lanes/g_lane[23].g_group[1].lane_q[29]/SI); hold
        -2.8 ps in shift and capture at FF (1 endpoint, u_tile_3/scan_out[1]
        to a lane flop's SI)
   OPEN electrical: 3 pins over 320 ps at SS (top-14: 85), worst 360.4 ps at
        lane_q[19]/SI, driven by lane_q[17]/QN with a functional load
   OPEN clocks: clock slew 94.8 ps at TT at 71 of 4,191 register clock pins
   OPEN levels: the tile has no passing whole run
   --only power,ir -D workload=virus -j 2
   PASS power 99.60 mW at TT
   IR   VSS 0.604% (4.23 mV at u_tile_5), VDD 0.586% (4.10 mV at u_tile_4)
        against 1.8%; only the pending row of top-14's VSS miss failed, and
        it is removed

What the misses showed:

- The scan ports are timed against the scan clocks alone in the flow SDC,
  while func and config time them against fab_clk with the SoC budget of
  600 ps. Repair never saw the tighter budget; top-14 met it by the place
  of its chain heads. The flow SDC now gives both.
- Clock slew did not come from the balance buffers alone. Of 674 clock
  nets with registers, 34 had a register over 30 um from their driver: the
  tree builder's leaf clusters of phase 0 (20 registers over 101 um), the
  trees below lane clock gates (7 registers over 94 um) and balance groups
  whose registers were chosen by arrival alone (7 registers over 105 um).
  Some leaf buffers stood up to 144 um from the one lane clock gate that
  they drive. The balance now groups registers within 15 um of each other,
  and every flop, latch or clock gate more than 25 um from its clock
  driver is moved behind a buffer at its group's centre before the
  balance (tried on this placement in a scratch copy of the tree stage:
  267 registers behind 107 buffers, and no register left more than 25 um
  from its clock driver; setup +35.3 ps and hold +20.0 ps after repair).

The database of top-15 was replaced by top-16's; its logs were kept
outside the repository.
