tile-25: copies of the cells that drive the failing capture segments (a try)
==========================================================================

The seventh try at the tile's setup miss (rows ``tile_setup`` and
``efpga_tile:slack:setup/*``): tile-24's final database misses by 15.8 ps in
func and config at SS, on 34 of 13,272 endpoints, every cell on those paths
already in SLVT.

What the paths have in common
-----------------------------

Read in an OpenSTA session (not committed) on tile-24's final database with
sign-off's SS libraries and parasitics (``build/signoff/tile24_main``) under
``constraints/efpga_tile/func.sdc``: 33 endpoints miss there (-15.8 ps,
-186.6 ps in all), and every one of their worst paths passes an x1 cell that
drives five or more loads:

.. code-block:: text

   driver                                              cell      loads  slew    endpoints
   g_row[1].g_col[2] cone 0 _30_                        XNOR2x1   7      103 ps  6
   g_row[1].g_col[1] cone 1 _30_                        XNOR2x1   7      117 ps  5
   g_row[3].g_col[2] cone 0 _30_                        XNOR2x1   7      122 ps  4
   g_row[0].g_col[0] cone 0 _30_                        XNOR2x1   7      114 ps  3
   u_track_port _0759_ and 8 more                       OAI21x1   5      88 to 103 ps  1 to 3

(the switch-block track drivers on the same paths, BUFx4f with five loads and
24 to 39 ps of slew, are dont_touch and not the cause). The cone's XNOR2x1
drives four flop bank input gates 10 um south of it and three cut, cascade
and cluster gates beside it; the track port's OAI21x1, at the tile's west
edge, drives three switch-block gates 8 to 12 um east of it and two
connection-block gates whose paths are not timed in func.

The stage
---------

``flow/common/eco_clone.tcl`` (``make tile-eco-clone``) on the ECO's cleared
database: each such cell gets a copy of the same master on the same input
nets; the loads with 20 ps or more of slack stay; of the others, three or
fewer go to the copy, and four or more are split in two by place, the copy
taking the group farther from the cell. The copy is placed halfway between
the cell and its loads' centre, legalized with every other cell locked, and
the nets whose pins changed are routed again in two router passes. The
parasitics come from OpenRCX in a session of its own
(``flow/common/eco_extract.tcl``): a first run that extracted and routed in
one session counted 320,732 violations at 30% of the router's first pass,
on nets that it had not touched (the ECO's own routes count 207 to 248
there), and was stopped.

24 December, 15:09 to 15:30, 8 threads:

.. code-block:: text

   worst slack max -15.8, tns max -185.4, worst slack min 6.3   (before, OpenRCX)
   [INFO FLW-0952] ECO clone: 13 cells on failing paths drive 5 or more loads.
   4 XNOR2x1 copies (3 to 5 loads each: the flop bank gates, and for two of
   them a cut gate), 9 OAI21x1 copies (the 3 switch-block gates each)
   worst slack max -5.6 (copies placed, their nets not yet routed, so
   without wire parasitics on them)
   legalization: 12 cells moved, at most 6.1 um
   [INFO FLW-0957] ECO clone: 61 nets to route again, 48 wires destroyed.
   [INFO FLW-0960] ECO clone: 832 routing markers, 6 of them on nets routed here.

The six markers on its nets were two shorts (a track port net against a
track output, and a lane net against a track port input net) and four M3
spacings to the rails, at the track port's copies and at one cone's copy.

Timing on the routed copies
---------------------------

The database with the markers, extracted by OpenRCX and read in the same
kind of OpenSTA session as above: worst setup slack -24.1 ps in func at SS,
34 endpoints, -232.1 ps in all (hold +19.1 ps at SS). The worst path is the same
capture segment as tile-24's:

.. code-block:: text

   Fanout  Cap     Slew    Delay    Time
     2     5.3972  59.61   36.34   362.67 ^ g_row[1].g_col[2] cone 0 _29_/Y (AO21x1, was 1 load)
     4     6.8718  88.71   40.01   402.68 ^ eco_clone_0/Y (XNOR2x1, the copy)
     1     1.3095  44.47   24.40   427.08 v flop bank g_flop[3] u_low_pair/Y (AOI22x1)
   ...                                477.97   data arrival time, 453.89 required: -24.07 ps

``make tile-eco-clone`` (16:25 to 16:49, eight threads) made the same
copies and the same 832 markers, 6 on its nets, and its own report on the
flow's libraries (``logs/asap7/efpga_tile/clone/6_1_extract.log``, both
corners) reads the same path at -24.07 ps, -225.1 ps in all; hold +6.3 ps.

The copy, halfway to the flop bank, still drives 6.9 fF through 89 ps of
slew, since its four loads are spread over 4 um, and its input wire loads
the AO21x1 before it (36.3 ps against 27.5, and the path through the cone
now takes the slower edge of the XOR2 before it).

Estimates before another route
------------------------------

With placement parasitics on tile-24's final database (same session kind,
``estimate_parasitics -placement``; the flop bank endpoint above reads
-12.3 ps there against -15.8 ps routed):

.. code-block:: text

   copy of the cone's XNOR2x1 for the four flop bank loads
     at the cone, halfway, at the flop bank:      -9.0, -11.2, -15.0 ps
     the same with an AO21x2 before it:          -4.1,  -1.4,  -1.2 ps
     a XNOR2x2 copy with an AO21x2 before it:    -2.6,  -2.0,  -2.8 ps
   a buffer in front of the four flop bank loads, at 0 to 75% of the way:
     BUFx4f -16.2 to -15.4, BUFx6f -12.5 to -12.1, BUFx2 -26.6 to -24.0 ps

In the same kind of session, ``repair_timing -setup -setup_margin 10
-skip_pin_swap -skip_gate_cloning`` with its default moves (unbuffer, VT
swap, size up, buffer, split load) stopped with a segmentation fault in
its first iteration, as it did on the routed tile with a move list.

The best of them gains about 11 ps on the estimate, less than the 15.8 ps
that the route misses by, so no further route was made. A route of the same
copies with five router passes, started to clear the six markers, was
stopped once the two-pass database had read -24.1 ps.

After the run the stage was given a guard that leaves cut cells alone (a
copy would carry a path round a disabled arc); none of the 13 cells above
is a cut cell, so the run's result is what the committed stage gives.

Outcome
-------

Not used: the tile's flow (``make tile-eco``) is unchanged, and tile-24
stays the tile's final database. The stage stays as ``make tile-eco-clone``
(variant ``clone``, six markers let through so that its database can be
read), with the extraction and report of its result in
``logs/asap7/efpga_tile/clone/6_1_extract.log``.
