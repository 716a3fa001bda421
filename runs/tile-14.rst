tile-14: supply pins of the track drivers, and the hold ECO routed
==================================================================

Both ECO variants start from the tile-12 database (``base/6_final.odb`` with
its SPEF) and end in the flow's final report and GDS steps, as ``make
tile-connect`` and ``make tile-eco`` run them. The tile itself was not
rebuilt, so tile-12's placement, trees and routing stand.

Supply pins
-----------

The 768 switch-block track drivers are dont_touch, so the floorplan's
global_connect left their 1,536 VDD and VSS pins on no net. Tile-12's grid
check failed on them and its IR check could not run. With ``ECO_REPAIR=0``,
``flow/common/eco_hold.tcl`` releases dont_touch, runs global_connect, sets
dont_touch again and fails if any supply pin is still on no net. The
variant ``connect`` is the tile-12 layout with only that change.

.. code-block:: text

   [INFO FLW-0981] ECO: 768 dont_touch cells, 0 supply pins on no net.

A separate odb count of supply pins on no net gives 1,536 on the base
6_final.odb and 0 on the connect and eco ones. The script's own count, run
on the base database without the connection, stops with FLW-0982 on the
same 1,536 pins. Sign-off's grid check
(``--only grid,ir,power`` on connect, both workloads) passed every item on
both nets: pins, ports, a way in, nothing cut off. Its one failure is the
pending row ``efpga_tile:grid:pins``, under which nothing fails any more.

The power and IR checks of those two runs did not finish. They were run
with ``-j 1`` and then ``-j 2`` so that the hold ECO kept four threads, and
Verilator then builds the gate-level bench in one or two compile units,
which had not finished when sign-off's 60 minute limit ended them
(``make had not finished after 60 minutes``). Tile-12's run built it in
eight units of about ten minutes. Neither drop was measured in this pass
(see the end of this record). The flow's own final report, which uses no
workload, reads a worst drop of 1.36 mV on VDD and 1.12 mV on VSS, as it did
on tile-12.

Hold ECO
--------

Tile-12's sign-off misses hold in func and config at every corner on two
endpoints, scan_in[0] and scan_in[1] into the first flop of each chain
(-34.0 ps at SS, -24.6 ps at TT, -24.9 ps at FF). The flow SDC times
scan_in against the scan clocks alone, so the tree's hold repair never saw
these paths. The ECO reads the functional mode's own SDC, which times
scan_in against ``fab_clk`` as sign-off does.

The first attempt kept tile-13's repair_timing and added two changes:
every existing cell was LOCKED around detailed_placement and PLACED again
after it, and every net with M1 to M3 metal within 0.1 um of a new cell
lost its wires too. Only the 18 new buffers moved (tile-13's placement had
moved other cells too), yet the first route pass again ended far from
clean, as in tile-13, and the second pass was stopped:

.. code-block:: text

   [INFO RSZ-0032] Inserted 18 hold buffers.
   [INFO FLW-0983] ECO: 18 new or resized cells, 31091 locked.
   [INFO FLW-0980] ECO: 123 nets to route again, 88 of them over a changed cell, 88 wires destroyed.
   [INFO DRT-0199]   Number of violations = 1307.
   Metal Spacing      326    556      0     17      0      5      0      1     (M1 M2 V2 M3 V3 M4 V4 M5)

A separate session stopped after ``global_route -end_incremental`` showed
that global routing rerouted 20 nets and removed no wires, so the router had
only the 123 nets to route. The second attempt therefore changed as little
as it could. It buffers only the endpoints that miss (4 BUFx2 in front of
each of the two first chain flops, 8 cells and 10 nets), leaves the M1 rule
only for metal inside a new cell, and stops the router after two passes.
Its first run stopped in insert_buffer, which crashes without
``-buffer_name``, and its second was stopped early in the first pass to
bound the passes, so the figures below are from the third. The first pass
still reported 902 markers (252 by 30%, where the first
attempt had 392), so the markers do not follow the edit. The report after
the second pass gives the cause:

.. code-block:: text

   [INFO FLW-0988] ECO: 2 endpoints miss hold.
   [INFO FLW-0987] ECO: hold slack -35.4 at u_config_lanes/g_lane[24].g_group[3].lane_q[12]$_DFF_P_/SI
   [INFO FLW-0987] ECO: hold slack -29.2 at u_config_lanes/g_lane[6].g_group[1].lane_q[24]$_DFF_P_/SI
   worst slack min 6.3
   [INFO FLW-0980] ECO: 10 nets to route again, 0 of them on M1 in a changed cell, 2 wires destroyed.
   [INFO DRT-0199]   Number of violations = 902.
   [INFO DRT-0199]   Number of violations = 885.
   [INFO FLW-0986] ECO: 885 routing markers, 0 of them on nets routed here.

All 885 markers are metal spacing on M1 (330) and M2 (555), and every one
has a clock tree net as a source: 755 against the VDD or VSS rails, 122
against another signal. The clock nets carry the tree's non-default rule of
double spacing, and the router in its incremental passes holds it against
wires that tile-12's route left and that sign-off's routing check passed.
Tile-13 reported nearly the same counts on M1 and M2 (330 and 559), so
these markers are most likely what held its route up as well. No marker
touches a net that the ECO routed. The script now fails only on such markers and leaves the rest
to sign-off's routing check. That filter counts the one marker of tile-12's
last route report that names a net given to it as routed, and none when no
such net is given. Each pass takes 30 to 40 minutes on four
threads however small the edit, because the router visits the whole die.

The script of that run failed after writing ``eco/6_1_fill.odb``, because
the marker loop reused the variable that holds the source folder, so the
SDC copy was made by hand. The loop variable has been renamed and the
script now also copies the SDC as ``6_final.sdc``, which the views read.

=====================================  ==============  ==============
figure                                 tile-12 (base)  tile-14 (eco)
=====================================  ==============  ==============
cells (fill, decap and taps aside)     31,091          31,099
cell area                              4,246.6 um2     4,247.2 um2
hold buffers (repair and ECO)          955             963
supply pins on no net                  1,536           0
worst hold, ECO session before route   -35.4 ps        +6.3 ps
hold needed at scan_in[1], fast view   108.9 ps        55.1 ps
=====================================  ==============  ==============

Sign-off
--------

``signoff run signoff/efpga_tile.toml -D tile_variant=eco -j 5 --record
--out build/signoff/tile_full`` (the virus workload, five jobs so that the
views could be written beside it). The checks that had ended when this
record was written:

=============  =======  ==============================================================
check          verdict  figure or cause
=============  =======  ==============================================================
slack          FAIL     setup -142.1 ps in func and config at SS, 559 of 13,272
                        endpoints, -23.6 ns in all (the capture segments, open);
                        hold met in every mode at every corner, and the pending row
                        ``efpga_tile:slack:hold/*`` must go
grid           FAIL     every item passes; the pending row ``efpga_tile:grid:pins``
                        must go
crossings      FAIL     every mode passes; the pending row ``efpga_tile:crossings:*``
                        must go
power          ERROR    the gate-level bench did not build: Verilator was killed
                        (signal 9), most likely for memory, with 4 GB free while
                        the top's detailed route held 18 GB and the run's own
                        compilers most of the rest
ir             OPEN     no power, so no drop; still under its pending row
routing        PASS     no marker, open or short; the router's 885 clock-spacing
                        markers are not among sign-off's
=============  =======  ==============================================================

Lock, design, placement, size, structure, equiv, rtl, lvs, parasitics,
corners, electrical and coverage passed as well.

=========  ========  ========  ========
hold       SS        TT        FF
=========  ========  ========  ========
func       +21.4 ps  +11.7 ps  +6.3 ps
config     +21.4 ps  +11.7 ps  +6.3 ps
shift      +28.5 ps  +16.3 ps  +7.8 ps
capture    +28.5 ps  +16.3 ps  +7.8 ps
=========  ========  ========  ========

Tile-12 read -34.0, -24.6 and -24.9 ps in func and config and +10.7, +6.0
and +1.7 ps in shift. The worst hold path is now a chain neighbour in the
lanes, not scan_in.

Views
-----

``flow/efpga_tile/abstract.tcl`` wrote the eco tile's views into
``build/flow/efpga_tile/views_eco``, one corner per session (slow, fast,
typical). The LEF is identical to tile-12's, pins and size included. The
Liberty views differ by fractions of a picosecond elsewhere, and the hold
requirement at scan_in falls by about 54 ps, the four buffers.

Not done
--------

- Power and static IR drop of either workload. The connect runs timed out
  in their bench build and the whole run's build was killed, as above. With
  the machine free they are ``signoff run signoff/efpga_tile.toml -D
  tile_variant=eco --only power,ir -j 6`` and the same with ``-D
  workload=shift``, each into its own ``--out``.
- The rest of the whole run (drc, bench, mutants, gatesim, clocks, sdc,
  constrained, exceptions, record) was still running when this record was
  written. Its verdicts go to ``build/signoff/tile_full/report.json``, and
  ``--record`` then rewrites ``runs/signoff.csv``.
- A hold check of the shift mode inside the ECO session. This OpenROAD's
  mode commands (``read_sdc -mode``, ``define_scene -mode``) gave the second
  mode no scenes, so the session times the functional SDC alone. Shift hold
  was judged by sign-off, as in the table above.
- The pending rows ``efpga_tile:grid:pins``, ``efpga_tile:slack:hold/*``
  and ``efpga_tile:crossings:*`` now cover nothing and must be removed.
- The top has not read the eco tile's views, and the hand-off and routed
  view rules still take the base variant.
