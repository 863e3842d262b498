=====================================================================
r18: the repair round's misses mended in sessions of their own
=====================================================================

Run r18 starts from r16's repair round on the routed wires (the ``eco``
stage's checkpoint, unchanged, input hashes equal) and runs the chain of
the flow at this record's commit with ``make engine-final`` on 12
threads. Three stages are new or changed:

- ``mend`` (``flow/eco/engine_repair.tcl``, the kit-update ECO's repair,
  with the frozen kit and no swapped cell): every net is estimated from
  placement with the round's extraction read over the estimates, so that
  only the repair's own new nets carry an estimate; ``repair_design``,
  setup repair without buffer removal, and hold repair at a 10 ps margin
  in both modes at SS, TT and FF; every cell that the repair leaves as it
  was is locked while the changed ones are placed; the wires of changed
  nets and of changed cells' neighbours are dropped and globally routed
  incrementally.
- ``mend_route`` (``flow/eco/engine_route.tcl``): the detailed route in a
  new session, five iterations, and the extraction.
- ``trim`` (``flow/engine/trim.tcl``) reads the mend route's checkpoint and
  keeps a clock move only if hold in both modes at every corner stays at
  or above its start or 0 ps (hold guard).

Mend and its route
==================

From the stage reports (``build/lrc_engine/mend/report.txt`` and
``build/lrc_engine/mend_route/report.txt``):

.. code-block:: text

    before repair: 6 pins over their slew limit; func hold WNS 7.3 / 10.0 / 3.1 ps at SS / TT / FF
    repair: 8 slew violations, 7 buffers; 149 hold buffers (BUFx2_ASAP7_75t_R)
    after repair, before routing: 156 cells added or changed, 312 nets to route again
    route: violations 9631, 883, 698, 13, 2, 2 over iterations 0 to 4, no DRT-1231
    routed and extracted: 0 pins over their slew limit
      func SS setup WNS 0.0 ps, hold WNS 11.2 ps
      func TT setup WNS 3.4 ps, hold WNS 14.4 ps
      func FF setup WNS 68.0 ps, hold WNS 2.3 ps

Unlike every route of the repair round's database in a later session
before it (r13's second round, r15, r16's edit), the route passed its
third iteration without DRT-1231, and the extracted result has no pin
over the slew limit. The wires of the mended nets were not compared with
r17's.

The trim made three of r16's seven clock moves (centre trunk and
south-west hub to SLVT, the root to SLVT); the four trunk moves no
longer lowered the cost by 0.3 ps. It ended at core skew 98.8 ps at SS
and 111.5 ps at FF in its own figures, partition pins up to 192.6 ps at
SS, and two setup Vt swaps. The hold guard refused no move.

Sign-off of r18 before the polish stage
=======================================

``make signoff-engine`` on r18's final database (27 minutes, ``-j 12``):
SIGNOFF FAIL, 27 checks pass, routing and electrical fail.

- electrical: every item passes (worst slew 286.8 ps at ``_60646_/A`` at
  SS, 274.9 ps at FF, against 320 ps); the check fails only because the
  pending row lrc_engine:electrical no longer covers a failure, so the
  row is removed.
- routing: one metal spacing on M3 between ``net6400`` and a VDD via stack
  at (26.849, 24.570) um, one of the route's two last violations.
- slack passes at every mode and corner (func setup 0 ps at SS, hold
  +7.0 ps at FF), clocks passes (port registers within 46.1 ps of their
  mean at FF), ir 2.12% on VDD, drc, lvs, rtl, equiv, gatesim and mutants
  pass.

Polish
======

The new ``polish`` stage (``flow/engine/polish.tcl``) reads the mend
route's ``drc.rpt``, drops the wires of each violation's signal nets
(``net6400`` and ``net16909``; the VDD grid and the clock leaf keep
theirs), and routes them again in a session of its own (``make engine-final`` on 12
threads, about 65 minutes; the first attempt was killed by the kernel for
memory while a sign-off ran beside it, and was started again alone).

.. code-block:: text

    2 router violations in build/lrc_engine/mend_route/drc.rpt
    Metal Spacing at (26.8410, 24.5530) - (26.8560, 24.5870) on Layer M3: net:VDD net:net6400; route again: net6400
    Metal Spacing at (23.0620, 27.9360) - (23.0990, 27.9540) on Layer M2: net:clknet_4_2__leaf_clknet_clk_core_region_west_south net:net16909; route again: net16909
    2 nets lose their wires
    route: violations 499, 442, 440, 8, 1 over iterations 0 to 4, no DRT-1231
    1 routing violations after 0 retries on DRT-1231

A router in a new session counts markers that the earlier route had
left (499 at its first iteration, as r16's record describes for r13's
database), so the polish route works over the whole die, not only the
two nets, and took five iterations. The spacing at ``net6400`` is gone;
the one left is the M2 spacing between the west-south clock leaf and
``net16909``, which sign-off's routing check did not flag on r18 before
the polish.

The final stage read no pin over the slew limit, functional setup 0.0
ps at SS and +71.5 ps at FF, and functional hold -8.7 ps at SS and -14.0
ps at FF in its own figures (r16's final read -8.9 and -13.0 ps, with
sign-off's slack passing; flat timing below).

Sign-off of r18
===============

``make signoff-engine`` on the polished final database (``-j 12``, 24
minutes, with ``make clock-report-engine`` and ``make flat-sta-engine``
beside it): **SIGNOFF PASS lrc_engine: 29 passed**; not applicable:
frozen, antenna, rebuilt, faults, record.

.. code-block:: text

    electrical  slew/func/SS  0 pins over; worst _60646_/A 0.2868 ns (at most 0.32)
                slew/func/FF  0 pins over; worst _62858_/B2 0.2749 ns
    routing     rules 0 violations; opens 0 of 59384 signal nets
    slack       setup/func/SS 0 ns; hold/func/FF +7.7 ps
    clocks      port_skew/func/FF/clk_core 45.6 ps (at most 50), core_rst_n_reg; 0 of 1864 over
    ir          drop/VDD 2.12% (at most 2.2), drop/VSS 2.07%
    power       642.4 mW on the workload at TT
    mutants     29 of 30, control 19 of 20

Own checks on r18's final files:

- ``make flat-sta-engine``: PASS at every mode and corner; functional
  setup 0.0, +7.0 and +69.5 ps and hold +11.9, +12.5 and +4.2 ps at SS,
  TT and FF; shift setup +442.7 ps at SS, hold +4.2 ps at FF.
- ``make clock-report-engine``: FAIL, core skew 101.2, 102.6 and 115.2 ps
  at SS, TT and FF against 100 ps (before the polish: 104.2, 102.4 and
  115.1 ps); trunk 187.5 to 192.8 ps, insertion 477.4 ps, partitions'
  trees 247.8 ps, control 311.8 to 326.1 ps. r16 read 99.4, 97.9 and
  112.4 ps: r18's trim did not take r16's four trunk moves, and the
  partitions' earliest sinks came 3 to 5 ps earlier.

- ``make scan-flush-engine``: PASS, 8 chains of 2,842 to 2,848 stages,
  22,775 flops. ``make metrics-engine``: PASS, SLVT 4.9% (2,845 of 57,912
  cells), channels 11.72 and 11.88 um. ``make withdrawn-engine``: none
  among 63,138 leaf instances.

Picture: ``img/r18_lrc_engine_final.png`` (r18's final database, clock
nets in dark red).

Reading
=======

The mend stages close electrical at the top without giving up slack,
clocks or ir, and the top passes sign-off. The flat skew is now over
100 ps at every corner. A trim that counts the flat report's offset of
the partitions' sinks would take the trunk moves back, and it can run on
the routed database without a route if the chain runs polish before
trim; neither was run. The ECO has not been carried from r18.
