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
