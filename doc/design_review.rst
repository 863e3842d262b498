=============
Design review
=============

The plan was reviewed before design work against the requirements alone. The
review worked concrete cases through the plan, in normal operation, at its
limits, on errors and mode changes, and against its budgets. Every fault below
has a failing case, and the plan was fixed for each. A second review of the
interfaces added rows S1 to S4.

The fix column says where the RTL now implements the fix. The last column
names the testbench run or the check that covers each row. Coverage marked
"planned" has not run yet. Bench results are from ``signoff run --only bench``
at both levels. The model self-test is
``python3 tests/model/test_model.py`` and the case generator is
``python3 model/gen_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reference FIFO listing assigns count + 1 and then count - 1 in one process, so a cycle with a push and a pop lowers the count. At one beat a cycle the count toggles between 0 and 1 while beats pile up, and the ingress drops to half rate, deadlocks or overwrites unread entries.
     - serious
     - The count is updated once a cycle as count + push - pop. Full is a count of 8, empty a count of 0, and the pointers wrap modulo the depth. The lane FIFO RTL implements this.
     - lane_fifo run, push and pop together at counts 0, 1, 7 and 8, and workload run at 64.000 bytes per cycle (both pass, bench at commit 3a656c0).
   * - R2
     - With a toggle handshake and separate resets, a core reset while a table write is pending made request equal acknowledge, so the write was answered OKAY and never done. A control reset alone completed the next write at once and lost it, and a core reset after an odd count of accesses replayed the last one.
     - serious
     - Each domain registers the other's synchronized reset and either reset clears both ends of the handshake. Core-side registers answer SLVERR while the core is in reset. The minimum reset length covers one full handshake. The RTL implements this. An access that the core finished just before its reset, without its acknowledge reaching the control domain, answers SLVERR although a table write may have taken effect.
     - resets run, each reset alone and both together at the minimum length in each of 16 cycles around a table access, in mid-traffic, from random starts, and an access in the first cycle after the reset (passes, bench at commit 3a656c0). The run found a hang after a control reset in the first cycle of a request, fixed in the handshake's core end.
   * - R3
     - A solve reads 32 table words while a profile rewrite takes hundreds of cycles, so a solve could mix old and new rows and report success. A 32-bit write would clear the other half of a word, because the macro has no write mask. An unloaded profile holds random data, and the XOR case trusts rows 12 and 13 whatever software wrote.
     - serious
     - A valid bit for each profile, cleared by any write and set by a commit that checks rows 0 to 13. The solver checks it before and after its load. Table writes are staged to 64 bits. An invalid profile gives status 3. The register block, generator table and solver RTL implement this.
     - profiles run with profiles.mem, a rewrite during a queued and an in-flight stripe and 32-bit writes to both halves of a word (passes, bench at commit 3a656c0). Model self-test, commit check (run, passes).
   * - R4
     - Without a stripe delimiter, a dropped shard 0 of stripe A lets shard 0 of stripe B complete A with wrong parities and success, and every later stripe is shifted. A 13-shard source mask does the same.
     - serious
     - The stripe bit in ``tuser[4]`` toggles per stripe. A broken stripe ends with a protocol error, and the engine discards beats up to the next toggle. The ingress RTL implements this.
     - protocol run, a dropped shard, an extra shard, a repeated index, an index outside the source set and TLAST off beat 63, each followed by good stripes (passes, bench at commit 3a656c0).
   * - R5
     - With every partition-edge signal registered on both sides, the top's ``scan_en`` register is itself on a chain, so a partition's scan enable would become chain data during shift and the partitions would change mode two cycles after the top.
     - serious
     - ``scan_en`` and the clocks are exempt from the register rule. ``scan_en`` is buffered to the partitions and timed in shift mode. The RTL passes ``scan_en`` to the partitions unregistered. The partition's flow stitches its eight chains with the clock gates' test enables on ``scan_en`` (run r05); the top's flow stitches its eight chains through the top's flops and chain i of each partition (runs r08 and r10).
     - scan shift simulation through every chain: passes on the partition's final netlist (runs r07 and r10) and on the top's netlist after its clock tree (runs r08 and r10) and its final netlist (run r11), 8 chains of 2,843 to 2,849 stages with 22,783 flops.
   * - R6
     - With fewer than four losses the host picks twelve of 13 to 15 survivors. A local parity whose six data shards are all sources adds nothing, so six of the thirteen choices for losses d0, d1 and d2 are singular, and a loss of d3 with L1 among the sources is reported unrecoverable.
     - serious
     - The selection rule of the interface document, the same rule in the model and the testbench, and status 4 for a singular source set. The solver RTL reports statuses 4 and 5.
     - rebuild_1, rebuild_2 and rebuild_3 runs, every pattern, and rebuild_4 run with deliberately singular sets (pass, bench at commit 3a656c0). Model self-test and case generator, all 696 one- to three-loss patterns of profile 0 recovered under the rule (run, passes).
   * - R7
     - The kit update withdraws the smallest drive of every AOI and OAI, but seventeen functions such as AOI222, AOI33 and OAI33 have only an xp33 drive. A swap-only ECO would leave them in place. The kit's Liberty adds three functions with only an xp5 drive (AOI322, OAI211, OAI221), so twenty are withdrawn whole.
     - serious
     - The ECO remaps those cells to other cells with new nets, and the freeze counts them so that its margins cover two-cell replacements.
     - the ECO's check that no withdrawn cell remains, on both levels' ECO databases, and the ECO sign-off (planned).
   * - R8
     - At 4.4 W/mm2 over a partition, scaling a reference point of 1.3% at 1.6 W/mm2 with 50 um bumps puts the top's drop near 3.6% at a 50 um pitch, above its 2.0% share and above the whole 3%.
     - serious
     - The split is 0.8% in a partition and 2.2% in the top, with bumps of each rail at 38 um or less fed along wide M8 and M9 straps. The bump map is in the integration notes and is the sign-off's source list.
     - sign-off ir check: the partition drops 0.61% against 0.8% (runs r07, r10 and r11); the top drops 5.83% on VDD and 6.21% on VSS from its bumps against 2.2%, missed (run r11); with r12's grid the project's estimate gives 2.19% and 2.09% (sign-off of r12: see runs/r12_full_pass.rst).
   * - R9
     - A beat counter reset by an early TLAST would make the next shard read word 0 while its previous write is still pending.
     - minor
     - The beat address wraps at 64 and TLAST never resets it. The ingress RTL implements this.
     - protocol run with the accumulator read-during-write assertion armed (passes, bench at commit 3a656c0).
   * - R10
     - Chains that pass from control-clock flip-flops, at most 350 ps of insertion, into core-clock flip-flops, about 550 ps, see about 200 ps of hold skew in shift mode.
     - minor
     - Each chain runs through the core flip-flops first, the partitions next and the control flip-flops last, with a lockup latch at each change of clock.
     - shift-mode hold in the top's sign-off -46.8 ps at FF and -15.0 ps at TT, missed (run r11, the same partition-to-top paths as in func mode); after r12's detailed route -10.0 ps at SS and -2.9 ps at FF in shift mode, and shift setup misses by 1709.2 ps at SS on scan_en's chained buffers (open); the scan shift simulation as for R5.
   * - R11
     - The plan called read-first the reference's convention, but the default of the Migen and LiteX memory ports is WRITE_FIRST.
     - minor
     - The accumulator wrapper follows WRITE_FIRST and the interface document states it. The pipeline never relies on it. The wrapper RTL implements this, with the assertion.
     - the wrapper's assertion that no read meets a write of its own word, armed in every testbench run (no run fails it, bench at commit 3a656c0).
   * - R12
     - With core sinks held at 440 ps or later by the skew limit and the control clock at 350 ps or less, every control-to-core bit needs 75 to 200 ps of hold padding. A 240 ps trunk budget also pushed core sinks later than the trunk needs.
     - minor
     - The trunk gets 200 ps, the core-side transfer registers hang on an early branch and their hold buffers are counted in the top's estimate.
     - after the top's tree, all 149 core-side transfer registers sit on early branches, with 90 hold buffers in front of them on 20 branches in run r10 and 73 on 19 branches in run r11; the top has no clock gates since run r09, so none stays behind one (tree stage). r08 had 85 of 94 on early branches with 77 hold buffers, 9 behind a shared gate.
   * - R13
     - The drain's credit loop of eight or nine cycles needs about eight beats of egress buffer, about 2,000 um2, which did not fit a 12 um east strip.
     - minor
     - The buffer holds 8 beats and the east strip is 18 um wide. The RTL spends a returned credit in the cycle it returns, so the loop is 8 cycles with 8 credits and the drain runs at one beat a cycle.
     - workload run for the egress rate (passes at 64.000 bytes per cycle, bench at commit 3a656c0). The placed east strip holds 2,183 um2 of cells in 3,718 um2 (run r02).
   * - R14
     - The top's macros were counted at Liberty area (2,064 um2) rather than LEF footprint (2,107 um2). Taps, tied write masks, three to five hold buffers per macro input and about 7,000 top flip-flops were missing from the estimate.
     - minor
     - LEF areas, 1% for taps and write masks tied high. The first synthesis put the top at 33,686 cells, because the egress buffer, the port buffers and the partition-edge stages were missing from its estimate, which is now about 34,000. The partition outline of 133 by 98 um reaches about 54% with the partition's synthesized area.
     - first synthesis of both levels (run, see the specification, section Size). Placement counts of both levels in runs r01 to r04.
   * - R15
     - The pivot fan-out, one GF(2^8) multiply and the XOR of a solver sweep come to about 0.87 to 0.95 ns at the slow corner in RVT, tight against 1 ns.
     - minor
     - The solver is built in LVT. The RTL adds a register after the pivot-row select that holds the pivot element times x^0 to x^7, so a sweep cycle is one AND-XOR multiply and the add.
     - placed timing of the top at the slow corner (runs r02 and r04, +50.1 and +61.8 ps; the solver is not on the worst paths). Routed and extracted (run r10, before the repair on the routed wires) the worst setup paths run from the drain edge's valid register to the egress buffer's enables, not through the solver; in run r11's sign-off the worst runs from a lockup latch to a scan input; after r12's detailed route the worst (-43.2 ps) runs from the input m_axis_tready to the egress data registers, the lockup latches standing beside the flops they feed.
   * - S1
     - An extra shard, a duplicated first shard or an error early in a first shard could leave the engine pairing later stripes with the wrong descriptors.
     - serious
     - The stripe bit toggles per stripe. After a stripe ends, beats with its bit are discarded and the first beat with the other bit starts the next stripe. The ingress RTL implements this.
     - review run, each case followed by good stripes that must pair with the right descriptors (passes, bench at commit 3a656c0).
   * - S2
     - A rebuild source mask with more than twelve bits, for example fifteen, leaves the solver without a square matrix, and the shard checks would accept a thirteenth shard as a source of the same stripe.
     - serious
     - A rebuild needs exactly twelve sources, one to four targets and no overlap. Any other gets status 2 and its stripe is consumed. The solver and ingress RTL implement this.
     - review run with descriptors.mem, a 15-bit source mask among others (passes, bench at commit 3a656c0). Model self-test, descriptor checks (run, passes).
   * - S3
     - A profile write during a commit scan could let the scan validate rows that changed under it, and a write during a solve's load could mix old and new rows.
     - serious
     - A write to a profile cancels its running scan and any queued commit of it, and a write that reaches the table up to the cycle of the load's last word fails that solve with status 3. The generator table and solver RTL implement this.
     - review run, a write to row 14 during a commit scan and a write during a load (passes, bench at commit 3a656c0).
   * - S4
     - Port budgets counted from the clock pin ignore the 500 to 590 ps of insertion inside the engine. A neighbour clocked at the pin time would then see the engine's port registers half a cycle late, and neither side could close without retiming.
     - serious
     - Budgets count from the mean clock arrival at the port registers. The neighbours clock their port registers within 30 ps of that mean at each corner, and the constraints use ``at_mean_arrival``.
     - the early sign-off's sdc check, which holds every port delay to at_mean_arrival (passes at both levels). Port register skew after the clock tree is planned.
