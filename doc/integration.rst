==================
Integration notes
==================

The fabric is delivered as one hard block, ``efpga_top``, with eight copies
of the hardened tile inside it. The SoC connects to it only along its south
edge. These notes cover what the SoC must provide and how the block is
brought up. Port and register details are in the interface description.

Views
=====

``make handoff`` collects the views of both levels under
``build/handoff/``:

=======  =====================================================================
view     contents
=======  =====================================================================
GDS      ``efpga_top.gds`` and ``efpga_tile.gds``
LEF      abstract of the top, and of the tile
Liberty  the top at SS and FF, one corner a file
netlist  the final Verilog netlists of both levels
SPEF     extracted parasitics at the slow and fast RC corners
SDC      one file for each mode (``func``, ``config``, ``shift``, ``capture``)
=======  =====================================================================

None of these is committed. They are rebuilt from the repository by the
flow, and the README says which of them exist at the commit it names.

Clocks
======

* ``fab_clk`` runs at up to 900 MHz. It drives the fabric, the I/O blocks
  and the frame engine.
* ``ring_clk`` runs at up to 250 MHz and has no phase relation to
  ``fab_clk``.
* ``scan_clk_0`` to ``scan_clk_3`` come from the SoC test controller at
  200 MHz with a 50% duty cycle, each rising a quarter period after the one
  before. The stagger spreads the shift current over the period, and the
  lockup latches rely on the 50% duty cycle for their 1.25 ns hold margin.

``test_mode`` must be static while any clock runs. Set it before the scan
clocks start and clear it after they stop.

Bring-up
========

1. Assert ``fab_rst_n`` and ``ring_rst_n`` together with both clocks running
   for at least three cycles of the slower clock. This is the power-on reset,
   which clears the configuration-valid state.
2. Release both resets. Wait three ``fab_clk`` cycles and then three
   ``ring_clk`` cycles before the first packet, which is 15.3 ns at the
   rated clocks and about 460 ns with ``fab_clk`` at 6.7 MHz. The Resets
   section of the interface description gives the edges behind this wait.
   A packet sent sooner is refused, and the ring master sends it again.
3. Send a load-start with the tiles to load in the mask, the frames, and
   then the enable. Several tiles with the same configuration load together.
   The top's own configuration is a separate load with mask bit 8.
4. ``soc_cfg_done`` rises with the enable. The first ``soc_in`` value that
   enters the fabric is the one sampled two ``fab_clk`` cycles later.

A reset of one domain alone keeps the configuration. After a ``fab_rst_n``
pulse, send the enable again. A reset during a load aborts it, and the whole
load must be repeated.

I/O timing
==========

=============================  ==========================  ===========  ============
ports                          clock                       input delay  output delay
=============================  ==========================  ===========  ============
``soc_in``, ``soc_out``        ``fab_clk``                 400 ps       450 ps
``ring_in_*``, ``ring_out_*``  ``ring_clk``                2.2 ns       2.2 ns
``scan_in``, ``scan_out``      first or last flop's phase  2.5 ns       2.5 ns
=============================  ==========================  ===========  ============

Budgets are counted from the mean clock arrival at the block's port
registers. Each input is expected to be driven by the equivalent of a
``BUFx4`` and each output loaded with 10 fF.

Power
=====

The block takes VDD and VSS from a bump array on a 50 um pitch over its
whole area, VDD and VSS alternating in a checkerboard, on M9. M8 and M9 carry
the supply across the block, M7 lands on the tiles' M6 straps. The static
drop is held to 1.8% inside the top and 0.6% inside each tile at the
measured power of each workload, so 3% in all at 1.25 times that power.

Scan
====

There are 16 chains from ``scan_in[c]`` to ``scan_out[c]``. Shift with
``test_mode`` and ``scan_en`` high and the four phases running. Capture with
``scan_en`` low and one pulse on each phase in order. ASAP7's scan flop has
only an inverted output, so data is inverted at every flop along a chain. The
shift simulation gives the expected polarity at each output.

``scan_en`` may change only while the scan clocks are stopped for one scan
period. It changes within 2.5 ns after the time at which phase 0 would rise
in that period, and the pulses resume with phase 0 one period later. Sign-off
times ``scan_en`` in the capture mode on exactly this rule. Measured from a
change at the port, phase ``k`` must not rise again for 2.5 + 1.25 ``k`` ns.
Phases 1 to 3 must have last risen at least 5 - 1.25 ``k`` ns before the
change, and phase 0 no later than the change.

The final layout (top-23) needs less than the rule. ``scan_en`` must be settled at
the port 2.27 ns before the first scan clock edge after a change (phase 0's;
the far tiles' scan enables set it), and it needs no time after the last
edge before a change, since the hold checks would allow the change 6 ps
before that edge. ``make top-scan-enable-settle`` gives these figures.
