=====================
Fabric interface
=====================

This is what an SoC sees of the fabric at its ports: the signals, the ring
packets that configure and query it, the registers that those packets reach,
the bitstream, and what happens when requests meet. A testbench can be
written from this page and the structure in the specification.

Top ports
=========

All ports sit on the south edge.

================================  ===  =====  ==========================================================
port                              dir  width  description
================================  ===  =====  ==========================================================
``fab_clk``                       in   1      fabric clock, 900 MHz
``ring_clk``                      in   1      ring clock, 250 MHz, asynchronous
``scan_clk_0`` to ``scan_clk_3``  in   1      shift phases, 200 MHz
``fab_rst_n``                     in   1      ``fab_clk`` domain reset, active low, asynchronous assert
``ring_rst_n``                    in   1      ``ring_clk`` domain reset, active low, asynchronous assert
``soc_in``                        in   128    user inputs, sampled on ``fab_clk``
``soc_out``                       out  128    user outputs, registered on ``fab_clk``
``soc_cfg_done``                  out  1      the fabric runs a complete configuration
``soc_test_fail``                 out  1      OR of the sticky checker flags, registered
``ring_in_valid``                 in   1      ring symbol valid
``ring_in_start``                 in   1      symbol is a packet header
``ring_in_data``                  in   8      ring symbol
``ring_out_valid``                out  1      forwarded symbol valid
``ring_out_start``                out  1      forwarded header marker
``ring_out_data``                 out  8      forwarded symbol
``test_mode``                     in   1      selects the scan clocks, holds routing off
``scan_en``                       in   1      shift enable
``scan_in``                       in   16     chain inputs
``scan_out``                      out  16     chain outputs
================================  ===  =====  ==========================================================

Ring symbols are sampled and driven on the rising edge of ``ring_clk``.
``soc_*`` ports are sampled and driven on the rising edge of ``fab_clk``.

Tile ports
==========

=============================================  =======  =====  =====================================
port                                           dir      width  description
=============================================  =======  =====  =====================================
``fab_clk``, ``scan_clk_0`` to ``scan_clk_3``  in       1      clocks
``fab_rst_n``                                  in       1      user reset, synchronous, from the top
``route_en``                                   in       1      enables the cut cells, from the top
``trk_in``, ``trk_out``                        in, out  64     track port
``cfg_data``                                   in       32     frame word
``cfg_shift``                                  in       1      frame strobe
``test_mode``, ``scan_en``                     in       1      test control
``scan_in``, ``scan_out``                      in, out  2      chains
=============================================  =======  =====  =====================================

Ring packets
============

A packet is five valid symbols: a header with ``start`` set, then payload
bytes 0 to 3 with ``start`` clear. Symbols with ``valid`` low may stand
between them and are forwarded as they are. The payload is a 32-bit word,
byte 0 being bits 7 to 0.

Header byte:

====  ======  =======================================
bits  field   meaning
====  ======  =======================================
7     ack     set by the node that accepts the packet
6:4   opcode  see below
3:0   node    address of the node; the fabric's is 1
====  ======  =======================================

======  ===============  ===================================================================================
opcode  command          payload
======  ===============  ===================================================================================
0       (none)           never accepted
1       load-start       bits 8:0 are the load mask (bit ``t`` tile ``t``, bit 8 the top), bits 31:9 ignored
2       frame            the frame word
3       enable           ignored
4       clear-flags      ignored
5       read-status      replaced by the status word
6       read-flags-low   replaced by flags 31 to 0
7       read-flags-high  replaced by flags 63 to 32
======  ===============  ===================================================================================

The node forwards every symbol one ``ring_clk`` cycle after it arrives. It
accepts a packet when the header's node field matches, its ack bit is clear,
its opcode is 1 to 7, the FIFO has a free entry (opcodes 1 to 4 only) and
neither domain is in reset. It then forwards the header with ack set. For a
read it replaces the four payload bytes with the register value as they
pass. A command of opcode 1 to 4 is written to the FIFO after its fourth
payload byte. Any other packet is forwarded unchanged, and the ring master
sees it return without an ack.

A valid symbol with ``start`` set always begins a new packet, so a packet cut
short by a new header is dropped and is not executed, even if it was
acknowledged.
A valid symbol outside a packet is forwarded unchanged and ignored.

Registers
=========

Status word (read-status):

====  =========  ======================================================================================
bit   name       meaning
====  =========  ======================================================================================
0     valid      a complete load has ended with an enable since power-on, and no load has started since
1     loading    a load is in progress
2     aborted    a load was started and did not end with an enable, and none is in progress
3     enabled    ``route_en`` is high, the same as ``soc_cfg_done``
4     test_fail  the same as ``soc_test_fail``
31:5  0
====  =========  ======================================================================================

Flags (read-flags-low and read-flags-high): bit ``k`` is checker ``k``'s
sticky flag. Register values cross from ``fab_clk`` to ``ring_clk`` through
two-flop synchronizers, one for each bit, so a read returns a value at most
three ``ring_clk`` cycles and two ``fab_clk`` cycles old, counted in edges
of each clock back from the ``ring_clk`` edge that drives each byte. Each bit
is sampled on its own, so bits that change together may be read from
different cycles.

Commands
========

The frame engine takes one command from the FIFO each ``fab_clk`` cycle. A
command that finds the FIFO empty is taken at the third ``fab_clk`` edge after
the ``ring_clk`` edge that samples its last payload byte, or at the fourth if
the pointer synchronizer resolves late, and its effect (``route_en``,
``cfg_shift``) follows at the next edge.

*load-start.* Sets loading, clears valid, stores the load mask and sets the
aborted flag, which status bit 2 shows once no load is in progress.
``route_en`` and ``soc_cfg_done`` fall in the next cycle and the user flops
are held in reset.

*frame.* While loading, drives the word on ``cfg_data`` (which holds it until
the next frame) and strobes ``cfg_shift`` for one cycle of every tile in the mask, and the top's lanes when bit
8 is set. The selected lanes shift one position in the cycle after that.
While not loading, the frame is dropped.

*enable.* While loading, it ends the load: loading clears, valid sets, aborted
clears and ``route_en`` rises. While not loading and valid, ``route_en`` rises
again (after a reset). While not loading and not valid, it is refused and
changes nothing. When ``route_en`` is already high it changes nothing.

The lanes shift up to three ``fab_clk`` cycles after the frame engine takes
a frame, since each clock-gate group registers ``cfg_shift`` once more. An
enable that reaches the frame engine sooner after the last frame of a load,
as when the host queues it right behind that frame while ``fab_clk`` is
stopped, is held in the frame engine until the lanes have taken the frame:
``route_en`` then rises at the fourth ``fab_clk`` edge after the frame was
taken, never earlier. The engine goes on taking commands meanwhile, and a
load-start among them cancels the rise, as ``fab_rst_n`` does. A ring reset
does not cancel it. An enable that comes later raises
``route_en`` in the next cycle. No configuration bit changes while
``route_en`` is high. The bench's configuration monitor fails any run in which
one does. Its ``enable_after_frame`` run queues the enable right behind the
last frame, and its ``ring_reset_enable`` run adds a ring reset after each
edge around the take.

*clear-flags.* Clears every checker flag in the next cycle, unless a checker
sees a difference in that cycle, in which case its flag stays set.

``soc_cfg_done`` is ``route_en``, held low while ``test_mode`` is high, as the
tiles' ``route_en`` is. Counting the ``fab_clk`` edge at which
``route_en`` rises as edge 0, the user reset is released at edge 1, and the
user flops (I/O registers, generators, checkers, flags, the
``soc_test_fail`` register, cluster flop banks and track registers) load for
the first time at edge 2. The first ``soc_in`` value that enters the fabric is
the one sampled at edge 2. When a load-start makes ``route_en`` fall at edge
0, the user flops load once more at edge 1 with the cuts closed, so
``soc_out`` shows one word that may be neither the function's output nor 0.
They take their reset values at edge 2. Under ``fab_rst_n``, ``route_en``
falls and the user reset is asserted at the first ``fab_clk`` edge, and the
flops reset at the second.

Resets
======

====================  ==================================================================================================================================================================================================
event                 outcome
====================  ==================================================================================================================================================================================================
both resets asserted  power-on: valid and aborted clear, everything else as for each reset alone.
                      An overlap shorter than three cycles of the slower clock, or one reset asserted within that time of the other's release, may or may not act as a power-on.
``fab_rst_n`` alone   ``route_en`` and ``soc_cfg_done`` low, user flops and flags cleared, FIFO emptied, a load in progress ends (aborted stays set); configuration bits and valid kept
``ring_rst_n`` alone  the node drops the packet in flight and forwards nothing until the next header, FIFO emptied, a load in progress ends; ``route_en`` and user flops keep running; configuration bits and valid kept
====================  ==================================================================================================================================================================================================

Edges below are rising edges counted from the release, the moment the
later reset input rises. The ``fab_clk`` side (the frame engine and the
FIFO's read side) leaves reset at the third ``fab_clk`` edge, and the node
learns of it through a two-flop synchronizer on ``ring_clk``. A header
sampled at the first or second ``ring_clk`` edge is refused, or dropped if
the ring domain was in reset. From the third edge on, packets are handled
normally if the ``fab_clk`` side left reset before the first ``ring_clk``
edge. More edges are needed in the cases below, and a header is then
refused until the third ``ring_clk`` edge after the ``fab_clk`` side leaves
reset.

* The third ``fab_clk`` edge comes after the first ``ring_clk`` edge. At
  the rated clocks it comes within 3.33 ns, before the second ``ring_clk``
  edge, so packets are handled normally from the third or the fourth
  ``ring_clk`` edge. With ``fab_clk`` at 6.7 MHz it comes up to 450 ns
  after the release.
* ``fab_clk`` is stopped. Its edges count from its restart, so packets are
  refused until it runs.
* The reset pulse is shorter than a ``ring_clk`` period. The FIFO's write
  pointer can then return to zero as late as the first ``ring_clk`` edge
  after the reset input fell, and the ``fab_clk`` side leaves reset no
  sooner than the third ``fab_clk`` edge after that ``ring_clk`` edge. At
  the rated clocks packets are then handled normally from the fourth
  ``ring_clk`` edge at the latest.

A synchronizer whose input changes close to an edge of its clock can take
one edge more, so each of these counts can grow by one edge of each clock.
A command that was acknowledged before a ``fab_rst_n`` arrived in the middle
of its payload is not executed. A read in flight is still answered.

Bitstream
=========

A tile's configuration is a vector of bits in the linear order of the
specification (section Tile, Configuration bits). It is loaded by a
load-start with the tile's bit in the mask, ``L`` frame packets (157 at four
cluster rows) and an enable. Frame ``f`` carries in bit ``k`` the
configuration bit at position ``L - 1 - f`` of lane ``k``, which is linear bit
``k L + L - 1 - f`` (0 where that lies beyond the last bit). The top's own
configuration is loaded in the same way with mask bit 8 and ``L`` = 102.

Several tiles with the same configuration load together under one mask.
Different configurations load one after another: a load-start during a load
takes the new mask and the load goes on, and the last enable ends it.

Where requests meet
===================

==================================================  =========================================================================
case                                                outcome
==================================================  =========================================================================
command (opcode 1 to 4) while the FIFO is full      refused, forwarded unchanged
read while the FIFO is full                         acknowledged and answered
packet while either domain is in reset              refused, forwarded unchanged (or dropped, if the ring domain is in reset)
packet addressed to another node, or already acked  forwarded unchanged
new header before a packet's last byte              the partial packet is dropped, the new one handled
frame while not loading                             acknowledged and dropped
load-start during a load                            new mask, the load goes on
enable with no valid configuration                  acknowledged and refused
enable while enabled                                no change
clear-flags in a cycle with a checker difference    the flag stays set
read in the cycle a flag or status bit changes      either value, per bit
``soc_in`` while the user flops are in reset        ignored
==================================================  =========================================================================
