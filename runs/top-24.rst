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

The first detailed route started at 12:45 on eight threads and was stopped
at 14:50 in its fifth pass for the landing. The same command
(``make top-final top-eco FLOW_CORES=8``) was started again on 27 December
at 16:41 on commit 7eeabbb, whose flow files are those of commit 4f17a77.
It restarted at the detailed route, since the stamps of every earlier stage
still matched. At a pinned eight threads it went through the same passes:
7,825, 928, 489 and 20 violations after the first four, then the router's
guides passes left 1 and 1 violation, the first of them taking 62 minutes
on one thread, and its stubborn-tiles pass left none. The route took 2 h 49
min and ended with 0 violations and 294,859 um of wire
(5_2_route.log).

The routed base
---------------

The port clock report on the routed base with its own SPEF
(``PORT_CLOCK_PARASITICS=.../base/6_final.spef``):

.. code-block:: text

   I/O band registers on fab_clk at SS (6_final.spef parasitics): 322, 610.4 to 647.2 ps, mean 636.3 ps, latest 10.8 ps after it, earliest 26.0 ps before it
     643.8   647.2   19  clknet_leaf_5_phase_0_clk_regs  u_io_band/g_input[87].data_q$_DFF_P_/CLK
     643.3   646.1   20  clknet_leaf_4_phase_0_clk_regs  u_io_band/g_input[98].data_q$_DFF_P_/CLK
     637.9   640.5   11  clknet_leaf_25_phase_0_clk_regs  u_io_band/g_input[4].data_q$_DFF_P_/CLK
     610.4   610.5    2  clock_split_56_net  u_io_band/output_q[63]$_SDFF_PN0_/CLK

Sign-off on the routed base, signoff 1.6d with ``-D top_variant=base``
(groups, not a whole run; the final database was not written, see below):

.. code-block:: text

   --only clocks,slack,electrical -j 3 (build/signoff/top24_base_cse)
   PASS clocks (32 of 32): fab_clk port skew 35.4 ps at SS, 39.1 ps at TT,
        42.0 ps at FF against 55.6 ps (279 port registers, none over; the
        latest u_io_band/g_input[87].data_q at 647.2 ps at SS, mean 611.7)
   FAIL slack: setup +2.0 ps (shift and capture, SS, a lane flop into
        u_tile_7/trk_in[0]), +9.5 ps in func and config at SS
        (u_tile_1/trk_out[26] to u_tile_6/trk_in[26]); hold -16.8 ps at FF
        in every mode, a lane flop into the next one's scan input, 11 of
        9,153 endpoints in func and config (the ECO's work)
   FAIL electrical: slew up to 331.9 ps at FF, 326.9 ps at SS, against
        320 ps at scan_en_leaf_67/A and scan_en_leaf_68/A (12 pins at SS,
        6 at TT, 13 at FF); capacitance passes, u_tile_4/trk_out[39]
        9.74 fF at FF against 10 fF

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,
          routing,antenna,corners,parasitics,sdc,constrained,exceptions,
          levels -j 4 (build/signoff/top24_base_rest)
   PASS lock, placement, size, structure, grid, crossings (11 of 11),
        equiv, parasitics, corners, rtl, macros, routing, exceptions, sdc,
        constrained; antenna not applicable
   OPEN levels
   figures: cell_area_um2=3494.6 exceptions=17 excepted_endpoints=5080
        timed_endpoints=42072 synth_cells=20851 wire_length_um=294860

The routed base's slew and hold misses are the ones that the ECO is there
to repair. The routed base is not the final database, so these figures
are not recorded in runs/signoff.csv.

The ECO
-------

``make top-eco`` (the settings of TOP_ECO_SETTINGS in mk/top.mk) ran from
19:35 to 20:58 on the routed base and failed:

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO FLW-0988] ECO: 35 endpoints under 5 ps of hold slack.
   worst slack min 1.5
   worst slack max -688.0
   [INFO FLW-0983] ECO: 121 new or resized cells, 25647 locked.
   [INFO FLW-0980] ECO: 175 nets to route again, 0 of them on M1 in a changed cell, 54 wires destroyed.
   [INFO FLW-0986] ECO: 714 routing markers, 22 of them on nets routed here.
   [ERROR FLW-0989] ECO: 22 markers on nets routed here, 12 allowed.

The 22 markers lie on 15 pairs of nets. Eleven of the pairs hold an ECO
hold buffer's net. The other four are ``u_config_lanes/_2957_`` with
``_2961_`` (5 markers), ``delaynet_49_fab_clk`` with ``net2532``, and
``net2505`` with ``net284`` and with
``u_config_controller/u_command_fifo/_0091_``. Which of these the ECO
routed again was not read. The stage wrote the database with its markers (6_0_eco_markers.odb) and no
final database, so ``make signoff`` on the committed files now stops at
the top's ECO. The clearing stage, which routes the marked nets again,
was therefore not reached. The -688.0 ps is the ECO's own setup estimate
after the hold buffers, before they are placed and routed. The tile's ECO
printed -107.2 ps at that point and -8.0 ps after its route. Its cause at
the top was not read.

The clearing stage (``flow/common/eco_clear.tcl``, ``ECO_CLEAR_MARKED=1``,
eight threads) was run as an experiment in a scratch folder outside the
build, from 21:13, on 6_0_eco_markers.odb, which has no fill cells and no
SLVT swap. It routed the marked nets again. Its first pass left 738
markers in the die, against 714 after the ECO's route. How many of them
lie on its nets was not read. It was stopped in its second pass at 22:07
for the landing, so it shows nothing either way.

Not run on top-24: the ECO's final database and everything signed off on
it (the record, power, IR, DRC, LVS, gate and shift simulation, the scan
check and flat timing).
