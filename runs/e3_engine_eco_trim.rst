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

Every clock item passes; the check fails only on the pending row, which
is removed. The other 28 checks were not run on e3, nor were the ECO's
own checks (``make signoff-own-eco``), so e3 is not signed off, and the
ECO's flat clock report (engine-eco-flat-skew) stays at e2's figures. The
trim's own figures put the core skew at 97.9 ps at SS and 114.8 ps at FF
and the partition pins up to 200.0 ps at SS.

e3 starts from r16's final database, not from r18's, which the flow of
this commit makes the frozen top; the ECO of r18 was started and stopped
in its route (DRT-1231 in the third iteration, then a restart) to free
memory for the frozen top's polish route. ``make eco-engine`` rebuilds the
ECO from r18.

Picture: ``img/e3_lrc_engine_eco_final.png``.
