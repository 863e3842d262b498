==================================================================
e3: the top's ECO trim with the port registers' aim and a hold guard
==================================================================

Run e3 is run e2 (the kit-update ECO of r16's final database) with the
ECO's trim stage of this record's commit: the port registers aimed at
48 ps from their mean (``TRIM_PORT_LIMIT=48`` in ``flow/eco/eco.mk``) and
the hold guard of ``flow/engine/trim.tcl``. Its start, swap, repair and
route are e2's checkpoints, unchanged (start database sha256 8efd1386...,
r16's final). The trim ran on four threads in a session started by hand
with the stage's environment (the stage pins twelve; the trim reads
timing alone, so the thread count does not change its choices, which
was not checked by a second run); the final stage, the GDS and the
picture then ran with the commands of ``flow/eco/eco.mk`` by hand,
because the frozen top had moved on to r18 and ``make`` would have
rebuilt the ECO from it.

Trim
====

From the stage's report:

.. code-block:: text

    balance start at SS: core sinks 387.5 to 485.7 ps, skew 98.2 ps; port registers at most 40.1 ps from their mean of 433.2 ps
    balance start at FF: core sinks 244.7 to 359.6 ps, skew 114.9 ps; port registers at most 53.3 ps from their mean of 295.3 ps
    balance: hold floor 0.0 ps
    balance: clkbuf_0_clknet_clk_core_region_west_north and 202 buffers slower refused, hold -0.8 ps against 0.0 ps
    balance 1: clkbuf_clk_core_region_west_north and 0 buffers slower (L->R), cost 178.8 ps
    ...
    balance 7: clkbuf_0_clknet_clk_core_region_middle_south and 38 buffers slower (L->R), cost 134.8 ps
    balance end at SS: core sinks 397.9 to 495.8 ps, skew 97.9 ps, partition pins up to 200.0 ps; port registers at most 35.5 ps from their mean of 447.4 ps
    balance end at FF: core sinks 244.7 to 359.4 ps, skew 114.8 ps, partition pins up to 126.4 ps; port registers at most 48.0 ps from their mean of 300.5 ps
    45 clock buffers changed Vt
    8 cells changed Vt for setup, 2 endpoints left failing

The guard refused five moves. The final stage's own figures: functional
setup 0.0, +10.1 and +65.6 ps and hold +3.6, +13.7 and +8.0 ps at SS, TT
and FF; no pin over the slew limit.

Sign-off
========

The whole sign-off of e3 was started and stopped after six minutes,
when the frozen top's polish route, running beside it, was killed by the
kernel for memory. In its place ``signoff run signoff/lrc_engine_eco.toml
--only clocks,slack,electrical -j 1`` ran (output under /var/cache, not
kept):

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    FAIL  clocks       16 of 17 items passed
      port_skew/func/SS/clk_core  37.3 ps (at most 50), 0 of 1864 port registers over
      port_skew/func/TT/clk_core  29.7 ps, core_rst_n_reg
      port_skew/func/FF/clk_core  44.2 ps, core_rst_n_reg (e2: 50.8 ps)
      pending/*  nothing fails under the pending row lrc_engine_eco:clocks: remove the row

Every clock item passes; the check failed only on the pending row, which
is removed. The whole sign-off then ran with the row removed
(``signoff run signoff/lrc_engine_eco.toml -j 12 --record``, 26 minutes):
**SIGNOFF PASS lrc_engine_eco: 30 passed**; not applicable: antenna,
rebuilt, faults, record.

.. code-block:: text

    electrical  slew/func/SS 0 pins over; worst place3937/A 0.2927 ns (at most 0.32)
    clocks      port_skew/func/FF/clk_core 44.2 ps (at most 50), core_rst_n_reg; 0 of 1864 over
    slack       setup/func/SS 0 ns; hold/func/FF +8.5 ps
    routing     rules 0 violations
    ir          drop/VDD 2.12%, drop/VSS 2.07%
    power       643.5 mW on the workload at TT
    mutants     29 of 30, control 19 of 20

The trim's own figures put the core skew at 97.9 ps at SS and 114.8 ps at
FF and the partition pins up to 200.0 ps at SS.

Own checks on e3's final files (``make eco-clock-report-engine`` and
``make eco-flat-sta-engine``, run side by side; the other ECO twins were
not run on e3):

- eco-flat-sta-engine: FAIL. Hold at FF is -3.4 ps (TNS -22.9 ps, 5
  endpoints) in both modes, from input ports to the ingress registers
  (``s_axis_tdata[5]`` to ``u_ingress.u_port.entry_q[0][5]_reg``); setup
  0.0, +7.5 and +63.5 ps and hold +3.6 and +5.7 ps at SS and TT pass. e2
  read +6.6 ps at FF. The trim's aim slowed the region of those registers,
  and its hold guard judges hold with the partition's timing views at the
  flow's port constraints, not flat, so it let the flat input hold fall
  below zero.
- eco-clock-report-engine: FAIL, core skew 106.1, 103.2 and 118.2 ps at
  SS, TT and FF, trunk to ``u_slice2`` 200.2 ps at SS (e2: 98.2, 103.3
  and 118.4 ps, the same trunk).

So e3 passes the sign-off command and fails two of the project's own
checks; neither e2 nor e3 closes the ECO.

e3 starts from r16's final database, not from r18's, which the flow of
this commit makes the frozen top; the ECO of r18 was started and stopped
in its route (DRT-1231 in the third iteration, then a restart) to free
memory for the frozen top's polish route. ``make eco-engine`` rebuilds the
ECO from r18.

Picture: ``img/e3_lrc_engine_eco_final.png``.
