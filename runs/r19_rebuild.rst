=====================================================================
r19: the partition and its ECO rebuilt from an empty build folder
=====================================================================

Run r19 rebuilds the partition from an empty build folder on a machine
whose build folder held nothing, with the flow of commit 83c78b8 (the
partition's flow and RTL are those of r11): ``make slice-final`` on 8
threads, then ``signoff run signoff/lrc_slice.toml -j 4 --record``, ``make
eco-slice`` (4 threads) and the ECO's sign-off, the project's own checks
of both, and ``make engine-final`` for the top, at a lower priority.

The partition
=============

Stage times of ``make slice-final`` (seconds, from each stage's
``runtime_s.txt``), 3 hours 21 minutes in all; the first 17 minutes
shared the machine with a CI run:

.. code-block:: text

    synth 85, scan 11, floorplan 12, pdn 44, taps 34, place 113, stitch 50,
    cts 228, grt 2867, drt 5955, eco 2549, final 112, gds 5, picture 10

r11's record gives its detailed route as 50 minutes; here it took 99.
Every figure is r11's. From ``build/lrc_slice/drt/report.txt`` and
``build/lrc_slice/final/report.txt``:

.. code-block:: text

    drt:   0 routing violations after detailed route
           func SS setup WNS 70.2 ps, hold WNS 47.9 ps; func FF hold WNS 11.0 ps
           13 pins over their slew limit
           cells 23387, cell area 3014.8 um2, utilization 53.1%
    final: clk_core insertion at SS over all 2527 sinks: min 197.1 ps, max 256.1 ps, mean 222.4 ps, skew 59.1 ps
           0 pins over their slew limit
           func SS setup WNS 74.2 ps, TNS 0.0 ps, hold WNS 49.0 ps
           func FF setup WNS 291.5 ps, hold WNS 11.8 ps
           shift SS setup WNS 987.4 ps; shift FF hold WNS 11.8 ps
           cells 23402, cell area 3016.5 um2, utilization 53.1%

Sign-off (``-j 4``, 26 minutes, beside the ECO and the top's flow):
**SIGNOFF PASS lrc_slice: 28 passed**; not applicable: frozen, antenna,
rebuilt, levels, faults, record. ``--record`` left runs/signoff.csv as it
was: every recorded figure equals the one recorded before.

The partition's ECO
===================

``make eco-slice`` on 4 threads, from r19's final database (start sha256
d8f84363...), beside the partition's sign-off and the top's flow: swap 18
s, repair 4,796 s (its detailed route of the 51 dropped nets took most of
it), final 170 s, GDS 7 s. Every figure is e1's
(doc/eco.rst, Changes and Figures):

.. code-block:: text

    8 withdrawn cells replaced in place (_28752_ to _28759_, ICGx1 to ICGx2_ASAP7_75t_R)
    after repair: 25 cells added or changed, 51 nets routed again, 0 routing violations
    184875 fill cells, 0 withdrawn cells
    clk_core insertion at SS over all 2527 sinks: min 200.9 ps, max 262.2 ps, mean 225.5 ps, skew 61.3 ps
    0 pins over their slew limit
    func SS setup WNS 54.9 ps; func FF hold WNS 12.0 ps; shift FF hold WNS 12.0 ps
    cells 23419, cell area 3018.2 um2, utilization 53.2%

``signoff run signoff/lrc_slice_eco.toml -j 4 --record`` (32 minutes):
**SIGNOFF PASS lrc_slice_eco: 29 passed**; not applicable: antenna,
rebuilt, levels, faults, record. runs/signoff.csv did not change.

Own checks
==========

Each ran on r19's final files, then on the ECO's (``make scan-flush-slice
flat-sta-slice clock-report-slice metrics-slice withdrawn-slice xcheck``
and their ``eco-`` twins, one after another): every one passed.

.. code-block:: text

    scan-flush-slice      PASS, 8 chains, 2495 flops, lengths 312 (7 chains) and 311
    flat-sta-slice        PASS at every mode and corner (shift FF hold +11.8 ps)
    clock-report-slice    PASS at every mode and corner
    metrics-slice         SLVT 409 of 23402 cells (1.7%), utilization 53.1%
    withdrawn-slice       8 withdrawn instances (ICGx1_ASAP7_75t_R)
    xcheck                PASS, 15 reset, 7 release and 400 idle cycles, 0 faults
    eco-scan-flush-slice  PASS, 8 chains, 2495 flops
    eco-flat-sta-slice    PASS at every mode and corner (shift FF hold +12.0 ps)
    eco-clock-report-slice PASS at every mode and corner
    eco-metrics-slice     SLVT 413 of 23419 cells (1.8%), utilization 53.2%
    eco-withdrawn-slice   0 withdrawn instances among 25820 leaf instances

``make views-slice`` then built and checked the partition's hand-off
views, frozen and ECO: "every view present and consistent" for each.

The top
=======

``make engine-final`` started at 03:42 on 12 threads at a lower priority
than the partition's work. Its placement reads WNS +51.2 ps at SS with
ideal clocks, r12's figure, from whose placement r13 to r18 descend. Stage
by stage it reached the clock tree at 04:11 (functional setup WNS 0.0 ps,
hold WNS +8.1 ps with estimates) and global route at 04:29 (after its
repair: functional setup WNS -28.1 ps at SS, hold +9.3 ps at FF on
estimates), and was in its detailed route, started at 04:29, when this
record was written. Those stages' figures were not compared with r12's
and r13's, whose records give other stages' figures. The chain did not
end in this session.

What this run shows
===================

The partition, its ECO and their sign-offs rebuild from committed files
on a machine with nothing in its build folder, to the figures of r11 and
e1. The whole ``make signoff`` did not run as one command: on this
machine the partition alone took 3 hours 21 minutes to GDS, and the top's
chain (r11's detailed route alone took 1 hour 40 minutes, and the frozen
top now routes four times: detailed route, repair round, mend and polish)
and both ECOs take longer than a session.

Picture: ``img/r19_lrc_slice_final.png`` (the partition's final layout,
as r11's).
