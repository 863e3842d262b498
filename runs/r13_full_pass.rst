=====================================================================
r13: scan_en as a tree, and the repair on routed wires in two rounds
=====================================================================

Run r13 (flow of commit cfaf45d) rebuilt the top from its global route on 12 threads, on r11's
partition and r12's clock tree stage (``make engine-final`` reran grt, drt,
eco and final, since only their scripts changed). Three causes of r12's
misses were fixed where they arise.

- **scan_en's chains.** Placement's repair by slew had strung scan_en's 212
  buffers into chains across the die, up to 3.3 ns from the pin. The global
  route stage now removes them before the first route and buffers the net
  again with at most 40 loads a buffer. r13: 209 chained buffers became a
  tree of 1,087.
- **The repair on the routed wires did not run in r12.** Removing buffers
  inside the incremental route merged routed nets and stopped it with
  GRT-0703. It now runs in two rounds, one OpenROAD session each, and each
  round routes what it changed, writes its checkpoint and extracts. The
  functional repair keeps scan_en at its case value (with the shift
  constraints read once, their input delay on scan_en would otherwise time
  every scan flop in func mode).
- **DRT-1231.** The first try of round 1 stopped after 35 minutes of
  detailed route on two flops beside new buffers
  (``fill_data[136]_reg/SE``, ``u_completion.record_in_data_q[27]_reg/D``).
  The router works out each pin's access points again in every session, and
  a new neighbour can take the one where an old wire meets the pin. The
  Tcl error carries only the code, so the retry had no pin to act on.
  ``flow/engine/reroute.tcl`` now drops the wires of every net on changed
  cells and on the cells within 0.6 um beside them, reads the pins of a
  DRT-1231 stop from the router's messages, and starts again.

Round 1 also balances the clock on the routed figures:

- A region whose mean arrival at SS is one or more BUFx12 steps (23.5 ps)
  after the mean of all regions loses that many delay buffers. The last
  buffer's loads move to its input net, so no routed nets merge.
- A buffer beside each partition clock pin, sized on the routed wires,
  brings the trunk close under its 200 ps budget. r12's trunk was estimated
  at 204.3 ps and routed at 177.5 ps.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - global route
     - overflow 0; trunk trimmed from 189.4 to 197.1 ps (placement
       estimate); after repair setup -45.2 ps at SS, hold +10.5 ps at SS
       and +3.2 ps at FF, shift setup +1658.6 ps at SS (r12: -1539.7 ps);
       1,252 hold buffers; 57,718 cells, 87.6%
   * - detailed route, extracted
     - 0 router violations after 10 rounds; setup -13.2 ps at SS (TNS
       -213.2 ps; r12 -43.2 ps), hold -6.8 ps at SS and -0.5 ps at FF,
       shift setup +1663.7 ps; 18 pins over their slew limit; core flops
       386.5 to 514.0 ps at SS, partition pins 180.7 ps
   * - repair, round 1
     - south-west region lost one delay buffer (mean 473.8 ps against
       443.0 ps); the channel-west region, at 503.3 ps with no delay
       buffer, could not be brought back so; trunk buffer BUFx6f at each
       partition pin (196.7 ps before the new nets' wires); 151 nets
       changed, 778 nets of changed cells and their neighbours routed again,
       1 router violation left; extracted: setup 0.0 ps at SS, hold +7.3 ps
       at SS and +5.4 ps at FF, shift setup +1666.2 ps, 6 pins over their
       slew limit
   * - repair, round 2 (not kept)
     - 28 nets changed; its detailed route stopped on DRT-1231 at
       ``u_completion.record_in_data_q[27]_reg/D`` after two rounds,
       restarted once with 27 nets dropped around that pin, and ended its
       five rounds with 530 router violations. The flow now runs one round
       (``ENGINE_ECO_ROUNDS := 1``), and r13's final is filled from round
       1's checkpoint, which a one-round flow writes as its result.
   * - final, extracted
     - 223,418 fill cells; 57,756 cells, 87.6%; setup 0.0 ps at SS (TNS 0)
       and +68.2 ps at FF, hold +7.3 ps at SS and +3.1 ps at FF, shift
       setup +1666.2 ps at SS; 6 pins over their slew limit; core flops
       388.3 to 515.9 ps at SS, partition pins 201.9 to 207.6 ps, control
       311.9 to 326.1 ps; clock-pin slew at most 47.0 ps

Sign-off and own checks
=======================

.. list-table::
   :header-rows: 1

   * - Check, on r13's final files
     - r12
     - r13
   * - sign-off slack (``--only``)
     - open: setup -44.2 ps at SS, hold -8.6 ps, shift setup -1708.4 ps
     - every timing item passes; the one failing item is the pending row
       that covered it, now removed
   * - sign-off electrical (``--only``)
     - 26, 19 and 18 pins over 320 ps at SS, TT and FF
     - 6, 4 and 4 pins, worst 492.8 ps at ``_49212_/A``
   * - sign-off routing (``--only``)
     - pass
     - pass (6 of 6 items), although the first round's detailed route reported
       one violation
   * - ``make flat-sta-engine``
     - FAIL: func setup -27.2 ps, hold -8.6 ps, shift setup -1838.8 ps
     - PASS at every mode and corner: func setup 0.0, +1.0 and +66.1 ps
       at SS, TT and FF, hold +7.3, +10.0 and +0.6 ps; shift setup
       +438.6 ps at SS
   * - ``make clock-report-engine``
     - FAIL: skew 113.6 ps at SS, 92.2 at TT, 85.2 at FF
     - FAIL: skew 127.6, 127.1 and 128.2 ps; trunk to ``u_slice0`` 202.1 ps
       against 200 at SS; insertion 515.9 ps (590), partition trees 248.1
       ps (300), control 326.1 ps (350) hold

The whole sign-off of r13 (``signoff run signoff/lrc_engine.toml -j 12
--record``, 28 minutes) gave:

.. code-block:: text

    FAIL  clocks       13 of 16 items passed, 1435 s
            fail port_skew/func/SS/clk_core: 0.054047 ns (at most 0.05), core_rst_n_reg/CLK at 0.4694, mean 0.4154; 1 of 1864 port registers over
    PASS  ir           2 of 2 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 1664 s
    SIGNOFF FAIL lrc_engine (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``: setup slack 0 ns, hold +5.4 ps,
641.1 mW, IR drop 2.12% (14.8 mV). ``core_rst_n_reg`` hangs on a leaf of
the channel-west region (431.7 ps on the same leaf in r12), and the
pending row ``lrc_engine:clocks`` now lists it. The own checks on the same
files: ``make scan-flush-engine`` PASS (8 chains of 2,842 to 2,848 stages,
22,775 flops), ``make metrics-engine`` PASS (SLVT 4.5%, channels 11.72 and
11.88 um), ``make withdrawn-engine`` none among 62,982 leaf instances.

The clock misses
================

The clock tree stage is r12's, unchanged. The upper clock nets routed
slower in r13 than in r12: the net from ``wire8084`` to ``wire8083`` took
18 ps more, and the nets from the hubs to the region drivers 15 to 20 ps
more, with the 1,087 scan_en buffers and 1,252 hold buffers now in the same
channels. Before the repair the channel-west region's flops spread from
496.8 to 514.0 ps at SS, 60 ps after the mean of all regions, and that
region has no delay buffer that the repair could take out. Its driver,
``clkbuf_clk_core_region_channel_west``, sees the tree's worst input slew,
193.0 ps at SS (r12's worst was 142.3 ps, at the south-west driver), so the
long net from the south-west hub to it wants a repeater or a stronger
driver. That is the next change.

The trunk buffer beside each partition pin was sized on the detailed
route's wires to 196.7 ps, and after its own nets and the rerouted
neighbours were extracted the pins arrived at 201.9 to 207.6 ps. The
sizing has to allow for that, or be done in a round of its own.

Pictures: ``img/r13_lrc_engine_routed.png`` (the final database, clock
nets in dark red).
