=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second review
of the plan added the cases in the second table. Each row gives the failing
case, its severity, the fix, and the test or run that covers it. Where the
cover does not exist yet, the row says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Odd loops close while the configuration is incomplete or changing. A LUT holding 0x5555 fed back through the crossbar rings at about 2.5 GHz, zero-delay simulation does not settle, and the flags stay X.
     - serious
     - Every loop passes a cut cell (an AND2 with ``route_en``). ``route_en`` is low after reset, during a load and in test mode.
     - Bench runs ``reset_fab`` (its half-loaded part), ``shift`` and ``capture`` (cascade link cuts and the element cuts of cones 1 to 3, closed in a capture cycle), gate simulation from random and all-ones starts (sign-off ``gatesim``), the four-state run (``scripts/four_state.sh``)
   * - Segment budgets did not add up to a cycle, and some segments had no class.
     - serious
     - A full class table with budgets, and a rule that a route's segments plus skew fit in 1,078 ps.
     - Segment script (first version in this pass), bench run ``functions`` (its latency part)
   * - The cone cascade had no cut, which made a 1,200 ps clocked path.
     - serious
     - Each cascade link ends in a cut cell with its own link budget.
     - Bench run ``functions`` (its 21-input cascade), segment script
   * - Three cluster rows cannot carry the 64-track port.
     - serious
     - ``CLUSTER_ROWS`` is 4 or 5 only. Five rows take 13, 13, 13, 13 and 12 tracks.
     - Elaboration of the tile at five rows (not run in CI yet), the floorplan check on pin order
   * - A reset of one domain in mid-load could report a scrambled configuration as done.
     - serious
     - A reset of either domain during a load ends it with the valid flag clear. Frames are dropped and the enable is refused until the next load-start.
     - Bench runs ``reset_fab`` and ``reset_ring``
   * - The top's IR share did not fit the bump array.
     - serious
     - 0.6% for a tile and 1.8% for the top at measured power, fed at several points under each bump.
     - The top's IR sign-off for both workloads (not run yet)
   * - A 4:1 crossbar input cannot reach every candidate.
     - lesser
     - A staggered pattern, ``(n + 8 q) mod 32``, in which every candidate reaches five inputs in four or more elements.
     - Bench runs ``functions`` (its crossbar and flop bank part) and ``sweep`` (every crossbar choice that the element order allows, in all tiles), with ``sweep_second`` for the switch-block codes that the first round leaves out and, in its connection-block meshes, every connection-block code in every tile
   * - Toggle generators in phase let a swapped route pass the XOR check.
     - lesser
     - Configurable start value and toggle enable per generator, an enable per checker, and a clear command.
     - Bench run ``ring`` (its self-test part)
   * - Checker flags were read in the ``ring_clk`` domain with no crossing.
     - lesser
     - Each status and flag bit crosses through a two-flop synchronizer.
     - Sign-off ``crossings``, bench run ``ring``
   * - Tile views written from the functional constraints alone hide the chain joins at the top.
     - lesser
     - Views are written with all five clocks and with ``test_mode`` and ``scan_en`` free.
     - Top timing in shift and capture (not run yet)
   * - The lockup latches' hold margin depends on the scan clock's duty cycle.
     - lesser
     - The scan clocks have a 50% duty cycle, which gives 1.25 ns.
     - Shift-mode timing (not run yet)
   * - A separate cut buffer took about 25 ps of the 100 ps hop.
     - lesser
     - The cut is the mux's own last gate, and the switch-block muxes are SLVT.
     - Segment script hop figure
   * - The top's flops on phases 0 and 3 only give the fabric about 9% more flops on those phases.
     - lesser
     - None. Every tile is even, as required, and static IR uses average power.
     - Phase counts in the scan check (``scripts/scan_check.tcl``)

Second review
=============

All five cases held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The cut gate's own delay was in no segment, since its data arc is disabled. A hop reported at 100 ps could take 125 ps.
     - serious
     - Each budget now includes the delay of the cut at its start. The SDC bounds a segment at the budget less a 20 ps allowance, and the segment script adds each cut's measured arc delay.
     - Segment script
   * - User flops ran with routing disabled between a fabric reset and the enable, so a counter split over two clusters could start at 1.
     - serious
     - User flops are held in reset while ``route_en`` is low and released together two cycles after it rises.
     - Bench run ``functions`` (its counter part)
   * - The ring node could not find packet boundaries after a reset in mid-traffic.
     - serious
     - A start marker on every symbol (``ring_in_start``, ``ring_out_start``). A node begins a packet only on the marker, drops a packet cut short, and forwards nothing after reset until the next marker.
     - Bench runs ``reset_ring`` and ``ring``
   * - The enable could be accepted at power-on with no configuration loaded.
     - serious
     - A valid flag, cleared only by a power-on reset (both resets together), set by a complete load. The enable is refused unless it is set.
     - Bench run ``ring`` (enable refused at power-on)
   * - Disabled cut arcs removed routes from the hold check.
     - serious
     - The segment script sums minimum segment delays along each route between registers, cut cells included, and checks them against skew, the hold requirement, OCV and uncertainty.
     - Segment script (hold part not written yet)
