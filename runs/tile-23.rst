tile-23: the ECO on tile-22's routed base, with the new flop bank
================================================================

The routed base is tile-22's (RTL of commit 73bb6e1, ``runs/tile-20-21.rst``);
tile-23 is its ECO (``make tile-eco tile-eco-views``), three tries on the
same base on 23 December.

First try: four route passes
----------------------------

``ECO_ROUTE_PASSES=4``, 16:47 to 17:48, 8 threads. The same 6 hold buffers
(8 nets) as tile-22. The router stopped in its third pass on pins without
access (DRT-1231: the scan enable of ``g_lane[19].g_group[3].lane_q[1]``,
the scan input of ``g_lane[7].g_group[2].lane_q[0]``, the scan enable of
``g_lane[8].g_group[3].lane_q[15]``); the script removed those nets' wires
and started the route again, which stopped the same way in its third pass
(``g_lane[5].g_group[3].lane_q[30]``). The run was stopped before its third
and last attempt.

Second try: the marked nets again in the same session
-----------------------------------------------------

Two passes, then the nets routed here that kept a marker lost their wires
and were routed again in the same session, up to two rounds (17:57 to
18:55, 7 threads):

.. code-block:: text

   [INFO FLW-0986] ECO: 827 routing markers, 1 of them on nets routed here.
   [INFO FLW-0962] ECO: net u_scan_in_buffer_1_out routed again for its markers (round 1).
   [INFO FLW-0986] ECO: 1654 routing markers, 2 of them on nets routed here.

The second ``detailed_route`` of the session reported every marker twice
(the V4 cut spacing on ``u_scan_in_buffer_1_out`` appears twice in its
report), so the count is not usable there. The run was stopped in its
second round.

Third try: the ECO, then the marked net in a session of its own
---------------------------------------------------------------

Two passes; the ECO lets one marker through and names it in its log
(``ECO_MARKERS_ALLOWED=1``), 18:57 to 19:27 on 7 threads. A script of this
try (not kept) then took that net's wires off the ECO's database in a
session of its own and routed it again in two passes (19:53 to 20:28, 6
threads): the router put the same V4 cuts in the same place (827 markers
in all, the same one on that net), on an M4 and M5 staircase at x 63.4 to
63.6 um, y 62.6 to 62.9 um, where the net climbs on M5 from the scan_in
buffer's M4 run towards the hold buffer at (63.6, 84.5) um. The marker is
left to sign-off, and the ECO lets one through (``mk/tile.mk``).

The ECO's log:

.. code-block:: text

   worst setup -129.6 ps, TNS -31,975.5 ps, hold -6.5 ps (2 endpoints, both scan inputs)
   [INFO FLW-0983] ECO: 6 new or resized cells, 31314 locked.
   [INFO FLW-0962] ECO: marker on a net routed here: Lef58CutSpacingTable, net:u_scan_in_buffer_1_out, (63.5280, 62.8320) - (63.5520, 62.8560) on Layer V4
   [INFO FLW-0986] ECO: 827 routing markers, 1 of them on nets routed here.
   [INFO FLW-0973] ECO: 3312 of 31320 cells in SLVT before the swap, worst setup slack -129.6 ps.
   [INFO FLW-0971] ECO: round 0, 791 endpoints miss setup, 1601 cells to SLVT, worst slack -28.4 ps.
   [INFO FLW-0971] ECO: round 1, 76 endpoints miss setup, 77 cells to SLVT, worst slack -15.8 ps.
   [INFO FLW-0971] ECO: round 2, 37 endpoints miss setup, 6 cells to SLVT, worst slack -15.8 ps.
   [INFO FLW-0974] ECO: 4996 of 31320 cells in SLVT after the swap (16.0%).
   after the ECO: setup -15.8 ps, TNS -194.3 ps, hold +5.5 ps

route_en into ``g_row[3].g_col[2]``'s cut gates, tile-22's worst path, is met
after the swaps. The views were written one corner a session and copied with
the GDS to ``build/views/tile-23``; their LEF is the same as that of
tile-22's routed base.

Sign-off
--------

``signoff run signoff/efpga_tile.toml`` (tile_variant eco) on the ECO's
database before the marked net was routed again:

.. code-block:: text

   --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 3
   PASS lock, placement, size, structure, equiv, rtl, grid, crossings,
        parasitics, electrical, corners, clocks, sdc
   FAIL routing: rules/Lef58CutSpacingTable/V4, 1 at u_scan_in_buffer_1_out
        (63.540, 62.844 um), the marker that the ECO let through
   OPEN slack: setup -15.8 ps in func and config at SS (34 of 13,272
        endpoints, -0.19 ns in all), from g_row[2].g_col[2]'s switch-block
        cut on side 2, track 1, into g_row[1].g_col[2]'s flop bank flop 3;
        hold met in every mode and corner (+6.3 ps)
   OPEN constrained and exceptions, on their tool rows (1,179 loop arcs in
        func and config, 892 in shift and capture)

The worst path, every cell in SLVT (times in ns):

.. code-block:: text

   switch-block cut AOI21 and track driver BUFx4f                 0.0289
   connection block (NAND2, OA211, OR3, NAND2)                    0.1479
   crossbar (NAND2, OA211, NOR2)                                   0.2156
   cone 0 (XOR2, AOI21, OR4, XOR2, AO21, XNOR2x1 with 7 loads,
     103 ps of slew)                                              0.3936
   flop bank input (AOI22, NAND2, NAND2, AOI21) to D              0.4696
   bound 0.480 less 0.0261 setup                                   0.4539   slack -0.0158

The flop bank's part is 76 ps (tile-17: 94 ps for the mapped logic alone,
before the wire and the input).
