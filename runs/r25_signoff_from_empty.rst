==============================================================
r25: make signoff from an empty build folder on a new machine
==============================================================

Run r25 starts ``make signoff`` from an empty build folder on commit
d19859b (flow and RTL as at 99312ce; d19859b adds records, the pending
rows and flow/archive/r18, which make does not read), on a machine of the
same kind as r24's (15 cores, 48 GB) whose stages ran about 1.6 to 2.1
times faster. The record below holds what had ended when it was written.

Partition
=========

Stage times of the partition's chain on 8 threads (``runtime_s.txt`` of
each stage), with the side lane's xcheck beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - s (r24)
   * - synth, scan, floorplan, pdn, taps
     - 32, 7, 6, 18, 20 (79, 10, 13, 37, 38)
   * - place, stitch, cts
     - 56, 27, 77 (89, 46, 123)
   * - grt
     - 836 (1,368)
   * - drt
     - 2,217 (4,725)
   * - eco (repair on the routed wires)
     - 983 (2,230)
   * - final
     - 79 (131)

The chain took 1 h 12 min (06:30 to 07:42). The final database's figures
(``build/lrc_slice/final/report.txt``) equal r24's: setup WNS +80.2 ps at
SS, hold WNS +10.4 ps at FF, both modes; 23,389 cells, 3,015.4 um2,
utilization 53.1%; core insertion 197.4 to 257.9 ps at SS over 2,527
sinks, skew 60.5 ps.

``signoff run signoff/lrc_slice.toml -j 3 --record`` (1,322 s)::

    SIGNOFF PASS lrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same 14 figures that r24 recorded (runs/signoff.csv did not
change): setup slack 0.080185 ns, hold slack 0.010421 ns, 149.61 mW,
3,015.36 um2, wire 224,959 um.

The partition's own checks in the side lane passed: xcheck, metrics-slice,
clock-report-slice, flat-sta-slice and withdrawn-slice (8 ICGx1, as in
r24). scan-flush-slice runs in the top lane after the top's sign-off.

Top
===

The top's chain started at 07:42 after the partition's GDS. Checkpoint
times: floorplan 07:43, place 07:51, stitch 07:52, cts 07:59, grt 08:19,
drt 09:29.

The global route's report equals r24's: overflow 0; after its repair on
global-route estimates setup WNS -12.7 ps at SS (TNS -456.1 ps), hold WNS
+6.0 ps at FF, one pin over its slew limit, partition pins 204.8 to 207.7
ps at SS, 56,213 cells, utilization 87.4%.

The detailed route (08:20 to 09:29, 12 threads) ended with 0 routing
violations after 25,551, 4,891, 3,952, 202, 19, 3, 3 and 0 over its
iterations (r24: 25,411, 4,718 and 3,937 after the first three), so the
route is not the same as r24's although its input is. On its extraction
(``build/lrc_engine/drt/report.txt``): setup WNS -52.6 ps at SS (TNS
-243.1 ps), hold +6.9 ps at SS and +3.7 ps at FF; partition pins 180.2 to
183.7 ps at SS.

Repair stage (``build/lrc_engine/repair/report.txt``). Before repair, with
the constraints read again over the routed wires: setup WNS -52.6 ps at SS
(TNS -668.1 ps), 6 pins over their slew limit, the top's flops 411.5 to
474.2 ps at SS. No region was a whole delay step late, so no delay buffer
came out. The trunk balance met the case of commit d2d03da again and left
the trunk as routed::

    trunk at SS: partition pins 180.2 to 183.7 ps, top's flops 411.5 to 474.2 ps, partition's own earliest sink 197.4 ps, target 197.0 ps
    trunk with BUFx6f_ASAP7_75t_L: 202.3 ps
    no trunk buffer keeps the partition pins under the target of 197.0 ps; buffers taken out, pins back at 180.2 to 183.7 ps at SS

The Vt balance of the core clock took one move, the core trunk's root and
the 1,161 buffers below it from LVT to SLVT, which brought the top's flops
to 359.3 to 416.5 ps at SS and the flat core skew on the stage's estimate
from 96.7 to 82.5 ps at SS and from 90.1 to 72.2 ps at FF (cost 82.2 ps
against the aim of 85)::

    balance 1: clkbuf_clk_core_trunk_root and 1161 buffers faster (L->SL), cost 82.2 ps
    func SS setup WNS -43.4 ps, TNS -221.7 ps, hold WNS 17.7 ps, TNS 0.0 ps
    func FF setup WNS 137.6 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps

From the stage's log (``build/lrc_engine/repair/repair.log``): slew
repair put 20 buffers on 19 nets; setup repair found 38 endpoints and
ended at WNS 0.000 with 5 Vt swaps; hold repair put in 60 buffers (WNS
+10.0 ps on its estimate); 80 cells were added or changed and 56,213
locked. The stage's detailed route started at about 09:37.

The repair stage's detailed route ended with 0 routing violations (2,661
nets rerouted). On its extraction (``build/lrc_engine/repair/report.txt``):
setup WNS -3.3 ps at SS (TNS -10.5 ps), hold +16.4 ps at SS and +7.4 ps
at FF, 7 pins over the 320 ps slew limit (``_47291_/B`` at 323.8 ps to
``_47345_/A2`` at 320.8 ps), 56,293 cells, utilization 87.5%. Its worst
paths: ``s_axis_tdata[13]`` to ``u_ingress.u_port.entry_q[1][13]_reg/D``
(three hold buffers on the input, whose capture clock at 345.4 ps lies
below the port registers' mean of 394 ps), and
``u_drain_channel2.data_valid_reg`` to ``u_egress.data_q[5][231]_reg``
(-2.0 ps).

The final stage, GDS and picture were built from that checkpoint with the
flow of commit d19859b. ``signoff run signoff/lrc_engine.toml -j 11
--record`` on that final database::

    SIGNOFF FAIL lrc_engine: 27 passed; failed: slack, electrical

- slack: setup in func at SS, -4.1 ps at
  ``u_ingress.u_port.entry_q[1][13]_reg/D`` from ``s_axis_tdata[13]``,
  9 of 26,572 endpoints failing, 14.8 ps in all; hold passes.
- electrical: the same 7 slew pins, in func and in shift at SS.
- lvs, drc (1,157 s), equiv, levels and goals passed.

The run wrote its figures to runs/signoff.csv; they are not kept, since
the database fails. The lrc_engine rows there stay r18's.

The Vt swap stage (``flow/engine/vtswap.tcl``, ``make engine-vtswap``),
written against that failure, was started on the repair checkpoint; the
session ended before it wrote its report, and ``make signoff``, which
had gone on to the top's own checks and the partition's ECO, was cut off
with it. The build folder did not survive to the next session: no
database of r25 is kept. Run r26 rebuilds from an empty folder.
