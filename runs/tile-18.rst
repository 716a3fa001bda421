tile-18: load splits on the capture paths (stopped before its route)
====================================================================

A fourth try at the tile's setup miss (-16.6 ps in func and config at SS,
tile-17). We read the worst path to each of the 59 endpoints that the ECO's
own session (the tile's func SDC, its routed SPEF) saw failing. On 58 of
them the slowest stage is an x1 cell with five or six loads:

.. code-block:: text

   worst stage on the path                     paths   output slew at SS
   a cone's last XNOR2x1 (6 loads)             39      80 to 96 ps
   a track port's OAI21x1 (5 loads)            19      95 to 113 ps
   a crossbar NOR2x2 (16 loads)                1       84 ps

On the worst path (``g_row[3].g_col[1]``, cone 0), the XNOR2x1 drives 7.5 fF
with 87 ps of slew, and the flop bank's inverter behind it takes 20 ps.

Two moves were tried in a session of their own on tile-17's final database:

- XNOR2x2 in place of the XNOR2x1: the slew falls to 39 ps, but the cell
  is slower inside (46.6 ps against 39.3), and the endpoint goes from -16.6
  to -14.7 ps.
- Load splits: every driver with five or more loads on a failing path keeps
  the loads that lie on one and gives the others to a BUFx2. On the worst
  XNOR2x1, three of its six loads are flop bank inputs that all miss
  (-16.6, -12.3 and -9.7 ps) and a fourth is a link cut at -1.4 ps, so the
  split takes only two loads off. In the ECO stage (``ECO_SPLIT_LOADS=5``)
  11 of 33 drivers were split, and the timer then read -94.4 ps and a TNS of
  -4,014 ps. Undoing a split by reconnecting the loads and deleting the
  buffer left the timer in a state that we did not trace, so the run was
  stopped before its route and the procedure was taken out again.

Neither move closes the miss. The capture segment needs fewer stages
between the switch-block cut and the flop bank, which is a change to the
RTL. The tile's final database stays tile-17's.
