top-16: far registers behind their own clock buffers, scan ports against fab_clk, on tile-17
============================================================================================

Built with ``make top-final THREADS=8 TILE_VIEWS=build/views/tile-17
TILE_GDS=build/views/tile-17/efpga_tile.gds`` from 23:16. Changes against
top-15, each for a reason that top-15's sign-off gave (``runs/top-15.rst``):

- Before the clock balance, every flop, latch or clock gate more than 25 um
  from its clock net's driver moves, with its neighbours of the same net
  within 15 um, behind a BUFx4 at their centre (``CLOCK_SPLIT_DISTANCE``,
  ``CLOCK_SPLIT_REACH``); the balance groups its early registers within
  15 um of each other.
- The flow SDC times the scan ports against fab_clk with the SoC budget as
  well as against the scan clocks.
- The tile's views are those of tile-17's second ECO try (see below).

The detailed route was killed by the kernel for want of memory at its
fourth pass, when two netlist simulations of the tile's power runs were
built beside it (about 17 GB each; the route took 20 GB). It was started
again from the global route's database with the flow's own command lines
(``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, then
``do-finish do-gds``), since ``make`` would have gone back to the floorplan
for a comment reworded in ``flow/efpga_top/pdn.tcl`` after the floorplan
had run. Before the merge, the tile's GDS in ``build/views/tile-17`` was
replaced by that of tile-17's third try.

Tile views
----------

Top-16 was placed, repaired and routed on the views of tile-17's second
try, whose database had routing shorts (``runs/tile-17.rst``). Sign-off reads
the views and layout of the third try (``build/views/tile-17b``). Their LEF
files are the same. Of the 10,224 numbers in the two slow Liberty views, 218
differ by more than 1 ps; the most is 13.2 ps, in the setup constraint of
``scan_in[0]``.

Clock tree and repair
---------------------

.. code-block:: text

   [INFO FLW-0991] 257 registers further than 25 um from their clock driver moved behind 105 buffers.
   [INFO FLW-0992] fab_clk target 615.4 ps, mean before the round 615.4 ps at slow, 256 buffers for early registers.
   [INFO FLW-0992] fab_clk target 615.4 ps, mean before the round 624.7 ps at slow, 74 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 605.4 ps, mean before the round 605.4 ps at slow, 306 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 605.4 ps, mean before the round 628.3 ps at slow, 51 buffers for early registers.
   [INFO FLW-0992] scan_clk_3 target 605.4 ps, mean before the round 632.1 ps at slow, 50 buffers for early registers.
   repair_design -verbose -cap_margin 20 -slew_margin 20          41 slew violations, 69 buffers
   repair_timing -setup_margin 40 -hold_margin 20 ...             setup +40.1 ps; hold repair stopped at -43.3 ps (RSZ-0064)
   [INFO FLW-0993] 86 endpoints under the hold margin after repair.
   [INFO FLW-0995] 153 buffers added in front of hold endpoints.
   worst slack min 20.0
   worst slack max 40.1

Global route: no overflow, 335,340 um. Detailed route (second start): five
passes in 58 minutes (markers 7,879, 1,004, 535, 9, 0).

Sign-off on the routed top
--------------------------

``signoff run signoff/efpga_top.toml -D tile_views=build/views/tile-17b -D
tile_gds=build/views/tile-17b/efpga_tile.gds -D top_variant=base``:

.. code-block:: text

   --only lock,size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,levels -j 4
   PASS lock, size, structure, crossings, placement, grid, parasitics,
        corners, macros, routing, exceptions, sdc, constrained
   PASS electrical and clocks in every item; each failed only on its pending
        row (top-14's 85 slew pins, top-15's clock slew), which is removed
   OPEN slack: setup -19.0 ps in shift and capture at SS (1 of 9,296
        endpoints, g_lane[3].g_group[2].lane_q[14]/QN to u_tile_7/trk_in[0]);
        func and config meet setup (top-15: -43.4 ps from scan_in[1]);
        hold -15.9 ps in func and config at FF (15 endpoints, the frame
        engine's route_en into u_io_band/user_reset_n_q, lane shift flops
        and cfg_data_q, clocked through phase 0's register leaves: at
        user_reset_n_q the capture clock comes 111 ps after the launching
        clock), -8.6 ps in shift and capture at FF (7 endpoints,
        u_tile_6/scan_out[0] to a tail's first lane flop)
   OPEN levels: the tile has no passing whole run
   --only equiv,rtl -j 1: PASS equiv, rtl
   --only drc,lvs -j 2: drc PASS (4,458 s), lvs PASS (358 s)

Power and IR were not run on top-16 (see the README); top-15, on the same
grid, gave 0.60% VSS and 0.59% VDD on the virus workload.

Own checks
----------

.. code-block:: text

   scan check      PASS: 16 chains of 2,895 to 2,898 flops (0.10%)
   shift sim       PASS: compared 2,099 bits over 3,026 cycles, 0 errors
   physical        FAIL: hold buffers 5,766 cells, 420.3 of 3,633.3 um2, 11.57% (limit 8%);
                   SLVT 267 of 28,782 cells, 0.9%; utilization 14.2%;
                   phase 0's fab_clk tree 2,082 sinks, insertion 535.3 to 659.3 ps (124.0 ps)

Flat timing (``make flat-timing``, the top's and tile-17's final netlists
and SPEF):

.. code-block:: text

   func     SS  setup -274.1 ps inside the tiles (top +28.6 ps); hold met
   func     FF  hold -16.0 ps at the top
   shift    SS  setup -45.4 ps inside tiles 6 and 7 (top +116.5 ps)
   shift    FF  hold -39.2 ps at the top, soc_in[119] into u_io_band/g_input[119].data_q
   config and capture as func and shift

The worst func path starts at ``u_tile_1``'s lane flop
``g_lane[15].g_group[4].lane_q[18]`` (a track port select) and ends at
``u_tile_7``'s flop bank through the spine and a bypassed track input. The
shift hold misses count the input delay from 289.2 ps of clock network
delay, while the I/O registers are clocked at about 422 ps.

The hold margin of 20 ps, with phase 0's spread of 124 ps, took the hold
buffers from 2,080 (top-14, 10 ps of margin, 4.54%) to 5,766, over the
specification's 8% of cell area, and hold still misses at FF once routed.
The next run should narrow phase 0's register leaves rather than buy
margin with buffers: the balance evens out only registers that come early,
so a leaf that comes late stays late.
