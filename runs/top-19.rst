top-19: the top on the new flop bank's tile, with the ECO's slew buffers
=======================================================================

The RTL of commit 73bb6e1 at both levels (the frame engine's lane drain and
the flop bank's cells). A first build of top-19 on tile-22's routed views
(flow of commit c04dea8) routed with the figures below, and its build folder
was lost when the machine was shut down during its ECO. The top was then
built again from a clean build folder on 23 and 24 December, beside
tile-24 (``runs/tile-24.rst``):

.. code-block:: text

   make top-route THREADS=7 TILE_VIEWS=build/flow/efpga_tile/views \
     TILE_GDS=build/flow/efpga_tile/results/asap7/efpga_tile/eco/6_final.gds      (22:42 to 23:53)
   make build/flow/efpga_top/results/asap7/efpga_top/eco/6_final.odb (same settings; three tries below)
   make top-eco (same settings): the GDS merges, once the ECO tile's layout was final
   make top-final (same settings): the routed base's GDS merge, for its own sign-off

It was placed, routed and mended on the views of tile-24's routed base
(``make tile-views``), which were ready before the tile's ECO, and merged
with the ECO tile's layout; the two views have the same LEF. Sign-off reads
the ECO tile's views and layout, the defaults of ``signoff/efpga_top.toml``.

Both builds gave the same figures up to the ECO, as the flow repeats at a
fixed thread count:

.. code-block:: text

   synthesis to placement 5 minutes; clock tree stage 7 minutes
   fab_clk after repair and legalisation: 3862 registers at slow, 649.0 to 709.9 ps, mean 670.8 (top-18: 645.3 to 749.5)
   scan_clk_0 590.5 to 651.4 ps, mean 615.0; scan_clk_3 657.9 to 729.6 ps, mean 700.6
   clock tree stage: setup +38.7 ps, hold +17.2 ps after 1 buffer (placement parasitics)
   global route 0 overflow, 337,574 um
   detailed route 8425 1004 517 6 0 markers, 57 min on 7 threads (first build 74 min)
   routed (ECO's own session, flow SDC): setup -9.0 ps, hold -16.0 ps

ECO (``mk/top.mk``):

.. code-block:: text

Three tries, each from the same routed base:

First try, flow of commit 3f4e589 (23:55 to 01:10): slew buffers, then
hold buffers, two route passes.

.. code-block:: text

   [INFO FLW-0967] ECO: 88 pins over 304.0, 5% under the slew limit of 320.0.
   [INFO FLW-0964] ECO: 32 buffers for slew.
   [INFO FLW-0988] ECO: 9 endpoints miss hold.
   [INFO FLW-0983] ECO: 50 new or resized cells, 25285 locked.
   [INFO FLW-0980] ECO: 91 nets to route again, 0 of them on M1 in a changed cell, 41 wires destroyed.
   [ERROR DRT-1231] Pin u_config_lanes/g_lane\[3\].g_group\[1\].lane_q\[14\]$_DFF_P_/SE does not have access point
   [INFO FLW-0985] ECO: no access to u_config_lanes/g_lane\[3\].g_group\[1\].lane_q\[14\]$_DFF_P_/SE, net net1218 routed again.
   first pass 3065 markers, second 1968
   [INFO FLW-0986] ECO: 1968 routing markers, 596 of them on nets routed here.
   [ERROR FLW-0989] ECO: 596 markers on nets routed here, 4 allowed.

Of the 1,968 markers, 1,337 are metal spacing and 332 shorts; the nets
with the most are the slew buffers' own (up to 81 on one) and the
configuration shift nets that they split (42 on cfg_shift[6]).

Second try (01:12 to 02:00): the same without slew buffers
(``mk/top.mk``). 18 new or resized cells and 27 nets to route again, and
the router stopped with DRT-1231 at the same scan enable pin, 21 minutes
into its first pass (586 markers at 80% of it). The route that the script
then started again in the same session ended its first pass with 1,306
markers, against 703 after top-18's whole ECO, and was stopped in its
second pass. This suggests that a route started again after DRT-1231 in the
same session does not start from the ECO's own state.

Third try (02:00 to 02:45, flow of commit 484487f): net1218, the scan
enable net of that pin, loses its wires with the ECO's own before the route
(``ECO_ROUTE_AGAIN_NETS``).

.. code-block:: text

   [INFO FLW-0988] ECO: 9 endpoints miss hold.
   [INFO FLW-0983] ECO: 18 new or resized cells, 25285 locked.
   [INFO FLW-0937] ECO: net net1218 routed again as named.
   [INFO FLW-0980] ECO: 28 nets to route again, 0 of them on M1 in a changed cell, 10 wires destroyed.
   first pass 720 markers, second 689; no DRT-1231
   [INFO FLW-0962] ECO: marker on a net routed here: Short, net:u_config_lanes/_3055_ net:eco_hold_net3740, (154.0390, 25.6860) - (154.0760, 25.7040) on Layer M2
   [INFO FLW-0962] ECO: marker on a net routed here: Short, net:u_config_lanes/_2970_ net:eco_hold_net3736, (138.2350, 18.6660) - (138.2990, 18.6840) on Layer M2
   [INFO FLW-0986] ECO: 689 routing markers, 2 of them on nets routed here.
   [INFO FLW-0971] ECO: round 0, 1 endpoints miss setup, 6 cells to SLVT, worst slack 11.3 ps.
   [INFO FLW-0974] ECO: 509 of 25311 cells in SLVT after the swap (2.0%).
   after the ECO (its own session, flow SDC): setup +11.3 ps, hold +1.1 ps

The route cleared the DRT-1231 stop, and the ECO let its two markers through
(up to four allowed, ``mk/top.mk``), but both are M2 shorts between a new
hold buffer's net and a lane net. They are left to sign-off's routing check
and LVS below; routing those two nets again in a session of their own, as
the tile's clearing stage does, has not been tried at the top.

Sign-off
--------

``signoff run signoff/efpga_top.toml`` with its defaults (the ECO
database, the ECO tile's views and layout), in groups; the first group and
the DRC and LVS also on the routed base (``-D top_variant=base``):

.. code-block:: text

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 4
                  (ECO: build/signoff/top19_main; base: build/signoff/top19base_main)
   PASS lock, placement, size, structure, equiv, crossings, grid, rtl, macros,
        parasitics, corners, exceptions, sdc, constrained (both)
   PASS clocks (both): fab_clk port skew 34.4 ps against 55.6 ps in func and
        config at SS (top-18: 59.2 ps)
   OPEN electrical (both): slew up to 0.3344 ns against 0.32 ns at 5 to 8
        pins in every mode and corner, worst at the test enable of
        g_lane[10].g_group[2]'s clock gate
   ECO:  FAIL routing: 2 M2 shorts (eco_hold_net3736 and u_config_lanes/_2970_
         at 138.267, 18.675 um; eco_hold_net3740 and u_config_lanes/_3055_ at
         154.058, 25.695 um)
         FAIL slack: setup +13.7 ps, met in every mode and corner; hold met in
         func and config (+1.1 ps at SS), -11.4 ps at FF and -0.4 ps at TT in
         shift and capture (4 endpoints at FF, from ring_in_valid to the ring
         node's wait_header_q)
   base: PASS routing
         FAIL slack: setup -10.5 ps in func and config at SS (u_tile_6's
         trk_out[33] to the I/O band's output_q[33], 1 endpoint); hold -16.0
         ps at SS in func and config (4 endpoints, a lane flop's scan input),
         up to 9 endpoints in shift and capture at FF
   OPEN levels: the tile has no passing whole run
   figures (ECO): synth_cells 20,846, placed cells 25,303, cell area 3,461.0 um2,
         utilisation 74.6% with the tiles, wire 300,233 um

   --only drc,lvs -j 3
   base (build/signoff/top19base_drc_lvs): PASS drc (3,030 s), PASS lvs (288 s)
   ECO (build/signoff/top19_drc_lvs): PASS drc (3,064 s); FAIL lvs (299 s), the 2 shorts

   --only power,ir -j 2, each tile's power from tile-17 (signoff/power)
   virus (build/signoff/top19_virus_pi): PASS power 101.7 mW at TT; PASS ir
         0.598% VDD at u_tile_4, 0.615% VSS at u_tile_5 (at most 1.8%)
   shift (build/signoff/top19_shift_pi): PASS power 65.67 mW at TT; PASS ir
         0.398% VDD, 0.412% VSS

The project's own checks on the ECO database:

.. code-block:: text

   SCAN CHECK PASS (build/own/scan_top19.log): 16 chains of 2,895 to 2,898
     flops (0.10%), each the top's phase-0 head, one tile chain and the
     top's phase-3 tail; no flop off a chain
   PHYSICAL TARGETS PASS: SLVT 509 of 25,303 (2.0%); hold buffers 2,152
     cells, 219.0 of 3,461.0 um2 (6.33%)
   fab_clk in func: lane flops behind phase 0's mux 547.5 to 644.9 ps
     (97.4 ps), behind phase 3's 539.6 to 614.7 ps (75.1 ps); ring_clk 23.7 ps
   SHIFT PASS (scripts/shift_sim.sh on the top's and the ECO tile's
     netlists, build/own/shift_top19.log): 2,096 bits over 3,026 cycles
     through the 16 chains, 0 errors
   FLAT TIMING FAIL (make flat-timing, both netlists and each tile's SPEF),
     6 of 8 sessions:
     func SS    setup -201.6 ps (inside the tiles; top-17 -208.1)
     config SS  setup -253.8 ps (top-17 -261.0)
     shift SS, capture SS  setup -53.8 ps, the frame engine's cfg_data[30]
                (scan_clk_3) into u_tile_7's cfg_data_q[30] (scan_clk_0)
     shift FF, capture FF  hold -8.1 ps, ring_in_valid into the ring node
     func FF, config FF  PASS (setup 159.1 ps, hold 2.4 ps)

Report excerpts (worst paths, congestion, IR, scan) are in
``runs/top-19-reports.txt``, written by ``scripts/report_excerpts.sh``.

