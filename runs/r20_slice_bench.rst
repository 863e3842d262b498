=====================================================================
r20: the partition judged by its own port-level bench
=====================================================================

A release of the partition judges its mutants and coverage by the bench of
its design file alone, and an extra bench does not count there. Until this
run the partition's design file named the top's bench, with the partition
at ``dut.u_slice0``, and the release runs of the frozen partition and of its
ECO failed on mutants alone:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed
            fail all: 83.3 % (at least 85), 25 of 30 caught

The five survivors invert one product bit of the multiply-accumulate array
(``lrc_mac_array``, lines 38 and 41). At the top every stripe is exactly
twelve shards, each product bit is flipped once for every shard, and the
twelve flips cancel in every drained word, so no stimulus at the top's
ports shows them. The partition's port-level bench, which sends stripes of
1, 2 and 3 shards, caught all five as an extra bench.

Change
======

``designs/lrc_slice.json`` now names ``lrc_slice_bench``
(``tests/partition/lrc_slice_bench.sv``) as the partition's bench, with six
runs: workload, fills, banks, stall, fifo and reset. The ``[[extra_bench]]``
entry that named it in ``signoff/lrc_slice.toml`` and
``signoff/lrc_slice_eco.toml`` is removed, since it would run the same
bench twice. The top's design file and bench are unchanged, so the top
still tests all four partitions where they stand.

The new workload run sends eight stripes of twelve shards with random data
and random coefficients for every shard, one beat a cycle against eight
credits, and drains each bank at one read a cycle from the cycle after its
last credit while the next stripe fills the other bank. It checks that
every cycle of the fill returns a credit, that the last drain returns 256
words in 256 cycles, and every drained word against the bench's model:

.. code-block:: text

    FIGURE fill_bytes_per_cycle 16.000
    FIGURE drain_bytes_per_cycle 16.000
    [cycle 6429] workload: 6144 beats in 6144 cycles, 2048 words drained and checked

The first gate-level run of the bench failed every run on the final
netlist, and the power check with it, because the bench held ``scan_out``
to zero, which is true only of the RTL:

.. code-block:: text

    BENCH FAIL scan_out is f3, tied low in RTL

Scan insertion drives ``scan_out`` from the last flop of each chain, and the
sign-off configuration lists the scan ports as inserted at layout. The
bench no longer judges ``scan_out``.

Runs
====

Each run wrote under ``build/h_slice_bench/``, on the partition's existing
databases (r19's final, which equals r11's, and e1's ECO), 4 threads:

- ``signoff run signoff/lrc_slice.toml --only lock,design,bench,mutants``:
  SIGNOFF PARTIAL, the four checks pass, mutants 30 of 30 and 20 of 20.
- ``signoff run signoff/lrc_slice.toml --only coverage,gatesim,power,ir``:
  coverage passed, gatesim failed on the final netlist and power and ir
  could not run, on ``scan_out`` as above.
- ``signoff run signoff/lrc_slice.toml --release -j 4`` (39 minutes):
  **SIGNOFF FAIL**, 28 checks pass, record fails.
- ``signoff run signoff/lrc_slice_eco.toml --release -j 4``: **SIGNOFF FAIL**
  (43 minutes), 29 checks pass (frozen among them), record fails on the
  same figures, power 149.88 mW against 146.38 mW.
- ``make ci-function`` on a clean clone of the repository with these
  files, in a build folder of its own: both levels pass lock, design, bench
  and mutants (SIGNOFF PARTIAL), the partition 30 of 30 and 20 of 20, the
  top's four checks as well.

From the frozen partition's release run:

.. code-block:: text

    PASS  bench        9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       11 of 14 items passed
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_drain_bytes_per_cycle, bench_fill_bytes_per_cycle
            fail measured: 6 recorded figures were not measured: bench_cycles, bench_encode_bytes_per_cycle, bench_lane_fifo_bytes_per_cycle, bench_rebuild_bytes_per_cycle, bench_steady_end_ns and 1 more
            fail power_mw: 149.6, recorded as 146.18 (within 2.92)

Record fails because runs/signoff.csv holds the figures that the top's
bench gave for the partition. A ``signoff run`` of both configurations with
``--record`` renews them; it was not run here.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Top's bench (r11, e1)
     - Own bench, frozen (r20)
     - Own bench, ECO (r20)
   * - Mutants, all modules
     - 25 of 30 at a release
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - Coverage, lines and branches
     - 100%, 100% (of the whole RTL)
     - 100%, 100% (139 lines, 45 branches of the partition)
     - 100%, 100% (the same)
   * - Gate-level runs
     - 22 of 22 (11 runs on both netlists, 4 starts each)
     - 12 of 12 (6 runs on both netlists, 4 starts each)
     - 12 of 12
   * - Power at TT
     - 146.2 mW (ECO 146.4 mW)
     - 149.6 mW
     - 149.9 mW
   * - Static drop, VDD and VSS
     - 0.58% and 0.61% (4.26 mV)
     - 0.58% and 0.61% (4.27 mV)
     - 0.58% and 0.61% (4.27 mV)
   * - Workload length
     - 10,353 cycles
     - 6,437 cycles
     - 6,437 cycles

The power rises by 3.4 mW, almost all in the logic (switching 6.9 mW
against 5.0 mW, combinational 7.8 mW against 5.1 mW), because the
coefficients are random where the top's encode uses the generator rows,
many of them 0 and 1, and the fill runs through nearly the whole run where
the top's workload reaches its steady state only after 1,625 ns. The
register files draw 137.1 mW against 136.6 mW.

Not run and open
================

- The top's sign-off takes each partition at its own run's power, so with
  the new figure the top draws about 4 x 3.4 = 14 mW more. Scaled from
  2.12% at 641 mW (r12), its static drop would read about 2.17% against
  2.2%. The top's sign-off has not been run with it.
- ``runs/signoff.csv`` was not renewed (no ``--record``), so both release
  runs fail record, and the partition's sign-off under ``build/signoff``
  still holds the top bench's figures.
- The partition's unit bench (``tests/unit/run_slice.sh``) was not run.

Record
======

``signoff run signoff/lrc_slice.toml -j 3 --record`` on r19's database
then passed with the partition's own bench and renewed its row of
runs/signoff.csv:

.. code-block:: text

    SIGNOFF PASS lrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same run for signoff/lrc_slice_eco.toml and the release runs after
both had not ended when this record was committed, so neither
configuration has a release verdict with the renewed figures.
