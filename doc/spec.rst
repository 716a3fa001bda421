=======================================
Fabric specification
=======================================

The fabric is an island-style embedded FPGA of eight identical logic tiles
in ASAP7. It runs at 900 MHz at the SS corner (0.63 V, 100 C). The tiles stand
in two columns of four on either side of a vertical routing spine. The SoC
I/O blocks, the configuration controller and every top-level port sit in a
band along the south edge. The tile is hardened once and placed eight times.
The west column is mirrored about the Y axis, so every tile faces the spine
with its pin edge. There are no memories and no macros other than the tile.

The homogeneous-tile approach, the Wilton switch topology, frame-shifted
configuration and the I/O-block pattern generators and checkers follow
"A Testable Homogeneous FPGA Architecture" (sections 3 and 4).

Ports, registers, the packet format and the bitstream format are given in
the interface description, "Fabric interface". This document gives the
structure, the clocks, the timing plan and the floorplan.

The RTL is frozen at commit 58cea05. A later change needs a reason from a
report, a review or a failing test. One change has followed: the top's
configuration lanes register ``cfg_shift`` once per clock-gate group, because
the routed top (top-12) missed setup by 158.4 ps in func at SS at the lane
clock gate enables, all fed by one register through a chain of seven
repeaters across the die. The tile's netlist is the same as before it.
Two more have followed, each for a reason from a report or a failing
test: the flop bank's D inputs are built from cells (commits 3723687,
0228545 and 73bb6e1), because the mapped flop bank logic put four gates
between an element output and D on every capture segment that missed
setup; and the frame engine holds an enable that follows the last frame by
less than three ``fab_clk`` cycles until the lanes have taken that frame
(commit ac5b96d), because the bench's configuration monitor found
``route_en`` rising before the lanes' last shift. A fourth change is in the
reset crossing of the command FIFO: the ring node and the FIFO's write side
take commands only once the release of the ``fab_clk`` side has crossed to
``ring_clk``, and the read side leaves reset only after it has seen the
write pointer at zero. The reason is a failing case of a reset with a slow
or stopped ``fab_clk``: with ``fab_clk`` stopped through a ``ring_rst_n``
pulse, or at 6.7 MHz through a ``fab_rst_n`` pulse, a command was
acknowledged and written before the read side had taken or left the reset,
and the FIFO then stopped taking commands until the next reset. A fifth
change wires the turns of the switch blocks (codes 1 and 2) to Wilton's
pattern, as given under Switch block. The reason is a failing case against
the requirements' Wilton switch blocks: the earlier wiring used one rule for
every outgoing side, so five of the eight turn directions took another
incoming track than Wilton's pattern gives.

Levels
======

===========  ==============  =============================  ========================
level        module          instances                      sign-off configuration
===========  ==============  =============================  ========================
partition    ``efpga_tile``  ``u_tile_0`` to ``u_tile_7``   ``efpga_tile``
top          ``efpga_top``                                  ``efpga_top``
===========  ==============  =============================  ========================

Tile ``u_tile_t`` sits in row ``t / 2`` (row 0 is beside the south band) and
column ``t % 2`` (0 is west and mirrored, 1 is east).

Tile
====

A tile holds ``CLUSTER_ROWS`` rows of three clusters, a track port on its
spine edge, four phase clock muxes and the configuration lanes.
``CLUSTER_ROWS`` is 4 (12 clusters). Five rows (15 clusters) are supported by
the RTL and have a pin order of their own. Three rows are not supported,
because three west switch blocks cannot take a 64-track port at W = 16.

Cluster ``(r, c)`` sits in row ``r`` (0 is south) and column ``c`` (0 is at
the spine edge, 2 is at the far edge). Its index is ``3 r + c``.

Elements
--------

A cluster has eight elements. Elements 0 to 3 are LUTs, elements 4 to 7 are
cones 0 to 3.

*LUT.* A 4-input LUT holds 16 bits. Its output is bit ``{x3, x2, x1, x0}`` of
the table, where ``x_p`` is its crossbar input ``p``.

*Cone.* A six-input and-inverter cone is a tree of five AND2 nodes with a
configurable inversion on each of its six leaves and five node outputs. With
``l_j = x_j ^ leaf_inv[j]``:

.. code-block:: text

   n0  = (l0 & l1) ^ node_inv[0]
   n1  = (l2 & l3) ^ node_inv[1]
   n2  = (l4 & l5) ^ node_inv[2]
   n3  = (n0 & n1) ^ node_inv[3]
   out = (n3 & n2) ^ node_inv[4]

*Cascade.* Cone ``i`` (1 to 3) has a cascade enable. The output of cone
``i - 1`` passes a link cut cell, and when the enable is set, leaf 5 of cone
``i`` takes the cut's output in place of crossbar input 5. Four cascaded cones give one function of
6 + 5 + 5 + 5 = 21 inputs.

Local crossbar
--------------

The crossbar feeds 40 element inputs from 32 candidates:

==========  ======================================
candidate   source
==========  ======================================
0 to 15     connection-block outputs (cluster inputs 0 to 15)
16 to 23    element outputs 0 to 7, each through an element cut cell
24 to 31    flop bank outputs 0 to 7
==========  ======================================

Element input ``n`` is ``4 e + p`` for input ``p`` of LUT ``e`` (0 to 15) and
``16 + 6 e + p`` for leaf ``p`` of cone ``e`` (16 to 39). It has a 2-bit
select ``q`` and takes candidate ``(n + 8 q) mod 32``. A LUT therefore reaches
16 candidates and a cone 24. Every candidate is reached by exactly five
element inputs in at least four different elements. No two inputs of one
element share a candidate.

Flop bank
---------

The cluster has eight user flops with a synchronous reset to 0 from the
tile's ``fab_rst_n``, which overrides every enable code. Flop ``k`` has a
2-bit data select ``d`` and takes the output of element ``(k + D[d]) mod 8`` with ``D = {0, 1, 4, 5}``. It has a
2-bit enable select:

====  ==============================
code  the flop loads when
====  ==============================
0     every cycle
1     cluster input 15 is 1
2     element 3 (LUT 3) output is 1
3     never (the flop keeps its reset value, which gives a constant 0)
====  ==============================

Each flop's D input is one and-or built from cells: two AOI22 gates take
the four data choices, a NAND2 the flop's own output and a NAND3 joins the
three, with the data select, the enable and the reset folded into the gate
terms ahead of it. An element output is then two gates from D. The same
function left to technology mapping put it four gates from D, which was
the tile's setup miss on its capture segments (see Timing plan).

Cluster output ``k`` (0 to 7) is element ``k``'s output when its select bit is
0 and flop ``k``'s output when it is 1. Element outputs reach the flop bank
and the cluster outputs directly, without a cut cell.

Connection block
----------------

Cluster input ``i`` (0 to 15) is an 8:1 choice from the switch block's
incoming tracks. Select code ``c`` (0 to 7) takes incoming side ``c mod 4``,
track ``(i + 8 (c div 4)) mod 16``. Sides are numbered N = 0, E = 1, S = 2,
W = 3. Every incoming track reaches two cluster inputs.

Switch block
------------

Channels carry W = 16 unidirectional single-length tracks in each direction.
Each cluster's Wilton switch block drives 16 outgoing tracks on each side.
Outgoing track ``t`` of side ``o`` has a 2-bit select. Code 0 takes incoming
track ``t`` of the opposite side, ``(o + 2) mod 4``, and code 3 takes cluster
output ``t mod 8``. Codes 1 and 2 are turns from sides ``(o + 1) mod 4`` and
``(o + 3) mod 4``. Their incoming tracks follow Wilton's pattern and depend
on the outgoing side (track numbers are mod 16):

=============  ===================  ===================
outgoing side  code 1               code 2
=============  ===================  ===================
N              E, track ``t + 1``   W, track ``16 - t``
E              S, track ``14 - t``  N, track ``t - 1``
S              W, track ``t + 1``   E, track ``14 - t``
W              N, track ``16 - t``  S, track ``t - 1``
=============  ===================  ===================

The last gate of each of the 64 muxes is its cut cell. Each incoming track
reaches exactly one outgoing track on each of the other three sides.

The incoming tracks of switch block ``(r, c)`` are the facing outgoing tracks
of its neighbours: N from ``(r + 1, c)`` S, S from ``(r - 1, c)`` N, E from
``(r, c + 1)`` W and W from ``(r, c - 1)`` E. At the north, south and far
edges of the tile each outgoing track turns back into the incoming track of
the same side and index of the same switch block. At the spine edge the W
side of column 0 connects to the track port.

Track port
----------

The port has 64 inputs ``trk_in`` and 64 outputs ``trk_out``. Row ``r`` takes
``n_r`` tracks of each, starting at ``s_r``:

============  ===================  ==========================
rows          ``n_r``              ``s_r``
============  ===================  ==========================
4             16, 16, 16, 16       0, 16, 32, 48
5             13, 13, 13, 13, 12   0, 13, 26, 39, 52
============  ===================  ==========================

``trk_in[s_r + t]`` is W incoming track ``t`` of switch block ``(r, 0)``, and
``trk_out[s_r + t]`` is its W outgoing track ``t``, for ``t < n_r``. Tracks
``t >= n_r`` turn back as at the other edges. Each input and each output has a
register, reset to 0 by ``fab_rst_n``, and a configuration bit that selects
the registered (1) or bypassed (0) path. The registers load every cycle
whichever path is selected.

Cut cells
---------

The unconfigured fabric is combinationally cyclic: local feedback through the
crossbar, cone cascades, rings of switch blocks, and tile to spine to tile
through bypassed track registers. Every such loop passes through a cut cell.
A cut cell is a hand-instantiated gate that forces its output to 0 while the
tile's ``route_en`` is low. There are 75 per cluster and 900 per tile:

* A switch-block mux (64 per cluster) is two AOI22 gates on its four inputs,
  with one-hot selects decoded from its two configuration bits, and an AOI21
  whose data inputs are the two AOI22 outputs and whose third input is the
  inverted ``route_en``. The AOI21 is the cut and the mux's own last gate. A
  BUFx4f after it drives the track wire, which the AOI21 is too weak for.
* An element output into the crossbar (8 per cluster) and a cascade link (3
  per cluster) pass an AND2 with ``route_en`` on its second input.

``route_en`` is low after reset, during a load and whenever ``test_mode`` is
1, so no loop can close while the configuration is incomplete or changing,
and zero-delay simulation always settles.

Configuration bits
------------------

Every configuration bit is a flip-flop without reset, clocked only while
loading and in test. A cluster holds 407 bits at these offsets:

======  ========================================================================  =====
offset  field                                                                     bits
======  ========================================================================  =====
0       LUT ``e`` table bit ``m`` at ``16 e + m``                                 64
64      cone ``e`` at ``64 + 11 e``: leaf_inv[0..5], node_inv[0..4]               44
108     cascade enable of cone ``i`` at ``107 + i`` (i = 1 to 3)                  3
111     crossbar select of input ``n`` at ``111 + 2 n``                           80
191     flop ``k`` data select at ``191 + 2 k``                                   16
207     flop ``k`` enable select at ``207 + 2 k``                                 16
223     cluster output ``k`` select at ``223 + k``                                8
231     connection-block select of input ``i`` at ``231 + 3 i``                   48
279     switch-block select of side ``o``, track ``t`` at ``279 + 2 (16 o + t)``  128
======  ========================================================================  =====

Multi-bit fields are little-endian (the lower offset is bit 0).

The plan's nominal budget had one spare bit in the cone group. We left it
out, since it would feed nothing.

The tile's bits form one linear order of row blocks. Row block ``r`` has the
track port bits of row ``r`` (``n_r`` input-register bits, then ``n_r``
output-register bits, in track order) and the three clusters of the row.
Even rows list the port bits and then clusters ``c`` = 0, 1, 2. Odd rows list
clusters 2, 1, 0 and then the port bits. The order therefore snakes across
the tile so that consecutive bits stay close together. At four rows a row
block is 32 + 3 x 407 = 1,253 bits and the tile has 5,012.

Configuration lanes
-------------------

The bits are loaded through 32 lanes. With ``B`` bits and
``L = ceil(B / 32)``, lane ``k`` holds bits ``k L`` to ``k L + L - 1`` of the
linear order (the last lane is shorter). At four rows ``L`` = 157 and lane 31
holds 145 bits. Bit ``k L + p`` is at position ``p`` of lane ``k``.

When the tile's ``cfg_shift`` was high at the last ``fab_clk`` edge, every lane
shifts by one at the next edge: position ``p`` takes position ``p - 1``, and
position 0 takes bit ``k`` of the registered ``cfg_data``. A load is ``L``
frames ``F_0`` to ``F_(L-1)``. After it, position ``p`` of lane ``k`` holds bit
``k`` of frame ``F_(L-1-p)``. Frame bits that fall beyond a lane's end are
shifted out and lost.

Lane flops are clocked through clock-gate wrappers, one for each group of up
to 32 consecutive positions of a lane (160 groups at four rows). The gates
open when the registered ``cfg_shift`` is 1 or ``test_mode`` is 1, so every
capture pulse in test also shifts the lanes. The ``cfg_data`` and
``cfg_shift`` input registers have no reset, because the user reset is held
through every load.

Phases
------

Each tile has four phase clock muxes. Mux ``k`` gives ``fab_clk`` when
``test_mode`` is 0 and ``scan_clk_k`` when it is 1. The tile's functional
flops (flop banks, track registers and the ``cfg_data`` and ``cfg_shift``
registers, 257 in all) are on phase 0. The clock-gate groups are given to
phases in group order (lane by lane, position order within a lane), each to
the phase that holds the fewest flops so far, ties going to the lower phase,
starting from phase 0 with the functional flops. At four rows this gives
1,312, 1,323, 1,317 and 1,317 flops, within 0.5% of the mean of 1,317. At
five rows (6,233 bits, ``L`` = 195, 223 groups) it gives 1,633, 1,636, 1,624
and 1,621.

Top
===

Spine switch
------------

The spine has four row segments, one between the two tiles of each row. A
north-going bus of 128 tracks starts at the input I/O blocks and a
south-going bus of 128 tracks ends at the output I/O blocks. ``N_r`` is the
north bus entering row ``r`` (``N_0`` is the input registers) and ``S_r`` is
the south bus entering row ``r`` from the north (``S_3`` is 0). ``W`` and
``E`` are the west (column 0) and east (column 1) tiles of the row.

*Tile inputs.* Input ``i`` of tile ``X`` (``W`` or ``E``, with ``b`` = 0 or
64) has a 2-bit select: 0 takes ``N_r[b + i]``, 1 takes ``S_r[b + i]``, 2 takes
``trk_out[i]`` of the other tile of the row and 3 takes its own
``trk_out[i]``.

*Bus re-drive.* Bit ``j`` of the north bus leaving rows 0 to 2 (``N_(r+1)``) and
of the south bus leaving row ``r`` (``S_(r-1)``, where ``S_(-1)`` feeds the
output registers) each have a 2-bit select: 0 or 3 keep the incoming bus bit
``j``, 1 takes ``W.trk_out[j mod 64]`` and 2 takes ``E.trk_out[j mod 64]``.

The north bus ends at row 3, which therefore has no north re-drive. Rows 0 to
2 hold 768 configuration bits each, row 3 holds 512, and the spine 2,816.

I/O blocks
----------

*Input block ``i``.* Its register drives ``N_0[i]``. It has three
configuration bits: generator select, start value and toggle enable. With the
generator off, the register resets to 0 and loads ``soc_in[i]`` every cycle.
With it on, the register is the toggle generator: it resets to the start value
and inverts itself every cycle while the toggle enable is set. The start
values let neighbouring routes carry different patterns.

*Output block ``j``.* Its register loads ``S_(-1)[j]``, drives
``soc_out[j]`` and resets to 0, so ``soc_out`` is 0 while the user flops are
in reset.

*Checker ``k``.* It compares output registers ``2k`` and ``2k+1`` when its
enable bit is set and sets sticky flag ``k`` on a difference. The flags are
ORed and registered into ``soc_test_fail``. A clear-flags command clears them.
The checkers, like every other user flop, are held in reset while the user
reset (below) is asserted.

The top's own configuration has 3,264 bits in this order: spine rows 0 to 3
(each west inputs, east inputs, north re-drive where there is one, south
re-drive, 2 bits a field in index order), then the input blocks (3 bits each, ``3 i + 0``
generator select, ``+ 1`` start value, ``+ 2`` toggle enable) and then the 64
checker enables. It is loaded through 32 lanes of 102 bits in the same way as
a tile, selected by bit 8 of the load mask. The top's lanes span the die, so
each of their 128 clock-gate groups registers ``cfg_shift`` in a copy of its
own beside its gate (parameter ``SHIFT_PER_GROUP``), where a tile's groups
share one register. Every copy loads the same input on the same ``fab_clk``
edge, so the lanes shift exactly as with one register. The copies count as
phase 0 flops in the phase assignment.

Configuration controller
------------------------

The controller has a ring node and a four-entry asynchronous FIFO in the
``ring_clk`` domain, and a frame engine in the ``fab_clk`` domain.

*Ring node.* It forwards every ring symbol with one ``ring_clk`` register
stage. It accepts a packet addressed to it by setting the acknowledge bit of
the header as it passes, and answers a read by replacing the payload in
flight. It refuses a command (opcode 1 to 4) while the FIFO has no free
entry, and any packet while either domain is in reset. An accepted command is written to the
FIFO after its last payload byte.

*FIFO.* Four entries of a 2-bit command and a 32-bit word cross to
``fab_clk``. Pointers are Gray-coded and cross through two-flop
synchronizers. A reset of either domain empties it on both sides.

*Frame engine.* It takes one command from the FIFO a cycle. It drives the
registered ``cfg_data`` to every tile and the top's lanes, and strobes
``cfg_shift`` for the tiles in its load mask (bit 8 selects the top's own
lanes), so one frame can load all eight tiles at once. It drives
``route_en`` and the user reset.

*Configuration-valid state.* A valid flag and an aborted flag live in the
``fab_clk`` domain. They are cleared only by a power-on reset, which is the
two reset inputs asserted together, taken through a synchronizer of its own.
A load-start clears the valid flag and sets the aborted flag. The enable that
ends a load sets the valid flag and clears the aborted flag. A reset of
either domain alone ends a load in progress. The valid flag is still clear,
so the enable is refused, frames are dropped until the next load-start,
``soc_cfg_done`` stays low and the status word shows the abort. After a
reset of either domain with no load in progress, the valid flag is kept and
the enable is accepted again without a reload.

*User reset.* The tiles' ``fab_rst_n`` and the top's user flops (I/O
registers, generators, checkers and flags) are held in reset whenever
``route_en`` is low, and load together for the first time two cycles after
it rises.
This keeps a loaded design from running with its routing disabled between a
reset and the enable command.

Clocks, modes and resets
========================

=================================  ===========  =========================
clock                              period       notes
=================================  ===========  =========================
``fab_clk``                        1.111 ns     fabric, I/O blocks, frame engine
``ring_clk``                       4.0 ns       ring node and FIFO write side
``scan_clk_0`` to ``scan_clk_3``   5.0 ns       rising edges at 0, 1.25, 2.5 and 3.75 ns, 50% duty
=================================  ===========  =========================

``ring_clk`` is asynchronous to ``fab_clk``. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps. There are no divided clocks.

==========  =============  ===========  ==============================
mode        ``test_mode``  ``scan_en``  clocks running
==========  =============  ===========  ==============================
func        0              0            ``fab_clk``, ``ring_clk``
config      0              0            ``fab_clk``, ``ring_clk``, lane clock gates open
shift       1              1            the four scan phases
capture     1              0            the four scan phases, one staggered pulse each
==========  =============  ===========  ==============================

``fab_rst_n`` and ``ring_rst_n`` are asserted asynchronously at their reset
synchronizers (two flops) and reach the rest of each domain as a synchronous
reset, so the clock must run during reset. Each domain also synchronizes the
other's reset, to empty the FIFO and end a load. Configuration bits keep
their values through either reset.

Scan
====

Scan has 16 chains, balanced within 5%. Chain ``c`` enters at
``scan_in[c]``, passes a head segment of top flops on phase 0, then tile
``c / 2`` through its chain ``c % 2`` (phases 0, 1, 2 and 3 in order), then a
tail segment of top flops on phase 3, and leaves at ``scan_out[c]``. Phases
only advance along a chain, and each advance passes a lockup latch (DLLx1,
transparent while the launching phase is low), six per tile. The scan clocks
have a 50% duty cycle, so a lockup latch opens 1.25 ns after the next phase
rises, which is its hold margin.

Chains are stitched by placement within each phase and clock-gate group,
ordered so that data runs from later-clocked to earlier-clocked flops,
because chain neighbours packed among the crossbars have almost no wire
delay. Scan is inserted by the project's own script, because the stock
insertion adds no lockup latches and scan replacement fails on ASAP7. The
RTL has the scan ports, with outputs tied low.

The reset synchronizer flops have an asynchronous clear. No ASAP7 scan flop
has one, so they stay outside the chains.

Clock trees
===========

In a tile, ``fab_clk`` and the four scan clocks meet at the four phase
muxes. Each mux output drives the lane clock gates of its phase, and phase 0
also drives the 257 functional flops directly. The tree builder takes the
clock gates as the sinks of one tree per phase and builds a subtree below
each gate, and it delays the ungated branch to the gated flops' insertion.
We use LVT buffers of drive 4 to 8 (BUFx4, BUFx6f, BUFx8), sink clusters of
at most 20 within 20 um, and the M5 resistance for the clock wire estimate
(the platform's figure is that of a thinner layer). The trees route on M4
to M6.

The port delays count from the mean clock arrival at the registers, which
the lane flops set. The registers on port paths must sit within 5% of the
period of that mean, so the ungated functional flops are balanced to the
gated lane flops rather than to the mux output.

After the trees are built the flow reads its SDC again, so that the port
delays take the built tree's mean, and repairs hold against it. The spine
and route_en bounds in the segment constraints are raised by the same mean
arrival, because the timer adds it to every path from or to a track port.

At the top, the tree builder takes each tile's insertion from its views,
and the top's registers are balanced to the mean ``fab_clk`` arrival with
extra buffers on the early leaf nets. The ring domain takes ``scan_clk_3``
through its own mux and shares the tail segments of the chains with the
phase 3 registers, so in shift it is balanced to the mean of that scan
clock as well. Registers that ``fab_clk`` reaches are left where its own
balance put them.

Timing plan
===========

Cut cells and segments
----------------------

For timing, each cut cell's data arcs (A to Y of an AND2, A1 and A2 to Y of
an AOI21) are disabled, and every path
between cuts is bounded by a ``set_max_delay`` segment, so every hop stays
timed. Each path from a cut, a fabric register or a track input falls in
exactly one class:

==============  =========================================  ================================================================================  ======  =========
class           from                                       to                                                                                budget  SDC bound
==============  =========================================  ================================================================================  ======  =========
launch          cluster flop, track or I/O register        first switch-block cut, through no element                                        300 ps  300 ps
launch-through  cluster flop or track input register       first switch-block cut, through one element and the cluster output mux            760 ps  760 ps
launch-feed     cluster flop or track input register       element or cascade cut, through the crossbar and one element                      610 ps  610 ps
hop             switch-block cut                           next switch-block cut along one track                                             100 ps  80 ps
feed            switch-block or element cut                element or cascade cut, through connection block, crossbar and one element        400 ps  380 ps
link            cascade cut                                next element or cascade cut, through one cone                                     250 ps  230 ps
through         any cut                                    switch-block cut, through one element and the cluster output mux                  550 ps  530 ps
capture         any cut                                    cluster flop or track output register                                             500 ps  480 ps
spine           track output register or switch-block cut  track input register or switch-block cut of another tile, or an output I/O block  700 ps  see below
spine-capture   bypassed ``trk_in``                        cluster flop, through connection block, crossbar and one element                  720 ps  1,260 ps
==============  =========================================  ================================================================================  ======  =========

A budget covers the whole segment at SS with OCV, including the delay of the
cut cell at its start, whose data arc is disabled and so appears in no timed
path. The SDC therefore bounds each segment from a cut's output pin at the
budget less a cut allowance of 20 ps. A segment that starts at a register
counts from its clock pin and takes the whole budget. At a flop the timer
also takes the setup time and the 33 ps setup uncertainty off a bound. The
segment script adds each cut's own data-arc delay at its actual slew and
load, with OCV, and checks the sum against the budget.

The spine budget is shared out at the track port. The sending tile has
140 ps from its cut to ``trk_out``, the top 420 ps to ``trk_in`` and the
receiving tile 140 ps to its first cut, so the port delays are 540 ps in and
527 ps out. Where a bypassed ``trk_in`` runs on into a cluster, the tile's
bound from the port adds its share to the 540 ps input delay (feed 1,080 ps,
through 1,230 ps, spine-capture 1,260 ps).

Budgets of the new classes
--------------------------

Launch-through, launch-feed and spine-capture were added after the first
placement, whose worst paths of these kinds had no class. Each budget is
the worst figure of that placement at SS in the functional mode, with
placement parasitics, and about 10% on top for the clock tree, routing and
repair:

==============  ===============  ======
class           first placement  budget
==============  ===============  ======
launch-through  690 ps           760 ps
launch-feed     550 ps           610 ps
spine-capture   650 ps           720 ps
==============  ===============  ======

The launch-through figure is a track input register reaching a west
switch-block cut. It takes clock to output (57 ps), the track bypass mux
(68 ps), the connection block (138 ps), the crossbar (79 ps), a cone
(202 ps), the cluster output gate (68 ps) and the switch-block mux (77 ps).
Launch-feed is the same path up to the element cut. The spine-capture figure
is 620 ps from the port to the flop bank plus 28 ps of setup. SLVT
switch-block and cluster output gates saved 24 ps on paths of this kind, and
the budgets do not count on it.

Registered routes
-----------------

A registered route fits one cycle when the sum of its segments and cut
delays, plus the measured skew between its two registers, is within the
1,078 ps that setup uncertainty leaves. A route that does not fit is not a
single-cycle route, and the bitstream tools must register it at the
register named in the table below. Paths that meet no cut (flop, crossbar,
one cone, flop bank) keep their clocked checks.

========================================  ============  ===============================================================
route                                     budget sum    verdict
========================================  ============  ===============================================================
launch, capture                           800 ps        fits
launch, one hop, capture                  900 ps        fits
launch, two hops, capture                 1,000 ps      fits, with 78 ps for skew
launch, three hops, capture               1,100 ps      registered at a cluster flop on the way
launch-through, capture                   1,260 ps      registered at the cluster flop of the element
launch-feed, capture                      1,110 ps      registered at the cluster flop of the first element
launch-feed, link, capture                1,360 ps      registered as above
launch, spine                             1,000 ps      fits
launch, one hop, spine                    1,100 ps      registered at the sending tile's track output register
launch-through, spine                     1,460 ps      registered at the cluster flop of the element
spine from a track output register        700 ps        fits
spine to ``trk_in``, spine-capture        1,280 ps      registered at the receiving tile's track input register
========================================  ============  ===============================================================

A spine route that ends in a flop is therefore never a single-cycle route,
even from a track output register. Its receiving share is still bounded, so
that the path stays timed.

Because the disabled arcs also remove routes from the clocked hold check,
the segment script extracts minimum segment delays, cut cells included, at
both corners and checks the shortest route between each launching and
capturing register against their clock skew, the hold requirement, OCV and
the 8 ps uncertainty.

The switch-block muxes (their AOI22 gates, cuts and track drivers) are SLVT
to meet the hop, about 11% of a tile's cells, within the 28% limit. The 20 ps
cut allowance is below the measured delay of the element and cascade cuts
(42.5 and 54.4 ps at SS), so the SDC's bounds from those cuts are loose by up
to 34 ps. The segment script adds the measured delay and holds each segment
to its whole budget.

Route budgets
-------------

Estimated at SS with 5% OCV, the one-cycle cluster path is about 460 ps in
SLVT and 555 ps in LVT. A SoC input reaches a cluster flop of a row-0 tile in
three ``fab_clk`` cycles (I/O register, track input register, cluster flop),
entering on the cluster's own row and taking at most two hops:
300 + 200 + 500 = 1,000 ps with the cuts counted in the budgets. The fourth
cycle allowed by the target goes through a route-through cluster flop for
clusters farther away.

Floorplan and power
===================

The tile's outline comes from its area at floorplan. The first placement
(run tile-07) had 3,790 um2 of cells there (logic after synthesis buffers
are removed, scan flops and taps) and a die of 72.144 by 106.920 um. The
switch-block mux that ends in its cut (run tile-10) added about 150 um2, so
the outline was drawn again for about 3,940 um2 at 52%: 7,570 um2 of core,
which at 3:2 on the site and row grid is 1,316 sites by 395 rows.

==================================  ===========================================
item                                value
==================================  ===========================================
tile die                            73.224 um wide by 108.810 um tall
tile core                           71.064 um by 106.650 um, 1.08 um margin
tile utilization                    51.7% at floorplan, 52.5% placed in tile-07, at the earlier outline
spine width                         40.014 um (741 sites)
channels between tiles in a column  3.510 um, kept free of rows (at most 10 um)
south band height                   38.340 um
die                                 196.182 um by 493.830 um, 4.860 um margins
top rows outside the tiles          22,750 um2 (1,560,361 sites)
top utilization                     12.4% placed, 15.8% after the tree, balance and hold repair
==================================  ===========================================

The tiles sit on an 8.640 um grid in y, the least common multiple of the
row height (0.270 um) and the M4 and M6 track pitches (0.048 and 0.064 um),
so the tiles' pins land on the top's tracks. That gives a tile pitch of
112.320 um, the channels above and a band of 38.340 um. The die is then
4.860 + 73.224 + 40.014 + 73.224 + 4.860 = 196.182 um wide (margin, west
tile, spine, east tile, margin) and 4.860 + 38.340 + 3 x 112.320 + 108.810 +
4.860 = 493.830 um tall (margin, band, three tile pitches, the top tile,
margin). Rows keep 2.7 um from a tile's north and south edges, so no row lies
in a channel, and the channels carry only supply straps and wires above M6.

Each spine row's cells are placed by region beside their two tiles in global
placement. The regions are removed before legalization, because the
legalizer packs a region's members into its corners.

All tile pins sit on the tile's west edge (in R0) on M4 and M6, in one pin
order written once. The order follows the spine from south to north: each
cluster row's inward and outward tracks sit beside that row, and clocks,
configuration, scan and reset pins sit at the middle. Mirroring about Y keeps
the order for the west column. Inside the tile, clusters are placed by
region in their 3 by 4 grid, the track port strip runs along the spine edge,
and the clock muxes and lane input registers sit at the middle of that edge.

Power straps run on M5 and M6 in the tile, and its M6 straps are its supply
pins. The top adds M7 straps that land on them, then M8 and M9 straps under a
bump array on a 50 um grid over the whole die, VDD and VSS alternating. The
3% static IR budget per rail at 1.25 times each workload's power is shared
between the levels, since their drops add: 0.75% for a tile and 2.25% for the
top. Static drop scales with current, so at the measured power the tile is
held to 0.6% and the top to 1.8%.
