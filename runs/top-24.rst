top-24: the committed defaults from a clean build folder, and the late port leaves
===================================================================================

Both levels were built again on 27 December from an empty build folder,
with the committed defaults and eight threads, as ``make signoff`` builds
them: ``make tile-final tile-eco tile-eco-views FLOW_CORES=8`` (09:10 to
11:46), then the top on tile-27's ECO views and layout. Top-23 had been
built in another folder on tile-26's routed base views, at six to eight
threads, so its layout was not the one that the committed files give.

The tile
--------

The tile came out as tile-27: the ECO added the same 61 hold cells and
cleared the same 5 markers, and ``--only size,slack -j 4``
(build/signoff/tile32_slack) reads setup -8.2 ps in func and config at SS
(44 of 13,272 endpoints, -0.106 ns in all) and hold +3.0 ps, as in
runs/tile-27.rst.

The top's clock tree on the defaults
------------------------------------

``make top-final FLOW_CORES=8`` on the flow of commit f2a124a was stopped in
its detailed route, once the tree's log had been read:

.. code-block:: text

   [INFO FLW-0998] fab_clk after the moves up the tree: 3862 registers at slow, 573.2 to 782.3 ps, mean 647.2, deviation 30.0 ps.
   [INFO FLW-0990] 322 port registers at slow, 676.4 to 782.3 ps, target 742.3 ps.
   (62, 47 and 5 buffers for early port registers in three rounds)
   [INFO FLW-0990] 322 port registers at slow after their balance, 732.6 to 782.3 ps, mean 744.4 ps.
   [INFO FLW-0998] fab_clk after repair and legalisation: 3862 registers at slow, 634.5 to 779.6 ps, mean 662.5, deviation 27.3 ps.

The latest port registers were the eleven of one tree leaf,
``clkbuf_leaf_25_phase_0_clk_regs`` at (32.5, 18.9) um in the die's
bottom-left corner, the I/O band lying along the bottom edge (y 7.8 to
42.7 um). Its clock came from the phase 0 root at (86, 207) um through two
long-wire repeaters of the tree builder, ``wire2018`` at (91.2, 242.5) and
``wire2017`` at (92.1, 104.8), the last 146 um from the leaf. The port
balance then moved the other 311 port registers behind 114 buffers, in
chains of one to three, to within 40 ps of that leaf. Read on the global
route's parasitics (the report of ``scripts/port_clock_report.tcl`` on
5_1_grt.odb, run from a scratch copy before the script was committed; a
report, not a sign-off check), the port registers spanned 748.2 to 801.5 ps with a mean of
762.7 ps, and ``u_io_band/g_input[4].data_q`` in that leaf was the latest.
On the routed parasitics, the chains of the port balance and that leaf
need not keep the 40 ps that the balance left between them at placement.
This build was stopped in its detailed route, so its routed port skew was
not read.

The late port leaves
--------------------

``flow/efpga_top/cts_balance.tcl`` now moves, before the port balance, each
buffer that clocks port registers more than ``CLOCK_PORT_LATE`` (30) ps
after their mean onto the input net of the nearest buffer whose port
registers come within that of the mean, under the same phase mux, and
undoes a move that takes less than 3 ps off the port registers' latest
arrival less their mean. The clock tree was run on the same placement in
a scratch folder first (``do-cts`` at four threads; its figures before the
new step are those above), then in the build (``make top-final top-eco
FLOW_CORES=8``, commit 4f17a77, from 12:27):

.. code-block:: text

   [INFO FLW-0989] Late port leaf clkbuf_leaf_25_phase_0_clk_regs (782.3 ps) onto the input of clkbuf_leaf_24_phase_0_clk_regs, 15.0 um away: port registers' latest 46.9 ps after their mean, 91.2 before.
   [INFO FLW-0989] Late port leaf clock_split_56 (764.1 ps) onto the input of clkbuf_leaf_15_phase_0_clk_regs, 10.0 um away: port registers' latest 10.1 ps after their mean, 46.9 before.
   [INFO FLW-0988] 2 late port leaves (over 30.0 ps after the mean of 691.1 ps at slow) moved, 0 moves undone.
   [INFO FLW-0990] 322 port registers at slow, 668.1 to 695.8 ps, target 655.8 ps.
   [INFO FLW-0990] 322 port registers at slow after their balance, 668.1 to 695.8 ps, mean 685.7 ps.
   [INFO FLW-0998] fab_clk after repair and legalisation: 3862 registers at slow, 634.5 to 755.5 ps, mean 657.5, deviation 14.6 ps.

The port balance added no buffer. On the global route's parasitics
(``PORT_CLOCK_PARASITICS=global_route scripts/port_clock_report.tcl`` on a
copy of 5_1_grt.odb), the first lines:

.. code-block:: text

   I/O band registers on fab_clk at SS (global_route parasitics): 322, 679.9 to 724.3 ps, mean 712.8 ps, latest 11.5 ps after it, earliest 32.9 ps before it
   earliest  latest  registers  clock net  latest register
     721.0   724.3   19  clknet_leaf_5_phase_0_clk_regs  u_io_band/g_input[87].data_q$_DFF_P_/CLK
     721.6   723.8   20  clknet_leaf_4_phase_0_clk_regs  u_io_band/g_input[102].data_q$_DFF_P_/CLK
     717.3   720.7   11  clknet_leaf_25_phase_0_clk_regs  u_io_band/g_input[4].data_q$_DFF_P_/CLK

Sign-off holds each port register to 55.6 ps from the mean. Global
route (5_1_grt.log):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1182014         92575            7.83%             0 /  0 /  0
   M3             1448897        271196           18.72%             0 /  0 /  0
   M4             1049449         33452            3.19%             0 /  0 /  0
   M5             1021564        103579           10.14%             0 /  0 /  0
   M6              774472          6415            0.83%             0 /  0 /  0
   M7              682374         14061            2.06%             0 /  0 /  0
   Total          6158770        521278            8.46%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 333039 um

Detailed route
--------------

Detailed route started at 12:45 on eight threads and had 7,825, 928, 489
and 20 violations after its first four passes. Its fifth pass stood at
90% with 4 violations from 14:36 to 14:50, when it was stopped for the
landing, so the routed base, the ECO and their sign-off are not in this
record.
