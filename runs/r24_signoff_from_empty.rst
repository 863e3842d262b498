==================================================================
r24: make signoff from an empty build folder, and the trunk probe
==================================================================

Run r24 starts ``make signoff`` from an empty build folder on this machine
(15 cores, 48 GB), on commit d2d03da with the top's grt, repair and trim
stages of commits dff0c82 and e5c094c (the partition's flow and the RTL as
at d2d03da). The partition's chain, its sign-off and its own checks ran to
the end. The session ended while the top's chain was in its global route,
and the top's chain was then resumed with ``make engine-final`` from the
partition's final database, each stage rebuilding on the content of its
inputs. The record below holds what had ended when it was written.

Partition
=========

Stage times of the partition's chain on 8 threads (``runtime_s.txt`` of
each stage), with only xcheck beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - s
   * - synth, scan, floorplan, pdn, taps
     - 79, 10, 13, 37, 38
   * - place, stitch, cts
     - 89, 46, 123
   * - grt
     - 1,368
   * - drt
     - 4,725
   * - eco (repair on the routed wires)
     - 2,230
   * - final
     - 131

The chain took 2 h 28 min (r19: 3 h 21 min with the global route routed
twice). Figures of the final database (``build/lrc_slice/final/report.txt``):
setup WNS +80.2 ps at SS, hold WNS +10.4 ps at FF, both modes; 23,389
cells, 3,015.4 um2, utilization 53.1%; global-route overflow 10 after
repair (r21: 10); core insertion 197.4 to 257.9 ps at
SS over 2,527 sinks, skew 60.5 ps.

``signoff run signoff/lrc_slice.toml -j 3 --record`` (2,192 s)::

    SIGNOFF PASS lrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

It renewed the lrc_slice rows of runs/signoff.csv: setup slack 80.2 ps
(74.2 in r20's record of r19's database), hold slack 10.4 ps (11.8),
power 149.607 mW (149.596),
cell area 3,015.36 um2 (3,016.49), wire 224,959 um (224,905).

The partition's own checks, each in the side lane on 3 threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - xcheck
     - PASS, 15 reset, 7 release and 400 idle cycles, 0 faults
   * - metrics-slice
     - PASS, SLVT 408 of 23,389 cells (1.7%), utilization 53.1%
   * - clock-report-slice
     - PASS at every mode and corner; tree 252.4 ps from the pin at SS
       (300), skew 60.5 ps
   * - flat-sta-slice
     - PASS at every mode and corner; func setup +80.2 ps at SS, hold
       +10.4 ps at FF
   * - withdrawn-slice
     - 8 ICGx1, each with a larger drive of its function
   * - scan-flush-slice
     - not run: it runs in the top lane after the top's sign-off

Top
===

The top's chain started at 18:31 after the partition's GDS: views to the
tree stage in 29 minutes. The global route, resumed in the next session,
took about 30 minutes on 12 threads: overflow 0, the partition trunk
trimmed from 189.4 to 197.1 ps at SS on placement estimates, and after
its repair on global-route estimates setup WNS -12.7 ps at SS (TNS
-456.1 ps), hold WNS +6.0 ps at FF, one pin over its slew limit, partition
pins at 204.8 to 207.7 ps at SS, 56,213 cells, utilization 87.4%
(``build/lrc_engine/grt/report.txt``).

The detailed route (20:25 to 23:00, 12 threads) ended with 0 routing
violations (25,411, 4,718 and 3,937 after iterations 0 to 2). On its
extraction at SS, before repair: setup WNS -71.1 ps (TNS -742.2 ps), hold
+3.3 ps; partition pins 180.0 to 183.6 ps, the top's flops 412.2 to
473.8 ps.

The repair stage then met the case that stopped ``make signoff`` at
commit d2d03da, and went on (``build/lrc_engine/repair/report.txt``)::

    trunk at SS: partition pins 180.0 to 183.6 ps, top's flops 412.2 to 473.8 ps, partition's own earliest sink 197.4 ps, target 197.0 ps
    trunk with BUFx2_ASAP7_75t_L: 209.0 ps
    trunk with BUFx3_ASAP7_75t_L: 205.8 ps
    trunk with BUFx4_ASAP7_75t_L: 212.6 ps
    trunk with BUFx4f_ASAP7_75t_L: 204.2 ps
    trunk with BUFx5_ASAP7_75t_L: 208.6 ps
    trunk with BUFx6f_ASAP7_75t_L: 202.3 ps
    no trunk buffer keeps the partition pins under the target of 197.0 ps; buffers taken out, pins back at 180.0 to 183.6 ps at SS

After the Vt balance of the core clock the stage's figures on estimates
were setup WNS -61.4 ps (TNS -262.9 ps) at SS and hold +5.7 ps at FF,
before its repair. It was in its own detailed route when this record was
written.

Not run when this record was written: the end of the top's repair stage,
its final stage and GDS, its sign-off and own checks, and both ECOs.

Trunk probe
===========

``make trunk-probe-engine`` (``flow/engine/trunk_probe.tcl``, 4 threads,
2 minutes) runs the repair stage's trunk balance
(``balance_partition_trunk`` in ``flow/engine/trunk.tcl``) on r24's
global-route checkpoint inside an incremental global route, against a
target 5 ps after the pins' late arrival, the least headroom at which the
repair stage puts the buffers in. Its report
(``build/lrc_engine/trunk_probe/report.txt``)::

    partition pins 196.9 to 197.2 ps at SS, target 202.2 ps
    trunk with BUFx2_ASAP7_75t_L: 220.6 ps
    trunk with BUFx3_ASAP7_75t_L: 216.9 ps
    trunk with BUFx4_ASAP7_75t_L: 223.5 ps
    trunk with BUFx4f_ASAP7_75t_L: 215.7 ps
    trunk with BUFx5_ASAP7_75t_L: 219.4 ps
    trunk with BUFx6f_ASAP7_75t_L: 213.9 ps
    no trunk buffer keeps the partition pins under the target of 202.2 ps; buffers taken out, pins back at 196.9 to 197.2 ps at SS
    nets as before: yes
    balance cells left: 0
    incremental global route ended

On placement estimates each size adds 16.7 to 26.3 ps, so whenever the
headroom is 5 ps or more but under about 17 ps no size fits. The buffers came
out, each partition pin is back on its trunk net with that net's pins as
before, and the incremental global route ended. The probe ran on
placement estimates, not on the detailed route's extraction
that the repair stage reads.

Picture
=======

``runs/img/r24_lrc_slice_final.png``: the partition's final database.
