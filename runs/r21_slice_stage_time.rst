=====================================================================
r21: the partition's global route and repair stage times
=====================================================================

In r19 the partition's global route stage took 48 minutes (2,867 s) and
its repair stage on the routed wires (``flow/slice/eco.tcl``, stage
folder ``eco``) 42 minutes (2,549 s), for 23,387 cells. Run r21 reruns
both stages from r19's own checkpoints (the clock tree's and the
detailed route's) on copies, on 4 threads with OpenROAD 26Q2, with a
time stamp before each step of the scripts. At 4 threads both stages
rebuilt r19's checkpoints byte for byte (equal SHA-256: global route
``22155ee5...``, repair ``1195f417...``), so the thread count changes
neither stage's result, and the stage reports are r19's line for line.

Global route
============

Almost the whole stage is two whole global routes, each spent in the
router's congestion rounds, which run on one thread. The first route ran
49 rounds, dropped the clock root's non-default rule and ran 50 more,
and ended at an overflow of 2. After the slew repair and its incremental
route, the stage routed every net again from scratch, 50 more rounds, to
an overflow of 12. From r19's log:

.. code-block:: text

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__15004_
    ...
    Total          1002855        389996           38.89%             1 /  0 /  2
    [INFO GRT-0303] Global routing runtime = 00:28:44
    grt: overflow 2 after the first route
    ...
    Total          1002865        392181           39.11%             2 /  0 / 12
    [INFO GRT-0303] Global routing runtime = 00:14:02
    grt: overflow 12 after repair

The second whole route served only its overflow figure. Its guides
replaced the ones that the slew repair had worked on, and r19's stage
report read 11 pins over their slew limit on them, where r21 reads none. The top's global route stage already routes once.

The fix routes once. The nets that the slew repair and the timing repair
change are routed incrementally, and each incremental route is run with
``-verbose``, which prints the same congestion table with the total
overflow that the stage reads. The overflow after the timing repair, the
guides that the detailed router follows, is judged against the limit of
100. The incremental routes write no congestion report file, so the
stage's error names the table in its log.

Cutting the first route's rounds was tried and dropped, because the
slew repair reads that route:

.. code-block:: text

    -congestion_iterations 5:  overflow 297 after the first route, over the limit, the stage stops
    -congestion_iterations 10: 4 clock nets lose their non-default rule, overflow 40,
                               repair_design mends 35 slew violations (49 with the full rounds)
    -congestion_iterations 20: 3 clock nets lose their rule, first route FF hold -15.2 ps,
                               204 hold buffers, skew at SS 78.3 ps (64.0 ps before)

Stage steps, from the time stamps, in minutes and seconds. The machine was
shared with other routes, so the first route's time varies with load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - r19, 8 threads
     - Before, 4 threads
     - After, 4 threads
   * - Session and views
     - not stamped
     - 0:22
     - 0:32
   * - First whole route
     - 28:44
     - 25:31
     - 23:43
   * - Slew repair and incremental route
     - not stamped
     - 2:07
     - 1:34
   * - Second whole route
     - 14:02
     - 14:57
     - none
   * - Timing repair and incremental route
     - not stamped
     - 1:01
     - 0:57
   * - Reports and checkpoint
     - not stamped
     - 0:20
     - 0:23
   * - Stage (``runtime_s.txt``)
     - 2,867 s
     - 2,671 s
     - 1,641 s

The committed script, run once more without time stamps
(``build/h_slice_time/grt``), wrote the same checkpoint (SHA-256
``72d8d32d...``) and report in 1,328 s, its first route taking 18:26 on a
less loaded machine.

The checkpoint changes. The guides of the nets that the repairs leave
alone are now the first route's, and the timing repair on them added 7
hold buffers where r19 added 11. From the stage reports
(``build/h_slice_time/grt_base`` and ``build/h_slice_time/grt_new``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure at global route, after repair
     - r19 (before)
     - r21 (after)
   * - Overflow of the guides
     - 12
     - 10
   * - Pins over their slew limit
     - 11
     - 0
   * - func SS setup WNS (ps)
     - +100.3
     - +107.0
   * - func FF hold WNS (ps)
     - +11.0
     - +13.3
   * - clk_core skew at SS over 2,527 sinks (ps)
     - 64.0
     - 62.4
   * - Cells, cell area
     - 23,387, 3,014.8 um2
     - 23,383, 3,014.5 um2

The slew repair itself is unchanged (49 violations, 18 cells resized,
74 buffers in 40 nets, as in r19).

Repair stage on the routed wires
================================

The stage's own work takes about two and a half minutes: reading the extraction, the
slew repair (15 buffers, one cell resized, 69 nets changed) and the
reports. The rest is one ``detailed_route`` call for 73 nets without
wires (24,545 keep theirs). The router runs its first three iterations
in its incremental mode, which skips every net that has wires, but each
of those iterations still builds a worker for every tile of the die. It redoes
pin access for all 25,803 instances, and routing the 73 nets among the
fixed wires left 746 violations that took seven iterations to clear.
From the 4-thread rerun (``build/h_slice_time/eco_base``):

.. code-block:: text

    probe: nets with wires 24545, without 73
    [INFO DRT-0267] cpu time = 00:16:30, elapsed time = 00:04:10      (pin access)
    violations 746, 192, 152, 36, 15, 15, 0 over iterations 0 to 6
    elapsed 18:01, 18:20, 5:01, 4:45, 2:57, 2:26, 17:23
    [INFO DRT-0267] cpu time = 04:00:23, elapsed time = 01:08:56

Reading wires back is not exact either. ``detailed_route`` on r19's
detailed route checkpoint, with no net changed and none to route, found
71 violations after its first iteration (16 minutes on 4 threads).

No step of ``eco.tcl`` could be cut without changing its result: the
extraction and report after the route are the stage's only check of the
repair, and the route is a single call. The stage took 4,558 s on 4
threads (r19: 2,549 s on 8) and is left as it is. The route runs only
when the slew repair changes a net, so the stage's time rests on the
pins that the detailed route leaves over their slew limit (13 in r19).
Whether r21's global route leaves fewer of them was not known when this
record was written, as noted below.

The kit-update ECO of the partition
===================================

The partition's ECO chain is start, swap, repair, final and gds
(``flow/eco/eco.mk``). It already has one repair and one incremental
route. ``slice_repair.tcl`` repairs slew and capacitance, setup and hold
in both modes in one session, locks every cell that the repair left
alone, drops the wires of the changed nets and routes them in one
``detailed_route`` call. The final stage only places fill, which has no
signal pin and needs no route. The partition's chain has no route or
trim stage of its own. Those stages belong to the top's chain, whose trim
changes only the Vt of cells. A Vt swap keeps the footprint and the pins,
so it needs no route either. Nothing in ``eco.mk`` or
``flow/eco/slice_*.tcl`` was changed.

Its one route costs what the frozen flow's repair stage costs, for the
same reason. In r19 the ECO's route of 51 nets took 72 minutes on 4
threads (``build/lrc_slice_eco/repair/detailed_route_0.log``: pin access
3:55, 787 violations after iteration 0, ``elapsed time = 01:11:42``). The
retry on DRT-1231 would call the router again, with its own pin access and
sweeps, but it did not fire in r19's ECO.

What was not run
================

- The detailed route of r21's global route was started on 4 threads
  (``build/h_slice_time/drt_new``) and was stopped in its fourth
  iteration to free memory for the partition's sign-off. Its first three
  iterations left 10,738, 3,097 and 2,791 violations (r19: 10,401, 3,012
  and 2,785). Its final violations, its slew pins and the repair stage
  after it were not seen.
  The final stage, the partition's sign-off, its own checks, and the ECO
  and its sign-off were not run on r21.
- Because the global route checkpoint changes, every later stage of the
  partition, its sign-off, and its ECO chain change too. r19's sign-off
  does not cover a rebuild with this script.
