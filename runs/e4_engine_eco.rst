=====================================================================
e4: the top's ECO of r18, with an input-port hold band and flat guard
=====================================================================

Run e4 is the kit-update ECO of the frozen top's final database of run
r18 (start database sha256 208fd3df...), built with ``make eco-engine``
on 12 threads with the flow of commit cf966cc, which adds two things to
e3's flow:

- ``repair`` (``flow/eco/engine_repair.tcl``) repairs the hold of the
  core input ports a second time with their minimum input delay lowered
  by 15 ps (``ECO_INPUT_HOLD_BAND``), then reads the constraints again.
  The session and sign-off take the port budgets' reference at the mean
  clock arrival over the top's own registers, since the partitions are
  macros to them; the project's flat timing takes it over the partitions'
  flops as well, which arrive earlier. In e3's flat clock report that mean
  was 17.3, 18.1 and 18.8 ps earlier at SS, TT and FF (283.0 against 301.8
  ps at FF), and five ``s_axis_tdata`` paths failed flat hold at FF by
  3.4 ps.
- ``trim`` (``flow/engine/trim.tcl`` with ``TRIM_INPUT_HOLD``) estimates
  that offset from the partitions' sink counts and means in their reports
  and refuses a clock move or setup swap that would take the input ports'
  hold below it plus 2 ps, or below its start when that is lower.

The records of this run are the stage reports and logs of that session,
as read while it ran. The machine was replaced before they were
committed, so the build folder, the run's picture and its report files
are lost; the excerpts below are the figures read from them then, not
copies of the files. The per-cell change lists (``changed_cells.txt`` and
``swaps.txt``) are lost with them and are given here by class.

Swap, repair and route
======================

- swap: no withdrawn cell in the start database, nothing swapped.
- repair (about 11 minutes): 69 cells changed, 138 nets to route again.
  Added: 68 buffers, 41 ``BUFx2_ASAP7_75t_R`` for hold, 11
  ``BUFx12f_ASAP7_75t_R``, 4 ``BUFx16f_ASAP7_75t_R``, 7
  ``BUFx4f_ASAP7_75t_L`` and 5 ``BUFx6f_ASAP7_75t_L``; changed in place:
  ``_44083_`` (AND5x1) from RVT to SLVT. No start cell moved.
- hold band: worst functional hold at FF 6.3 ps with the band before its
  repair, 10.0 ps after it.
- route (about 60 minutes): 6,739 violations at the first iteration, 1 at
  the last, no DRT-1231 retry.

Trim
====

- input ports' hold at the start: 30.9 ps at SS and 24.1 ps at FF, with
  the flat mean estimated 7.1 and 14.8 ps earlier.
- five clock moves kept, others refused by the guards; 13 clock buffers
  changed Vt.
- five setup swaps.
- port registers at most 30.8 ps (SS) and 49.8 ps (FF) from their mean:
  the aim of 48 ps was not reached at FF.
- input ports' hold at the end 19.7 ps at FF, with the flat mean
  estimated 16.7 ps earlier, so about 3.0 ps in flat timing.

Final
=====

The final stage's own figures: functional setup 0.0, +9.7 and +67.4 ps and
hold +11.1, +7.5 and +5.9 ps at SS, TT and FF; no pin over the slew limit;
57,980 cells, 9,804.6 um2 of cell area, 87.6% utilization with the
partitions as blocks; no withdrawn cell; 222,704 fill cells.

Own checks
==========

- ``make eco-flat-sta-engine``: PASS. Functional setup 0.0, +7.2 and
  +65.4 ps and hold +11.1, +7.5 and +3.0 ps at SS, TT and FF; shift setup
  +401.9, +858.5 and +1120.1 ps and hold +11.1, +7.5 and +3.0 ps. The
  trim's estimate of the flat input hold (3.0 ps) matched. e3 read -3.4 ps
  at FF.
- ``make eco-clock-report-engine``: FAIL. Core skew 101.6, 108.7 and 121.7
  ps at SS, TT and FF against 100; trunk 191.7 to 197.2 ps at SS (passes,
  e3: 200.2 ps), insertion 485.8 ps, control 327.5 ps. The late end is the
  channel-west region, as in r18 and e2.
- ``make eco-withdrawn-engine``, ``make eco-metrics-engine`` and ``make
  eco-scan-flush-engine`` were started on e4's final files; the machine
  was replaced before their results were read, so they are not run.

Sign-off
========

``signoff run signoff/lrc_engine_eco.toml -j 8 --record`` on e4 was cut
off with the machine. Before that, lock, design, size, structure, bench,
crossings, placement, parasitics, electrical, grid, corners, slack (42 of
42 items), coverage, equiv and frozen (6 of 6 items, with no exception
listed) had passed. The other checks (clocks, routing, drc, lvs, ir,
power, rtl, gatesim, mutants, levels and the rest) gave no verdict, and
runs/signoff.csv has no row of e4. e4 is not signed off.

Outcome
=======

e4 is the first ECO of the current frozen top and the first whose flat
timing passes. The flat skew miss stays, at FF 121.7 ps against e3's
118.2 ps. The ECO chain must be built again from r18 to read e4's
sign-off: ``make eco-engine`` then ``make signoff-eco-engine``.
