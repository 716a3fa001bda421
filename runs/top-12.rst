top-12: the top routed clean and streamed to GDS
================================================

This run starts from top-11's resize step (``3_4_place_resized.odb``) with
the spine regions removed before detailed placement, and takes the top
through the tree, global and detailed routing, fill, the final report and
the GDS. It ran in the flow variant ``spread`` by the ORFS steps themselves,
beside top-11's stopped route in ``base``. The committed flow makes the same
steps in ``base``. The tile enters by the tile-12 views, and the GDS merges
the tile's ECO layout (tile-14), whose LEF is the same.

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/efpga_top/config.mk WORK_HOME=build/flow/efpga_top \
     FLOW_VARIANT=spread TILE_VIEWS=build/views/tile-12 ... do-3_5_place_dp do-3_place do-cts do-grt
   ... do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   ... TILE_GDS=build/flow/efpga_tile/results/asap7/efpga_tile/eco/6_final.gds do-finish do-gds

Placement
---------

=============================  ==============  ==============
figure                         top-11          top-12
=============================  ==============  ==============
fullest 5 um bin after DPL     106%            51%
average displacement in DPL    2.8 um          0.2 um
largest displacement in DPL    65.9 um         13.2 um
HPWL after DPL                 295,632 um      248,503 um
=============================  ==============  ==============

The placement picture (``doc/top_routed.png``) no longer shows the packed
triangles at the western corners of the spine rows.

Clock tree and global route
---------------------------

The balance hook brought ``fab_clk`` to its mean in 16 rounds and the ring
domain to the ``scan_clk_3`` mean, with 1,771 buffers in all. Setup after
the tree's repair was met with placement parasitics (+0.1 ps), and hold
repair left -88.3 ps at the SI pins of lane flops after a tile's
``scan_out`` (RSZ-0064).

Global routing ended with no overflow after one extra iteration, with
310,139 um of wire (top-11: 383,473 um). Timing with its parasitics, flow
SDC:

.. code-block:: text

   worst slack min -106.7
   worst slack max -90.9
   u_config_lanes/g_lane[26].g_group[3].u_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1558.1 1649.0  -90.9 (VIOLATED)
   u_config_lanes/g_lane[27].g_group[0].lane_q[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 4519.0 4412.3 -106.7 (VIOLATED)

Detailed route
--------------

The router converged in five passes and 71 minutes on eight threads:

=====  ========  =======
pass   markers   minutes
=====  ========  =======
0      7,842     21
1      974       29
2      459       14
3      24        6
4      0         1
=====  ========  =======

In top-11 the first pass left 30,855 and the second 25,726 at 80%. The
final report, fill and GDS followed without error. The top has 25,486
cells (fill, decap and taps aside) with 3,331.0 um2, 2,445 hold buffers (5.33% of the cell area, counted by the physical target script) and
1,771 balance buffers. The flow's own drop estimate, which uses no
workload, reads 1.58 mV worst on VDD and 1.36 mV on VSS.

Sign-off
--------

``signoff run signoff/efpga_top.toml -D top_variant=spread`` in groups, each
with its own ``--out`` (``top_lt``, ``top_decks``, ``top_crossings``):

=============  =======  ==============================================================
check          verdict  figure or cause
=============  =======  ==============================================================
lock, size,    PASS
structure,
placement,
macros, grid,
routing,
parasitics,
corners, sdc,
constrained,
exceptions
LVS            PASS     metal and vias traced to the cells' pins and the tile's pins
crossings      PASS     after the top's crossing entries were written (the first
                        group found 235 unlisted in func)
equiv, rtl     FAIL     16 tile ``scan_in`` pins differ, as the top's stitch drives
                        them
slack          FAIL     setup -158.4 ps func SS (29 endpoints, lane clock gate
                        enables), -43.9 ps shift SS; hold -95.5 ps shift SS, -8.8 ps
                        func FF, from a tile's ``scan_out`` into a lane flop
electrical     FAIL     83 pins over the slew limit at SS, worst 1.603 ns
clocks         FAIL     clock slew up to 121.2 ps at TT at 380 register pins behind
                        the BUFx2 balance buffers
levels         FAIL     the tile has no passing whole run
=============  =======  ==============================================================

Own checks on the routed top: scan check PASS (16 chains of 2,887 to 2,890
flops, 0.10% apart), the shift simulation through all 16 chains PASS
(2,098 bits over 3,018 cycles, no error), physical targets PASS (SLVT 1.7%,
hold buffers 5.33% of the cell area), flat timing FAIL (see the pending row
``flat_timing``). The scan check first failed on the top, because it followed
``scan_en`` through at most 32 buffers and the top's repeater chain is
longer; the limit is now 256. Worst paths, the chains and the other
summaries are in ``runs/top-12-reports.txt``.

Not run: DRC of the top (started, see README for its state), power and IR of
either workload, gate simulation.
