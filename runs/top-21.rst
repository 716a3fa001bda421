top-21: tile views with pin limits, and a try at repairing the top's nets to the tiles by ECO
============================================================================================

Cause
-----

Flat timing on top-20 missed in shift and capture by 53.8 ps from the
frame engine's ``cfg_data[30]`` into ``u_tile_7``'s ``cfg_data_q[30]``, while
the top's own sign-off, on the tile's views, gave the same path +75.0 ps.
Read from the same database with the views (OpenSTA, shift at SS), the path
arrives at the tile pin with a transition of 837.6 ps:

.. code-block:: text

     6   69.1   25.5  121.6 4787.4 v wire769/Y (BUFx24_ASAP7_75t_R)
               837.6  278.3 5065.7 v u_tile_7/cfg_data[30] (efpga_tile)
               ...
                       74.2 5140.8   library setup time

Flat, the first buffer inside the tile takes 426.8 ps at that input
transition. The view's setup is a scalar (``setup_rising``, -74.2 ps on
scan_clk_0), which ``write_timing_model`` takes at a sharp edge, so the top
cannot see a slow edge at a tile pin. The views gave the pins no design
rules either, so neither the top's repair nor sign-off's electrical check
looked at them. With a limit of 80 ps set on the design, ``report_check_types
-max_slew`` listed the tile pins of top-20 above 320 ps: 58 ``cfg_data``, 4
``cfg_shift`` and 4 ``scan_in`` pins, all on the broadcast nets that run up
the spine to the northern tiles (worst ``u_tile_6/cfg_shift`` 849.3 ps).

Fix in the views
----------------

``flow/efpga_tile/abstract.tcl`` (commit 58b456b) now gives every input pin
of the written Liberty ``max_transition : 320`` (the limit of the cells
behind it) and every output pin ``max_capacitance : 10`` (the load of the
tile's port budget). The views are otherwise unchanged, byte for byte, at
all three corners. Sign-off's electrical check on top-20 with these views
(``--only electrical -D tile_views=build/flow/efpga_tile/views_eco21``,
build/signoff/top20_electrical_views21):

.. code-block:: text

   FAIL  electrical   1 of 25 items passed
     slew/func/SS: 66 pins over; worst u_tile_6/cfg_shift 0.8493 ns (at most 0.32),
                   u_tile_7/cfg_data[30] 0.8418 ns
     capacitance/func/SS: 53 pins over; worst u_tile_6/trk_out[63] 27.46 fF (at most 10),
                   u_tile_6/trk_out[60] 24.84 fF
     (the same in every mode; 61 and 76 pins at FF)

Both stand in ``signoff/pending`` (``efpga_top:electrical:slew/*`` and
``efpga_top:electrical:capacitance/*``) until a top is built on the new
views.

ECO try (variant eco21, not in the flow)
----------------------------------------

Top-20's ECO on top-19's routed base, on the routed base tile's views with
the pin limits (build/flow/efpga_tile/views21), with ``repair_design`` at no
margin ahead of the hold buffers (``ECO_DESIGN_REPAIR=1
ECO_SLEW_MARGIN=0``), eight threads (``make top-eco-repair`` and ``make
top-eco-repair-report`` with ``TILE_VIEWS=build/flow/efpga_tile/views``,
whose content the temporary folder views21 equals):

.. code-block:: text

   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0036] Found 154 capacitance violations.
   [INFO RSZ-0038] Inserted 147 buffers in 180 nets.
   [INFO FLW-0988] ECO: 16 endpoints miss hold.          (top-20: 16)
   [INFO FLW-0980] ECO: 318 nets to route again, ...     (top-20: 54)
   [INFO FLW-0986] ECO: 713 routing markers, 29 of them on nets routed here.
   [ERROR FLW-0989] ECO: 29 markers on nets routed here, 12 allowed.

Run again letting 40 through, the ECO went on as top-20's did (one
endpoint to SLVT, setup +11.3 ps and hold +1.1 ps in its own session), and
the clearing stage routed the 37 marked nets again:

.. code-block:: text

   [INFO FLW-0929] ECO clear: 699 routing markers (713 after the ECO's route), 17 of them on the 37 nets routed here.
   [ERROR FLW-0930] ECO clear: 17 markers on nets routed here.

The 17 are cut spacing on V3 and V5 at the new buffers' pins in the spine
(x 106 to 116 um), one M3 short and two M3 end-of-line spacings against
VDD. The spine is the most crowded part of the die, and an ECO routes the
new buffers' nets among fixed wires there, so the ECO has no final
database. The report stage was run on the ECO's own database (29 markers
on its nets) to read the timing of the idea.

Timing of the ECO database
--------------------------

Flat timing (``make flat-timing`` on eco21's netlist and SPEF with tile-24,
``FLAT_WORK=build/own/top21``) and sign-off's first group on it
(``-D top_variant=eco21``, the views with the pin limits,
build/signoff/top21_main):

.. code-block:: text

   flat, worst setup by mode at SS     top-20      eco21
   func                                -201.4      -201.6 ps
   config                              -252.4      -252.8 ps
   shift and capture                    -53.8       +31.9 ps
     into u_tile_7 (cfg_data)           -53.8       +85.6 ps
     into u_tile_6                      -51.8       +87.7 ps
   hold at FF                       met, +1.7    met, +1.7 ps

   sign-off, first group (top21_main)
   PASS  slack        72 of 72: setup +15.2 ps, hold +1.0 ps
   OPEN  electrical   slew over at 3 pins (worst u_tile_7/cfg_data[30] 0.343 ns),
                      load over at 1 to 11 pins (worst u_tile_1/trk_out[28] 11.8 fF at FF)
   FAIL  routing      12 shorts, the ECO's markers
   PASS  the other 14 checks of the group

The shift miss is gone once the broadcast nets are buffered: the far
tiles gain 139 ps. ``repair_design`` ran at no margin on the ECO's
estimated wires, so a few pins stay just over their limits on the routed
ones. The func and config misses are not changed.

A new base on the views with the pin limits
-------------------------------------------

The top's flow from synthesis on the routed base tile's views, now with
the pin limits, in a work folder of its own, eight threads:

.. code-block:: text

   make top-final TOP_WORK=build/flow/efpga_top21 TILE_VIEWS=build/flow/efpga_tile/views \
     TILE_GDS=build/flow/efpga_tile/results/asap7/efpga_tile/eco/6_final.gds FLOW_CORES=8

   synthesis                 1_2_yosys.v identical to top-19's
   placement repair          213 slew and 523 capacitance violations,
                             1,399 buffers in 658 nets   (top-19: 206, 49, 740 in 181)
   repair after the tree     setup: no endpoint misses; hold: -3.9 ps left at
                             u_io_band/g_input[126].data_q   (top-19: -0.56 ps)
   global route              no overflow, 8.59% of the resources   (top-19: 8.60%)

Detailed routing was still running when this record was written, and
nothing after global route has been read.

What follows
------------

The repair belongs in the top's flow, where the placer and the router see
the buffers from the start: the new base above, taken through its route,
the ECO (whose repeater and net names in ``mk/top.mk`` must be read again
for it) and sign-off. The spine misses in func and config need a budget of their own at
the top (see the flat timing row in ``signoff/pending``); the pin limits do
not reach them, because the spine's slowest cells drive their rows with
transitions of 110 to 200 ps, under the limit.
