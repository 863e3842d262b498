==============
Kit-update ECO
==============

After sign-off the ASAP7 kit changes in two ways. It withdraws the x1 clock
gates and the smallest drive of every AOI and OAI function in every Vt, and
it raises the wire capacitance of M1 to M7 by 8%. The ECO absorbs both on
each level's frozen routed database, with the outline, the partition pins
and the macros fixed. No withdrawn cell may remain, and every target of the
specification, the clock insertion cap included, must hold under the new
capacitance. The frozen RTL and flow scripts stay as they are, so make still
rebuilds the frozen databases from the installed kit.

The partition ``lrc_slice`` has been carried through its ECO and signed
off. The top ``lrc_engine`` has been carried through its ECO (run e2) on the
frozen top's final database of run r16, placing the partition's ECO views.
The ECO is not signed off: e2 passes 29 checks of its sign-off and misses
one port register's clock arrival by 0.8 ps, and the project's clock report
fails it on the core skew at TT and FF and on one partition's trunk at SS.
Run e3 (runs/e3_engine_eco_trim.rst) keeps e2's route and runs the ECO's
trim with the port registers aimed at 48 ps and a hold guard; it passes
sign-off (SIGNOFF PASS, 30 checks; 44.2 ps at FF), and fails the project's
flat timing (hold -3.4 ps at FF on five input-port paths) and clock report
(skew 106.1, 103.2 and 118.2 ps).
The frozen top has since moved to run r18, which passes its sign-off.
Run e4 (runs/e4_engine_eco.rst) carries the ECO from r18 with two more
steps for the input ports' hold (below, Flat reference of the port
budgets): its own flat timing passes (hold +3.0 ps at FF) and its clock
report fails on the skew (101.6, 108.7 and 121.7 ps). Its sign-off was cut
off after 15 checks had passed, with slack, electrical and frozen among
them, and gave no verdict, so e4 is not signed off.

Updated kit
===========

``make kit-update`` runs ``flow/eco/kit_update.py``, which reads the
installed kit and writes the updated views under ``build/kit_update/``. It
never writes into the kit. The withdrawn list is derived from the kit's
Liberty by the rule of the freeze count (``scripts/withdrawn_cells.py``):
ICGx1 and the smallest drive of each AOI and OAI function, in each of the
L, R and SL flavours. That gives 29 cells per Vt and 87 in all. Twenty
functions have only that one drive (AOI222, AOI311, AOI32, AOI321, AOI322,
AOI33, AOI331, AOI332, AOI333, OAI211, OAI221, OAI222, OAI311, OAI32,
OAI321, OAI322, OAI33, OAI331, OAI332 and OAI333), so they leave the kit
entirely.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File under ``build/kit_update/``
     - Content
   * - ``lib/*.lib``
     - The 45 Liberty files that the flow reads (AO, INVBUF, OA, SIMPLE and
       SEQ for LVT, RVT and SLVT at SS, TT and FF), without the withdrawn
       cells. Their names match the flow's unpacked copies, so a stage reads
       them with ``KIT_COPY=build/kit_update``.
   * - ``lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef``
     - The cell abstracts without the withdrawn cells, 183 per Vt.
   * - ``cells/withdrawn.txt``, ``cells/kept_{L,R,SL}.txt``
     - Each withdrawn cell with its Vt, function, kind and the kept cell
       that replaces it in place (the next drive of the same function), or
       none for a function that leaves the kit. The kept cells of each Vt.
   * - ``setRC.tcl``
     - The flow's layer RC with the capacitance of M1 to M7, and the
       average signal and clock wire, times 1.08.
   * - ``rcx_patterns.rules``
     - The extraction rules with the coupling and fringe capacitance of
       every Metal 1 to Metal 7 table times 1.08. Resistance is unchanged.

The script prints every file with the cells it removed and every layer with
the values it scaled. It fails when the kit lacks a withdrawn cell or its
replacement in any corner or abstract, a layer RC line, or an extraction
table of M1 to M7. ``make kit-update-bad`` runs it on two doctored copies
of the kit and requires both failures:

.. code-block:: text

    kit_update: FAIL, corner SS Vt SLVT lacks withdrawn cell ICGx1_ASAP7_75t_SL
    kit_update: FAIL, setRC.tcl sets no capacitance for M4

Partition ECO
=============

The partition's ECO runs in four stages under ``build/lrc_slice_eco/``,
each a script in ``flow/eco/``. Every stage that times the design reads the
updated Liberty at SS, TT and FF and runs OpenROAD on four threads.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Stage
     - Script
     - Work
   * - start
     - (make)
     - Copies the frozen routed database, so that closure can rebuild it
       while the ECO runs, and records its SHA-256.
   * - swap
     - ``slice_swap.tcl``
     - Removes the fill and swaps each withdrawn cell for its replacement
       at the same place, then extracts the frozen wires with the updated
       rules.
   * - repair
     - ``slice_repair.tcl``
     - Reads those parasitics at each corner and repairs slew and
       capacitance, setup, and hold in both modes. Cells that the ECO did
       not touch are locked while the new and resized cells are legalized.
       The wires of every net whose pins, cells or places changed are
       dropped and routed again incrementally.
   * - final
     - ``slice_final.tcl``
     - Fills, writes the database, DEF and netlist, extracts with the
       updated rules and reports the clock and slack at every corner.
   * - gds
     - ``flow/common/stream_gds.py``
     - Streams the layout with the updated cell abstracts.

A function that leaves the kit whole has no replacement in place. The swap
stage stops on such a cell, because it needs a remap with new nets. The
partition's frozen netlist holds none.

Run the ECO and its checks as follows. ``ECO_SLICE_FROZEN`` names another
start database if you need one.

.. code-block:: sh

    make kit-update kit-update-bad
    make eco-slice
    make eco-withdrawn-slice eco-clock-report-slice eco-flat-sta-slice
    signoff run signoff/lrc_slice_eco.toml

The sign-off configuration ``signoff/lrc_slice_eco.toml`` includes the
partition's locked limits, extracts every corner with the updated rules, and
compares the ECO database with its frozen start. The outline, the pins and
their order, the ports, the logic and the place of every cell must stay,
except for the cells that it lists with their reasons.

Changes
=======

The partition's ECO (run e1, on the frozen database of run r11) changed 25
cells and removed none. Rebuilt from the same start by ``make eco-slice``
(four threads) in a later session, it gave the same netlist and DEF, byte
for byte (equal SHA-256), and the same change list and report. Its frozen netlist held eight withdrawn cells, all
ICGx1 clock gates, and no withdrawn AOI or OAI cell, so no function needed
a remap. The repair found no setup path to mend. The stage dropped the
wires of 51 nets and routed them again with 0 router violations. The
sign-off's comparison with the frozen start counts 17 cells added, 8
resized and moved, none removed, and 288 nets whose wires differ, because
the detailed router also reshapes wires next to the ones it routes.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

   * - Cells
     - Change
     - Cell after the ECO
     - Reason
   * - ``_28752_`` to ``_28759_`` (8)
     - swapped
     - ICGx2_ASAP7_75t_R
     - The kit withdraws ICGx1_ASAP7_75t_R. ICGx2 is one site wider, so the
       detailed placer moved each gate 0.5 to 4.0 um (x plus y) among the
       locked cells.
   * - ``hold9320`` to ``hold9325`` (6)
     - added
     - BUFx2_ASAP7_75t_R
     - Hold at FF fell under the 10 ps repair margin with the added
       capacitance, on paths into the multiply-accumulate array's data
       registers (worst 9.5 ps before repair).
   * - ``load_slew9311``, ``load_slew9314``, ``load_slew9315``, ``wire9309``,
       ``wire9310``, ``wire9312``, ``wire9313`` (7)
     - added
     - BUFx3 (SL), BUFx6f (L)
     - Slew came within the 10% repair margin of its limit on register-file
       write data and read address nets.
   * - ``load_slew9316``, ``load_slew9318``, ``wire9317``, ``wire9319`` (4)
     - added
     - BUFx2 and BUFx3 (L)
     - Slew came within the 10% repair margin of its limit on nets that fan
       out into the multiply-accumulate array.

Figures
=======

Setup and hold come from ``make flat-sta-slice`` on the frozen final files
(run r11) and ``make eco-flat-sta-slice`` on the ECO's (run e1), which reads
the updated Liberty and the SPEF that the final stage extracts with the
updated rules. The clock figures come from the matching clock reports at
SS. Slack is in ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Frozen (r11)
     - ECO (e1)
   * - Setup at SS, TT, FF in func mode
     - 74.2, 245.4, 289.4
     - 54.9, 238.4, 281.9
   * - Setup at SS, TT, FF in shift mode
     - 990.0, 1311.7, 1503.5
     - 964.3, 1289.9, 1482.7
   * - Hold at SS, TT, FF in both modes
     - 49.0, 25.0, 11.8
     - 50.2, 26.1, 12.0
   * - Clock sinks at SS (flops and macros), min to max
     - 197.1 to 256.1
     - 200.9 to 262.2
   * - Partition tree from the clock pin at SS (limit 300)
     - 250.6
     - 256.7
   * - Skew at SS over 2,527 sinks
     - 59.1
     - 61.3
   * - Mean arrival at the 311 port registers at SS
     - 195.7
     - 199.8
   * - Clock-pin slew, worst of the corners that the final stage reads (limit 60 at TT)
     - 34.5 (SS, FF)
     - 36.1 (SS, TT, FF)
   * - Pins over their slew limit
     - 0
     - 0
   * - Cells (without taps and fill)
     - 23,402
     - 23,419
   * - Utilization, SLVT share
     - 53.1%, 1.7%
     - 53.2%, 1.8%
   * - Router violations
     - 0
     - 0
   * - Withdrawn cells (``make withdrawn-slice``, ``make eco-withdrawn-slice``)
     - 8 ICGx1
     - 0

The flat budgets of the core clock (insertion at most 590 ps with the macro
pins and skew at most 100 ps over the whole engine) are judged at the top.
The partition's share of them is its own tree of at most 300 ps, which the
ECO holds with 43 ps to spare.

Sign-off
========

``signoff run signoff/lrc_slice_eco.toml -j 3`` on the ECO database of run
e1 passed 28 checks, equivalence with the frozen synthesized netlist, lvs,
drc, routing, slack, clocks and electrical among them. Its slack matches
the table above to 0.1 ps (setup +54.9 ps at SS, hold +12.0 ps at FF). The
extracted wire capacitance rose from 42.45 pF (r11) to 45.88 pF, which is
8.1% more. Power at TT is 146.4 mW and the static drop 0.61%. Two checks
failed in that run. The ``frozen`` check failed because the configuration
then also listed the added buffers, which the check does not count as
changes. With only the eight clock gates listed, ``--only frozen`` passed
(17 cells added, 8 resized and moved, none removed). The ``record`` check
failed because ``runs/signoff.csv`` has no row for ``lrc_slice_eco`` yet.
``make signoff-eco-slice`` then ran the whole configuration with
``--record`` on the same database: SIGNOFF PASS, 29 checks, with the row of
``lrc_slice_eco`` added to ``runs/signoff.csv``.

Top ECO
=======

The top's frozen netlist holds no withdrawn cell: every AOI and OAI cell is
an x1 drive or larger, and the top has no clock gate (``make
withdrawn-engine``, r16: none among 62,982 leaf instances). The top's ECO
therefore swaps nothing. It absorbs the +8% capacitance and places the
partition's ECO views. The swap and remap were exercised on a copy of
r11's top in which 47 kept cells were replaced by withdrawn ones of the
same function: 9 were resized in place and 38 remapped onto kept cells,
and sign-off's equiv of the result against the frozen netlist passes.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Stage
     - Script
     - Work
   * - start
     - (make)
     - Copies the frozen final database and netlist, and records their
       SHA-256.
   * - swap
     - ``engine_swap.tcl``
     - Checks the partition's ECO abstract against the placed partitions,
       removes the fill, swaps or remaps each withdrawn cell, and extracts
       the frozen wires with the updated rules.
   * - repair
     - ``engine_repair.tcl``
     - Times every net that it changes on placement estimates, with the
       updated extraction read over them, and repairs slew and
       capacitance, setup, and hold in both modes. Untouched cells are
       locked while the new and resized ones are legalized. The wires of
       every changed net, and of the nets on the cells within 0.6 um
       beside a changed cell (clock nets aside), are dropped and routed
       globally. The core input ports' hold is repaired a second time
       against a band of 15 ps (Flat reference of the port budgets).
   * - route
     - ``engine_route.tcl``
     - Routes in detail on 12 threads, restarting on DRT-1231 from the
       pins that the router names (``flow/engine/reroute.tcl``), and
       extracts.
   * - trim
     - ``flow/engine/trim.tcl``
     - The frozen flow's trim stage on the routed ECO database: balances
       the core clock by the Vt of its buffers and repairs setup by Vt
       swaps, with no wire changed, and writes a hold miss to its report
       and goes on. It aims the port registers at 48 ps from their mean,
       and keeps a move only if hold stays at or above its start or 0 ps
       and the input ports' flat hold stays above 2 ps by its estimate.
   * - vtswap
     - ``flow/engine/vtswap.tcl``
     - The frozen flow's Vt swap stage on the trim's database: endpoints
       under 2 ps of setup and pins over their slew limit get faster Vt
       cells, with no wire changed, while functional hold stays at 2 ps
       or its start and the input ports' flat hold as in the trim. What
       is left failing is written as a miss.
   * - final
     - ``engine_final.tcl``
     - Fills, writes the database, DEF and netlist, extracts with the
       updated rules and counts withdrawn cells, which must be none.
   * - gds
     - ``flow/common/stream_gds.py``
     - Streams the layout with the updated cell abstracts and the
       partition's ECO layout.

Run the top's ECO after the partition's:

.. code-block:: sh

    make eco-engine
    make signoff-eco-engine
    make eco-scan-flush-engine eco-flat-sta-engine eco-clock-report-engine \
        eco-metrics-engine eco-withdrawn-engine

Top changes
-----------

Run e4 (the ECO of r18, flow of commit cf966cc) swapped nothing, added
68 buffers, changed one cell's Vt in the repair and 13 clock buffers' and
five cells' Vt in the trim, and removed none. It moved no start cell, so
sign-off's comparison with the frozen start passed with no exception
listed. The stage wrote each changed cell to
``build/lrc_engine_eco/repair/changed_cells.txt`` and the trim's
``swaps.txt``; those files of e4 were lost with its build folder before
they were committed, so the cells are given by class, with the counts
read from the stage reports while the run went on.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

   * - Cells
     - Change
     - Cell after the ECO
     - Reason
   * - 41 hold buffers
     - added
     - BUFx2_ASAP7_75t_R
     - Hold under the 10 ps repair margin with the added capacitance, and
       the core input ports' hold under the 15 ps band.
   * - 27 buffers
     - added
     - BUFx12f and BUFx16f (R), BUFx4f and BUFx6f (L): 11, 4, 7 and 5
     - Slew and capacitance over their limits, or within the 10% repair
       margin, with the added capacitance.
   * - ``_44083_``
     - Vt
     - AND5x1_ASAP7_75t_SL
     - Setup at SS, the one endpoint that the repair found failing (as in
       e2).
   * - 13 clock buffers
     - Vt
     - the same buffers in another Vt
     - The trim's clock balance: five moves kept, each with hold and the
       input ports' flat hold guarded.
   * - five cells
     - Vt
     - the same functions in another Vt
     - Setup swaps of the trim stage.

Run e2 (from r16) changed 151 cells of the top and removed none
(``build/lrc_engine_eco/repair/changed_cells.txt`` and the trim's
``swaps.txt``). The route stage routed the dropped nets in six iterations
and left one router violation, which sign-off's routing check passes.
Sign-off's comparison with the frozen start passed with the two moved
drivers listed under ``except``; e4 moves no start cell, and the list is
empty since.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

   * - Cells
     - Change
     - Cell after the ECO
     - Reason
   * - ``hold18225`` to ``hold18337`` (113)
     - added
     - BUFx2_ASAP7_75t_R
     - Hold fell under the 10 ps repair margin at FF with the added
       capacitance, 113 endpoints.
   * - ``wire18193`` to ``wire18224`` and ``load_slew18192``,
       ``load_slew18204``, ``load_slew18206``, ``load_slew18220`` (33)
     - added
     - BUFx4f and BUFx6f (L), BUFx12f and BUFx16f (R)
     - Slew over its limit, or within the 10% repair margin, on 29 nets,
       among them the nets across the south-west partition that the
       frozen top's sign-off lists.
   * - ``wire18163``, ``wire18170``
     - resized, moved 0.054 um
     - BUFx3_ASAP7_75t_R
     - Drivers of two of those nets, BUFx2_ASAP7_75t_L before, one site
       wider after; listed under the sign-off's ``[frozen]`` except.
   * - ``_44083_``
     - Vt
     - AND5x1_ASAP7_75t_SL
     - Setup at SS, the one endpoint that the repair found failing.
   * - ``_71243_``, ``_71242_``
     - Vt
     - AOI22x1_ASAP7_75t_L
     - Setup at SS on ``m_axis_tdata[367]`` and ``[366]`` (-0.5 and -0.3
       ps), repaired by the trim stage.

Top figures
-----------

The frozen column is run r18 (sign-off and the project's checks on its
final files), the ECO column run e4 (the final stage's report and the own
checks named; its sign-off was cut off after slack, electrical and frozen
had passed). Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Frozen (r18)
     - ECO (e4)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - no verdict: 15 checks passed before it was cut off
   * - Flat setup at SS, TT, FF in func mode
     - 0.0, +7.0, +69.5
     - 0.0, +7.2, +65.4
   * - Flat hold at SS, TT, FF in func mode
     - +11.9, +12.5, +4.2
     - +11.1, +7.5, +3.0
   * - Flat shift setup at SS, shift hold at FF
     - +442.7, +4.2
     - +401.9, +3.0
   * - Sign-off's slack
     - passes; setup 0.0 at SS, hold +7.7 at FF
     - passes, 42 of 42 items
   * - Pins over their slew limit
     - none (worst 286.8 at SS)
     - none (sign-off's electrical passes)
   * - Flat core skew at SS, TT, FF (limit 100)
     - 101.2, 102.6, 115.2
     - 101.6, 108.7, 121.7
   * - Core insertion at SS (limit 590)
     - 477.4
     - 485.8
   * - Trunk to the partition pins at SS (limit 200)
     - 187.5 to 192.8
     - 191.7 to 197.2
   * - Control clock insertion at SS (limit 350)
     - 326.1
     - 327.5
   * - Worst port register from the mean (limit 50)
     - 45.6 at FF (sign-off)
     - 49.8 at FF (the trim's figure; sign-off's clocks check gave no
       verdict)
   * - Cells, cell area
     - 57,912, 9,795.9 um2
     - 57,980, 9,804.6 um2
   * - Router violations
     - 1 (sign-off's routing check passes)
     - 1 (not judged by sign-off)
   * - Withdrawn cells
     - none among 63,138 leaf instances
     - none in the final stage's count (``make eco-withdrawn-engine`` gave
       no result)

Flat reference of the port budgets
----------------------------------

The port budgets count from the mean clock arrival at the port registers.
The flow's sessions and sign-off take that mean over the top's own
registers, since the partitions are macros to them. The project's flat
timing takes it over every core sink, the partitions' flops included,
which arrive earlier: in e3's flat clock report the mean was 17.3, 18.1
and 18.8 ps earlier at SS, TT and FF (283.0 against 301.8 ps at FF). An
input port's hold is less in flat timing by that difference, and e3 failed
flat hold at FF by 3.4 ps on five ``s_axis_tdata`` paths while sign-off's
slack passed. Two steps of the ECO cover it since e4: the repair repairs the
core input ports' hold a second time with their minimum input delay
lowered by 15 ps (``ECO_INPUT_HOLD_BAND``), and the trim estimates the
difference from the partitions' reports and refuses a move that would take the input ports' flat hold below 2 ps,
or below its start where that is lower (``TRIM_INPUT_HOLD``). In e4 the
trim's estimate of that hold at FF was 3.0 ps and the flat timing read
+3.0 ps.

Top figures of e2 and r16
-------------------------

The frozen column is run r16 (sign-off and the project's checks on the
frozen final files), the ECO column run e2 (``make signoff-eco-engine`` and
``make signoff-own-eco`` on the ECO's final files). Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Frozen (r16)
     - ECO (e2)
   * - Sign-off
     - FAIL, 27 checks pass; electrical open
     - FAIL, 29 checks pass; clocks fails (one port register)
   * - Flat setup at SS, TT, FF in func mode
     - 0.0, +7.0, +69.5
     - 0.0, 0.0, +51.3
   * - Flat hold at SS, TT, FF in func mode
     - +7.3, +9.9, +5.4
     - +10.8, +12.6, +6.6
   * - Flat shift setup at SS, shift hold at FF
     - +438.2, +3.9
     - +405.5, +6.6
   * - Sign-off's worst setup and hold slack
     - 0.0, +5.4
     - 0.0, +8.6
   * - Pins over their slew limit at SS, TT, FF
     - 6, 4, 4 (worst 492.8)
     - 0, 0, 0
   * - Flat core skew at SS, TT, FF (limit 100)
     - 99.4, 97.9, 112.4
     - 98.2, 103.3, 118.4
   * - Core insertion at SS (limit 590)
     - 480.7
     - 485.7
   * - Trunk to the partition pins at SS (limit 200)
     - 192.6 to 195.9
     - 197.2 to 200.2
   * - Control clock insertion at SS (limit 350)
     - 326.1
     - 327.5
   * - Worst port register from the mean (limit 50)
     - 46.1 at FF
     - 50.8 at FF (``core_rst_n_reg``)
   * - Power at TT in the workload, static drop
     - 642.4 mW, 2.12%
     - 643.6 mW, passes (ir)
   * - Cells, cell area
     - 57,756, 9,783.0 um2
     - 57,902, 9,798.9 um2
   * - Router violations
     - 0
     - 1 (M2 spacing, a leaf clock net and a signal)
   * - Withdrawn cells
     - none
     - none among 63,128 leaf instances

The ECO keeps the frozen clock tree, so it keeps the frozen top's late
channel-west region, whose clock runs to the south-west hub and back over
229 um of wire. The added capacitance takes the skew at TT, the trunk to
``u_slice2`` at SS and ``core_rst_n_reg``, which lies in that region, over
their limits. The trim stage found no Vt move to mend them, and a trim
that aimed the port registers at 48 ps from their mean met that aim but
left hold at SS at -1.9 ps, and stopped (runs/e2_engine_eco.rst). With a
hold guard (a move is kept only if hold in both modes at every corner
stays at or above its start or 0 ps) the same aim was met in run e3 with
hold at +3.6 ps at SS in the trim's figures, and the ECO's trim stage now
runs with it.

``make signoff`` builds both ECO databases after the frozen ones and signs
them off with their own configurations. ``make signoff-own-eco`` then runs
the ECO twins of the project's own checks (``eco-scan-flush-*``,
``eco-flat-sta-*``, ``eco-clock-report-*``, ``eco-metrics-*`` and
``eco-withdrawn-*``) on the ECO's final files, with the updated kit's
Liberty and each level's SPEF extracted with the updated rules, into
``build/*_eco`` folders of their own. In run e2 every twin passes except
``eco-clock-report-engine``: 0 withdrawn on both levels, SLVT 1.8% and
4.9%, flat timing at every mode and corner, and scan flush of 8 chains at
each level (311 to 312 flops in the partition, 22,775 flops at the top).
