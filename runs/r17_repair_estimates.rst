=====================================================================
r17: the repair round on placement estimates, and a fed region
=====================================================================

Two changes to the top's repair round on the routed wires
(``flow/engine/eco.tcl``) were run from r13's detailed route with
``make engine-final`` on 12 threads: r17a with both, r17 with the first
alone. Neither database is kept. The repair round, trim and final stay
those of r16 (their scripts are back at commit 2d8f26c, and r16's
checkpoints are the top's final database).

The changes
===========

- **Estimates before the repair (r17a, r17).** Every net estimated from
  placement and r13's extraction read over the estimates, ahead of
  ``repair_design``, as the top's kit-update ECO repair does (run e2), so
  that buffers added at the west partition's edge are sized for their
  wires. Aimed at lrc_engine:electrical (six pins over the slew limit).
- **The channel-west region fed past its hub (r17a).** The region's
  driver fed from the hub feeder's output net (``wire8083``) through a
  chain of BUFx4f_ASAP7_75t_L, whose length was chosen on the routed
  wires as the one whose region mean came nearest the other regions'
  mean at SS and FF. Aimed at engine-flat-skew. The trim stage got a hold
  guard (a move is kept only if hold in both modes at every corner stays
  at or above its start or 0 ps).

r17a
====

The chain's choice, from the round's report:

.. code-block:: text

    region channel_west at 503.3 ps against the mean of all regions 443.0 ps with no delay buffer: fed from wire8083's output past clkbuf_clk_core_hub_south_west
      the other regions' means at SS/FF: 438.4/287.7 ps
      1 buffers: region means 338.7 214.1 ps, 99.7 ps at most from the others'
      6 buffers: region means 451.7 277.2 ps, 13.3 ps at most from the others'
      8 buffers: region means 494.5 301.2 ps, 56.2 ps at most from the others'
      kept 6 buffers BUFx4f_ASAP7_75t_L, 13.3 ps at most from the others' means

With the region's flops launching about 50 ps earlier, hold repair found
114 endpoints and added 183 buffers (r13's round: 5); 808 nets changed
and 1,614 lost their wires. The detailed route ended at 5 violations in
five iterations, but the extracted round read setup -508.8 ps at SS and
204 pins over the slew limit, worst 1,785.9 ps at ``_47421_/A1``. 36
nets have more than twice their capacitance of r13's detailed route
(``_31231_`` 6.7 to 67.0 fF, ``net3978`` 23.5 to 85.0 fF); the cells moved
by at most 2.3 um, so the added capacitance is wire: the rerouted nets
took long ways. The stage was stopped before the trim.

r17
===

Estimates alone: the repair found 31 slew violations and inserted 29
buffers, resized one cell and added 5 hold buffers; 286 nets changed and
667 lost their wires; the route ended at 1 violation. Extracted, the
round read 25 pins over the slew limit (r13's round: 6), worst 592.0 ps
at ``_47421_/B2``, and setup -17.3 ps at SS. The trim made r16's seven
clock moves (the hold guard refused none) and 16 setup Vt swaps, and
left skew 97.6 and 109.5 ps at SS and FF in its own figures. The final
stage read 25 slew pins and functional hold -8.5 ps at SS and -13.1 ps at
FF. Four nets have more than twice r13's capacitance (``net6485`` 14.2 to
49.1 fF, ``net4384`` 19.7 to 41.2 fF). The same nets near x 33 to 38 um, y
98 to 106 um, at the west partition's edge, are over the limit in r17 and
r17a.

Reading
=======

The estimates do not mend the slew nets in the frozen round, where they
did in the ECO's repair. The ECO's route drops every wire round its
changes and routes the whole die; the frozen round routes what changed
after an incremental global route that is allowed congestion, and the
nets at the west partition's edge that it reroutes come out longer than
their placement estimate. The next attempt is to route the frozen round
as the ECO routes, or to cap the incremental global route's detours
there. The sign-off of r17 was not run, since its own figures failed
on slew and hold. No own check was run on r17 or r17a.

Picture: ``img/r17_lrc_engine_final.png`` (r17's final database, clock
nets in dark red). The scripts of both runs are not in the repository;
the round's text above names each change.
