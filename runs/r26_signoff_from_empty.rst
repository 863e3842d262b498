==============================================================
r26: make signoff from an empty build folder with the Vt swap stage
==============================================================

Run r26 starts ``make signoff`` from an empty build folder on commit
451320b, which adds the top's Vt swap stage (``flow/engine/vtswap.tcl``)
between the repair and final stages; commit c63ac57 and the commits after
it, up to the top chain's start, change that stage alone. The machine is
of the same kind as r24's and r25's (15 cores, 48 GB, Xeon at 2.0 GHz),
and its stages ran slower than r24's. The record below holds what had
ended when it was written.

Partition
=========

Stage times of the partition's chain on 8 threads (``runtime_s.txt`` of
each stage), against r24 and r25:

.. list-table::
   :header-rows: 1

   * - Stage
     - s
     - r24
     - r25
   * - synth, scan, floorplan, pdn, taps
     - 79, 11, 9, 39, 34
     - 79, 10, 13, 37, 38
     - 32, 7, 6, 18, 20
   * - place, stitch, cts
     - 120, 47, 162
     - 89, 46, 123
     - 56, 27, 77
   * - grt
     - 1,706
     - 1,368
     - 836
   * - drt
     - 5,168
     - 4,725
     - 2,217
   * - eco (repair on the routed wires)
     - 2,559
     - 2,230
     - 983
   * - final
     - 148
     - 131
     - 79

The chain took 2 h 48 min (06:29 to 09:17). The final database's figures
(``build/lrc_slice/final/report.txt``) equal r24's and r25's: setup WNS
+80.2 ps at SS, hold WNS +10.4 ps at FF, both modes; 23,389 cells,
3,015.4 um2, utilization 53.1%; core insertion 197.4 to 257.9 ps at SS
over 2,527 sinks, skew 60.5 ps. Its picture is byte for byte r24's
(runs/img/r24_lrc_slice_final.png). flat-sta-slice passed in the side
lane (69 s).

``signoff run signoff/lrc_slice.toml -j 3 --record`` (2,163 s)::

    SIGNOFF PASS lrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same 14 figures as r24 and r25 (runs/signoff.csv did not
change): setup slack 0.080185 ns, hold slack 0.010421 ns, 149.61 mW,
3,015.36 um2, wire 224,960 um. The partition's own checks in the side
lane passed: xcheck (2 s), metrics-slice (4 s), flat-sta-slice (69 s),
clock-report-slice (41 s) and withdrawn-slice (21 s; 8 ICGx1, as before).
scan-flush-slice runs in the top lane after the top's sign-off.

Top
===

The top's chain started at 09:17 after the partition's GDS, on the flow
of commit 4ef4c6e (the head when its make started). Checkpoints: scan
09:19, floorplan 09:20, place 09:33, stitch 09:34, cts 09:46, global
route 10:13.

The global route's report equals r24's and r25's: overflow 0; after its
repair on global-route estimates setup WNS -12.7 ps at SS (TNS -456.1
ps), hold WNS +6.0 ps at FF, one pin over its slew limit, partition pins
204.8 to 207.7 ps at SS, 56,213 cells, 9,695.7 um2, utilization 87.4%.
The detailed route started at 10:13 on 12 threads.

The detailed route's first pass took 36 min 34 s (cpu 6 h 50 min, peak
26.4 GB) and left 18,075 violations, against r25's 25,551 at the end of
its first pass; its second pass stood at 20,192 violations at 40% after
22 minutes when this record was written, at 11:22. On r24's pace the
detailed route ends at about 13:30 and the repair stage's own route about
an hour later.

Not run when this record was written: the rest of the top's chain (the
end of the detailed route, repair, Vt swaps, final and GDS), signoff-engine,
the top's own checks, both scan flushes, both ECOs, their sign-offs and
their own checks. ``make signoff`` was left running in the build folder;
every stage rebuilds on the content of its inputs, so a later ``make
signoff`` on the same folder resumes from the last finished checkpoint.
