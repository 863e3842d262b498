===============================
Langres-LRC integration notes
===============================

You place Langres-LRC as one hard block, ``lrc_engine``. The block holds four
copies of the hardened partition ``lrc_slice`` in a 2 by 2 grid, the
descriptor queue and generator table macros in a strip along its west edge,
and the egress buffer in a strip along its east edge. Its stream ports face
the DMA read engine on the west edge and the write engine on the east edge.
The clocks, resets, AXI4-Lite and scan ports enter on the north edge, and
the supplies arrive through bumps on M9.

The interface document specifies what you see at the ports. The
specification explains the design and derives the budgets that these notes
quote. Figures measured on the routed databases are kept in ``runs/``.

Views
=====

``make views`` builds the hand-off views of four databases: the frozen and
the kit-update ECO database of each level. Nothing of them is committed.
Each set lands in ``build/views/LEVEL/DATABASE/``, where ``LEVEL`` is
``lrc_slice`` or ``lrc_engine`` and ``DATABASE`` is ``frozen`` or ``eco``.
Build the databases first, since ``make views`` reads their final files and
stops with the make target that builds a missing one.

.. code-block:: sh

    make slice-final                   # the frozen partition
    make engine-final                  # the frozen top
    make eco-slice eco-engine          # the ECO databases
    make views

The top's flow picks the partition checkpoint that it reads when make
starts, so build the partition in a call of its own before the top, as
above.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Written by
   * - GDS
     - ``LEVEL.gds``
     - a copy of the final stage's stream
   * - LEF abstract
     - ``LEVEL.lef``
     - ``flow/common/view_abstract.tcl``, with every occupied layer bloated
       into obstructions. The partition's also blocks M1 to M5 over its
       whole outline.
   * - Liberty, SS, TT and FF
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``flow/common/view_timing.tcl``, one OpenROAD session a corner, from
       the final wires, with the func-mode SDC less its driving cells and
       derates. The top's models read the partition's models of the same
       database. The ECO's read the updated kit's Liberty.
   * - Netlist, without fill
     - ``LEVEL.v``
     - a copy of the final stage's netlist
   * - SPEF, SS, TT and FF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``flow/common/view_parasitics.tcl``, one extraction with the kit's
       rules, or the updated kit's for the ECO, written under each corner's
       name, since sign-off applies that one extraction at every corner
   * - SDC, func and shift mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - copies of ``constraints/``

``make views`` then checks each set with ``flow/common/check_views.py``:
every file is present, the pins of the abstract, the three timing models
and the netlist agree, the netlist holds no fill, the GDS holds the level's
outline and the three SPEF files are one extraction.
``make views-check-bad`` shows the check failing on a model with a pin left
out. The sets last built and checked so: both partition databases; the
frozen top from run r18 (1,363 signal pins in the abstract, 1,365 in each
timing model with the two clocks, 59,304 nets in each SPEF, every view
present and consistent); the top's ECO from run e2 (59,294 nets in each
SPEF). No set has been built from run e4, the ECO of r18, nor from a top
database of the committed flow. The figures below are those of r18 and e4
where a row names them, else of r16 and e2.

Each timing model holds one corner, written in a session of its own: with
several corners loaded, a fast model takes the slow corner's clock-to-output
delay and hides hold misses at the top.

The top's own flow reads the partition through its own copies of the
abstract and the timing models, under ``build/lrc_engine/views/``, made by
``make engine-views`` as described below.

Routed stages of the top
------------------------

The top's routed stages each read the previous stage's checkpoint and write
their own folder. The stage ``engine-repair`` repairs the clock and timing on
the extracted wires of the frozen flow and routes its changes in the same
session. It is not the ECO for the kit update. The Vt swap stage reads the
repair stage's checkpoint and the final stage reads the Vt swap stage's, so
``engine-final`` runs the detailed route, the repair, the Vt swaps and the
fill in turn.

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 36

   * - Stage
     - Make target
     - Folder
     - Files
   * - clock tree and its repair
     - ``engine-cts``
     - ``build/lrc_engine/cts/``
     - ``lrc_engine.odb``, ``lrc_engine.v``, ``tree.odb`` (before repair), ``report.txt``, ``timing.rpt``
   * - global route
     - ``engine-grt``
     - ``build/lrc_engine/grt/``
     - ``lrc_engine.odb``, ``report.txt``, ``timing.rpt``, congestion reports
   * - detailed route
     - ``engine-drt``
     - ``build/lrc_engine/drt/``
     - ``lrc_engine.odb``, ``report.txt``, ``timing.rpt``, ``drc.rpt``
   * - repair on the extracted wires
     - ``engine-repair``
     - ``build/lrc_engine/repair/``
     - ``lrc_engine.odb``, ``lrc_engine.spef``, ``report.txt``, ``timing.rpt``, ``drc.rpt``, ``swaps.txt``
   * - Vt swaps on the extracted wires
     - ``engine-vtswap``
     - ``build/lrc_engine/vtswap/``
     - ``lrc_engine.odb``, ``lrc_engine.spef`` (the repair stage's), ``report.txt``, ``timing.rpt``, ``swaps.txt``
   * - fill, extraction and stream
     - ``engine-final``
     - ``build/lrc_engine/final/``
     - the views above, ``lrc_engine.png``, ``report.txt``, ``timing.rpt``

Partition views
---------------

The abstract and the three timing views are written from the partition's
final database, ``build/lrc_slice/final/lrc_slice.odb``, in one OpenROAD
session each. Before the partition is routed they come from its placed
checkpoint, or from an earlier one if it is not yet placed. Each log in
``build/lrc_engine/views/`` names the checkpoint that its view was written
from.

The abstract carries the pins and blocks M1 to M5 over the whole outline of
the partition, so the top routes nothing across a partition below M6. Bus
bits are written with plain brackets, so that they match the timing views.

Each timing view holds one corner. It is written by ``write_timing_model``
from the routed wires of ``lrc_slice.spef`` with the clock propagated, so its
arcs include the partition's own clock tree. The view is constrained by the
partition's func-mode SDC without its driving cells and derates. It
therefore carries no on-chip variation of its own, and the top's SDC
derates its arcs. ``flow/engine/bus_liberty.py`` then groups the bus bits
into buses. No view is written for shift mode.

Kit views and macros
--------------------

The views refer to the kit's views in ``$FLOW_HOME/platforms/asap7`` and
copy none of them. You need the technology LEF
``asap7_tech_1x_201209.lef``, the standard-cell LEF
``asap7sc7p5t_28_L_1x_220121a.lef`` with its R and SL twins and the matching
GDS files, and the LEF and Liberty of
``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_64x64``. The kit
has no layout for these three macros, so their cells are empty in both GDS
streams. Their Liberty is typical only, so every timing figure that passes
through a macro is an estimate (specification, section Memories).

Constraints
-----------

The SDC files count time in ps and capacitance in fF, the units of the
kit's Liberty. They source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which counts every port delay from the mean clock arrival at the port
registers (specification, section Port budgets). A tool that reads them
needs that file. Each file propagates its clocks only when the Tcl variable
``clock_tree_built`` is 1. Set it before you read the constraints against a
netlist with its clock tree.

Power
=====

Both levels have one voltage domain with the supplies ``VDD`` and ``VSS``.
The partition's supply pins are its M5 straps, and the top joins them from
M6. The top's grid reaches up to M9, and it takes its supplies only from
bumps on M9.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Layer
     - lrc_slice (``flow/slice/pdn.tcl``)
     - lrc_engine (``flow/engine/power.tcl``)
   * - M1, M2
     - rails along the rows, 0.018 um wide
     - rails along the rows, 0.018 um wide
   * - M5
     - straps over the whole core, 0.12 um wide, a VDD and VSS pair every 2.976 um, 0.072 um apart. These are the block pins.
     - the same straps over the top's own rows and over the RAMs, whose rails are on M4
   * - M6
     -
     - straps 0.288 um wide, a pair every 4.32 um, 0.096 um apart. Over each partition they meet its M5 straps, and they are laid from the partition's own edge so that a VDD and VSS pair straddles its centre row.
   * - M7
     -
     - straps 0.544 um wide, a pair every 8.4 um, 3.656 um apart, and over each partition a pair every 4.2 um, 1.556 um apart
   * - M8
     -
     - straps 2.0 um wide, a pair every 6.105 um laid from the partitions' centre rows, so that a VDD strap runs 1.53 um below each centre row and a VSS strap 1.53 um above it
   * - M9
     -
     - straps 2.0 um wide, five pairs for each column pitch of the bumps, with the bump pads on one strap of each rail

The vias from M6 to M7 and from M8 to M9 are placed at a cut pitch of
0.078 um and 0.114 um, which keeps the via arrays within the cut spacing of
the kit's rule deck.

The top's M5 straps stop at the grid's halo of 1.08 um around each block,
so the rows stop 1.35 um from a block's top and bottom edges. Rows that
reach the halo line have a rail on that line with no via to M5. In run r10
the VDD rail of the last row under the northern partitions was fed only
from the strips at the die's west and east ends, 140 um apart, and dropped
21.8% at a clock buffer in the horizontal channel.

Static drop
-----------

Static IR drop is limited to 3% per rail, and the drops of the two levels
add. The limit is shared out between the levels as the table shows, and each
level's sign-off checks its own share. The specification, section Power,
derives the split and the bump pitch that the top's share needs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40

   * - Level
     - Share of the drop
     - Measured
   * - lrc_slice
     - 0.8%
     - 0.61% (4.26 mV) at 146.2 mW, sign-off of runs r10 and r11; 0.61% (4.27 mV) at 149.6 mW with the partition's own bench, release run r20
   * - lrc_engine
     - 2.2%
     - 2.12% on VDD and 2.07% on VSS at 641 mW, sign-off of run r12 (r11: 5.83% and 6.21%, missed)

Bump map
--------

Each bump is a pad on its rail's M9 strap, 12 um long along the strap and as
wide as the strap (2.0 um). It is a pin of the top's ``VDD`` or ``VSS`` port in the
database and the DEF. The bumps form columns along the M9 straps and rows
across them, and the VDD and VSS bumps alternate along each row, half a
column pitch apart. ``flow/engine/power.tcl`` divides the die into the
columns and rows, which keeps the pitch of each rail within the 38 um that
the top's share of the drop needs.

The sign-off feeds each rail only at its bumps, at seven points 2 um apart
along the strap under each pad, and not at every strap. The same stage writes these points
to ``build/lrc_engine/floorplan/lrc_engine.bumps.csv`` and as sign-off power
sources to ``lrc_engine.bumps.toml`` beside it. ``signoff/lrc_engine.bumps.toml``
is that file, committed, and the top's sign-off configuration includes it.
The drop figures of the top hold only when the chip feeds the block at
these bumps.

``scripts/bump_table.py`` writes the table below into ``doc/bump_map.rst``
from the stage's CSV file, and it fails on a missing or malformed file.
Run it again whenever ``make engine-floorplan`` has changed the bumps.
``python3 scripts/bump_table.py --check`` fails when the committed table
differs from the CSV file.

.. include:: bump_map.rst

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Pin
     - Function
     - func mode
     - shift mode
   * - ``clk_core``
     - core clock, 1.0 GHz
     - period 1000 ps
     - period 5000 ps
   * - ``clk_ctrl``
     - control clock, 500 MHz, rising edges aligned with ``clk_core``
     - period 2000 ps
     - period 5000 ps
   * - ``rst_core_n``
     - core reset, active low, asserted asynchronously
     - paths bounded to 1000 ps
     - paths bounded to 5000 ps
   * - ``rst_ctrl_n``
     - control reset, active low, asserted asynchronously
     - paths bounded to 2000 ps
     - paths bounded to 5000 ps

Both clocks must reach their pins with aligned rising edges, every second
``clk_core`` edge being a ``clk_ctrl`` edge. Paths between the two are timed
as related clocks and pass through no synchronizer. The constraints add
30 ps of uncertainty for setup and 10 ps for hold to every clock.

Each reset passes a two-stage synchronizer in its own domain. Its paths from
the pin are bounded to one period of its clock in place of an input delay,
and they have no hold check, because the synchronizer retimes the release.
The interface document, section Minimum length, gives how long each reset
must be held.

Clock trees
-----------

``flow/engine/cts.tcl`` builds the top's trees at the slow corner with the
steps of ``flow/engine/tree.tcl``.

#. The clock pins of the two RAMs and of the four partitions are taken off
   their nets, so that the tree builder does not give them trees of their
   own.
#. The tree builder builds the register trees of ``clk_core`` and
   ``clk_ctrl`` from LVT buffers, in clusters of at most 15 flops within
   25 um. The top has no clock gates (synthesis holds each register enable
   with an AOI22 in front of the flop), so each clock has one register
   tree. The root buffers are then moved beside their clock pins.
#. The clock nets above the leaves get a rule of double width and double
   spacing before any arrival is measured, since the estimates read it.
   Leaf nets keep the default rule, so that the router has room at the
   flops' pins.
#. Registers that the builder left on nets above the leaves move to the
   nearest leaf buffer, and every leaf buffer then moves to the median of
   its flops.
#. Each RAM clock pin is hung on a buffer of its own beside the nearest leaf
   buffer of its old net, fed from that leaf buffer's input. The pin then
   sits at the leaf level of the register tree.
#. A leaf whose flops arrive more than 95 ps before the latest core sink
   gets a BUFx4 in front of it, in up to three rounds, so that the top's
   core sinks fit the flat skew budget.
#. Buffers are added after the control tree's root until its latest arrival
   comes within 10 ps of 330 ps, inside its budget. Control-to-core
   transfers then need less hold padding, and core-to-control paths lose
   less setup.
#. The core-clock flops that capture data from the control domain move to
   early branches. Each branch is fed from the deepest net of the flops' own
   tree that arrives at least 30 ps ahead of a target, the control tree's
   mean arrival plus 10 ps, but no earlier than 15 ps after the floor of the
   previous step.
#. A trunk carries ``clk_core`` from a buffer beside its pin to a buffer
   between the four partition clock pins, and from there to one buffer in
   the channel beside each pin. Buffers are added after the trunk's root
   until its mean arrival at the four pins comes within 10 ps of a target.
   The target is the mean arrival at the top's core flops and RAM clock
   pins less the partition's own mean insertion, which is read from
   ``build/lrc_slice/final/report.txt``. It is never more than 5 ps under
   the trunk budget. The new upper nets get the double rule too.
#. Setup is repaired, then hold at the slow and fast corners in both modes.
#. After detailed route, the repair stage (``flow/engine/repair.tcl``)
   reads the detailed route's extraction and takes a delay buffer out of
   each region that routed late by a step (one BUFx12, 23.5 ps at SS) or
   more. A buffer beside each partition clock pin, sized with its new nets
   on placement estimates, brings the trunk just under its budget
   (``flow/engine/trunk.tcl``). When every size would carry the pins past
   the stage's target, the buffers come out again and each pin goes back
   on its trunk net as routed, which the report states with the pins'
   arrival. The
   core clock is then balanced at SS and FF by the Vt of its buffers, which
   changes no outline or pin. Each move speeds the branch of the latest
   sink or slows the branch of the earliest, one buffer or one buffer with
   every buffer below it, until the skew it estimates is 85 ps or no move
   lowers it, and the registers on port paths lie within 48 ps of their
   mean; a partition's sinks count as its pin's arrival plus the
   partition's own insertion from its report.
#. The same stage repairs slew, capacitance, setup and hold in both modes
   with the new nets on placement estimates, legalizes the new and changed
   cells between the locked ones, and routes every changed net and its
   neighbours' nets in detail, then the signal nets of the router's last
   violations once more. A route that ends with violations still writes
   the stage's checkpoint, and the count stands in the report and on the
   console as a miss, for sign-off's routing and drc checks to judge.
   Taking the double rule off the 90 nets that the router left
   in ``Rect Only`` violations (run r10) slowed the trunk by 33 ps and left
   five of them open, so that repair was withdrawn.
#. The Vt swap stage (``flow/engine/vtswap.tcl``) reads the repair stage's
   database and extraction, which a swap leaves valid, since a cell of
   another Vt has the same outline and pins. Each endpoint under 2 ps of
   setup at SS or FF gets the one cell on its worst path whose next faster
   Vt gains it most, and each driver of a pin over its slew limit its next
   faster Vt if that lowers the count of such pins. A swap is kept only if
   the functional hold at SS and FF stays at 2 ps or its value before the
   stage, whichever is lower, and the input ports' hold stays 2 ps above
   the difference between the port registers' mean clock arrival and the
   mean over the partitions' flops too, which flat timing takes as the
   reference of the port budgets, or at its start; a slew swap is kept
   only if it also leaves setup no worse where it fails. Registers and clock drivers keep their cells.
   What is left failing is written as a miss, and sign-off judges the
   database.

Inside the partition, ``flow/slice/cts.tcl`` builds one register tree of LVT
buffers in the same clusters and hangs each macro clock pin on its own
buffer beside the nearest leaf in the same way.

Clock budgets
-------------

The specification, section Insertion delay, derives the insertion and skew
budgets. All figures are at the slow corner unless the row says otherwise.
The measured figures name the run that gave them; runs/ keeps their records.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Budget
     - Measured
   * - ``clk_core`` insertion at every register and macro clock pin, both levels together
     - 590 ps, and 550 ps aimed at for freeze
     - 381.3 to 480.7 ps flat over all 22,703 sinks at SS, final (``make clock-report-engine``, r16; r13: 388.3 to 515.9 ps); partition flops 197.1 to 256.1 ps from their pin (r11)
   * - Trunk, ``clk_core`` pin to a partition clock pin
     - 200 ps
     - 192.6 to 195.9 ps final (``make clock-report-engine``, r16; r13: 202.0 to 207.7 ps, missed)
   * - Partition tree, clock pin to every sink
     - 300 ps
     - 250.6 ps, ``make clock-report-slice`` on r11
   * - Skew over all ``clk_core`` sinks, macros included
     - 100 ps
     - 99.4 ps at SS and 97.9 at TT; 112.4 at FF, missed (``make clock-report-engine``, r16; r13: 127.6, 127.1 and 128.2; r12: 113.6, 92.2 and 85.2 ps); 59.1 ps within a partition (r11)
   * - ``clk_ctrl`` insertion
     - 350 ps
     - 311.9 to 326.1 ps final (``make clock-report-engine``, r16)
   * - Mean ``clk_core`` arrival at the port registers, SS, TT and FF
     - planned at 500 ps at SS
     - partition: 195.7, 147.0 and 119.3 ps from its pin (r11); top: sign-off means 400.2, 316.4 and 270.7 ps (r16)
   * - Distance of any port register from that mean, at each corner
     - 30 ps
     - partition: 19.9 ps, sign-off port register skew of r11; top: 38.3, 36.0 and 46.1 ps at SS, TT and FF, all 1,864 port registers within 50 ps (sign-off of r16; r13: ``core_rst_n_reg`` at 54.0, 56.3 and 56.9 ps)
   * - Slew at every clock pin, typical corner
     - 60 ps
     - partition: 27.6 ps, sign-off of r11; top within the limit in sign-off of r11

The clock-pin slew limit is the sign-off's own. The DMA engines must clock
their registers on the stream, descriptor and completion ports within the
same distance of the mean arrival at each corner (specification, section
Port budgets).

Scan
====

The top has eight chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]`` through the elements below, in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Order
     - Elements
     - Clock
   * - 1
     - an eighth of the top's core-clock scan flops
     - ``clk_core``
   * - 2
     - chain ``i`` of ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3``, in turn
     - ``clk_core``
   * - 3
     - lockup latch ``scan_lockup_i`` (DLLx1_ASAP7_75t_L)
     - ``clk_core``, open while low
   * - 4
     - an eighth of the top's control-clock scan flops
     - ``clk_ctrl``

``flow/engine/stitch.tcl`` cuts each clock's flops into eight strips of
equal count from west to east. A chain runs north through the west half of
its strip and back south through the east half. The partition's eight chains
are cut the same way by ``flow/slice/stitch.tcl``, with their scan pins on
its south edge. The lockup latch holds the core data through the high phase
of ``clk_core``, so the control flops take data that changed half a shift
cycle after the core edge, whatever the skew between the two trees. The
stages of the reset synchronizers are the only flops off the chains.

Every scan flop is an SDFH cell that shifts through its only output, QN, so
each flop inverts the data that it passes on. The lockup latch does not
invert. The order of every chain is written by the stitch stages.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Each line
   * - ``build/lrc_engine/stitch/chains.txt``
     - chain, kind (``flop``, ``partition`` or ``lockup``), instance, and for a partition its chain
   * - ``build/lrc_slice/stitch/chains.txt``
     - chain, position (0 next to ``scan_in``), flop

``scan_en`` is not registered anywhere. It reaches the ``scan_en`` pin of
every partition, the scan enable of every top flop and the test enable of
every clock gate through buffers only, so all chains change mode in the
same cycle. Each clock gate takes the enable net of its nearest flop and
opens whenever the chains shift.

Shift mode
----------

In shift mode both clocks run at 200 MHz. The table gives the shift-mode
constraints. Every port delay counts from the mean clock arrival at the
port registers, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - lrc_engine
     - lrc_slice
   * - ``scan_en``
     - held at 1 by case analysis
     - input delay 2250 ps
   * - ``scan_in``
     - input delay 2250 ps from ``clk_core``
     - input delay 2250 ps
   * - ``scan_out``
     - output delay 2500 ps from ``clk_ctrl``
     - output delay 2500 ps
   * - Other data inputs
     - input delay 2250 ps from the clock of their port
     - input delay 2250 ps on ``rst_n``, ``fill_*`` and ``drain_*``
   * - Other outputs
     - output delay 2500 ps from the clock of their port
     - output delay 2500 ps on ``fill_*`` and ``drain_*``

These are 45% and 50% of the shift period. In func mode both levels hold
``scan_en`` at 0 by case analysis, and the top's scan ports take the
budgets of the stream ports. The top's constraints therefore time no path
from the ``scan_en`` pin in either mode. The partition's shift mode times
``scan_en`` from its pin into every flop and clock gate.

Floorplan
=========

The outlines below are printed by the floorplan stages of each level, in
``build/lrc_engine/floorplan/floorplan.log`` by ``flow/engine/floorplan.tcl``
and in ``build/lrc_slice/floorplan/report.txt`` by
``flow/slice/floorplan.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Level
     - Die (um)
     - Core (um)
   * - lrc_engine
     - 336.096 by 221.940
     - from 1.296, 1.080 to 334.800, 220.860
   * - lrc_slice
     - 133.000 by 98.010
     - 131.868 by 97.470, 0.540 um in from the west edge and 0.270 um in from the south edge (``flow/slice/settings.tcl``)

Blocks in the top
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 16 34 10 14

   * - Instance
     - Master
     - Box (um)
     - Orientation
     - Place
   * - ``u_slice0``
     - lrc_slice
     - 40.176, 116.928 to 173.176, 214.938
     - R0
     - north-west
   * - ``u_slice1``
     - lrc_slice
     - 184.896, 116.928 to 317.896, 214.938
     - R0
     - north-east
   * - ``u_slice2``
     - lrc_slice
     - 40.176, 7.038 to 173.176, 105.048
     - MX
     - south-west
   * - ``u_slice3``
     - lrc_slice
     - 184.896, 7.038 to 317.896, 105.048
     - MX
     - south-east
   * - ``u_gen_table.u_ram.u_macro``
     - fakeram_256x64
     - 2.376, 172.800 to 19.096, 214.800
     - MY
     - west strip, north end
   * - ``u_desc_queue.u_ram.u_macro``
     - fakeram_256x128
     - 2.376, 7.056 to 19.096, 91.056
     - MY
     - west strip, south end

The south pair is mirrored about the x axis, so every partition's clock pin
faces the horizontal channel, where the trunk reaches it. The vertical
channel runs from x 173.176 to 184.896 um and the horizontal channel from
y 105.048 to 116.928 um. Both RAMs face east, toward the logic of the west
strip. The rows keep 1.08 um from every block's sides and 1.35 um from its
top and bottom edges (see Power).

Pins
----

``flow/engine/pins.tcl`` gives each group of the top's ports a span of one
edge, and the placement stage places each pin within its span next to its
logic. Spans on the west and east edges count from the south, and spans on
the north edge from the west. The pins on the west and east edges are on M4
and M6, and those on the north edge on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Ports
     - Span (um)
   * - west
     - ``desc_*``
     - 1.08 to 31.04
   * - west
     - ``s_axis_tdata[511:256]``
     - 31.04 to 96.99
   * - west
     - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 96.99 to 124.99
   * - west
     - ``s_axis_tdata[255:0]``
     - 124.99 to 214.94
   * - east
     - ``m_axis_tdata[511:256]``
     - 7.04 to 96.99
   * - east
     - ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``, ``cpl_*``
     - 96.99 to 124.99
   * - east
     - ``m_axis_tdata[255:0]``
     - 124.99 to 214.94
   * - north
     - ``s_axil_*``
     - 1.30 to 39.18
   * - north
     - ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 41.18 to 70.18
   * - north
     - ``clk_core``, on the axis of the vertical channel
     - 178.54 to 179.54

The supply pins of the top are the bumps.

Inside the partition, ``flow/slice/floorplan.tcl`` places the pins in bit
order as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Ports
     - Layer
   * - west
     - ``fill_*``, ``fill_credit`` included, in the band between the two rows of macros
     - M4
   * - east
     - ``drain_*``, in the same band
     - M4
   * - south
     - ``clk_core``, ``rst_n`` and ``scan_en``, in the macro channel nearest the middle of the edge
     - M5
   * - south
     - ``scan_in`` in the macro channel west of the clock, ``scan_out`` in the one east of it
     - M5

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - Signals
     - Clock nets
     - Supplies
   * - lrc_slice
     - M2 to M5
     - M4 to M5
     - M1 and M2 rails, M5 straps
   * - lrc_engine
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, straps on M5 to M9, bumps on M9

The layers come from ``flow/slice/settings.tcl`` and ``flow/engine/session.tcl``,
and the sign-off holds each level to them. Over a partition the top routes
its signals on M6 and M7 only.

Kit-update ECO
==============

The kit update withdraws the x1 clock gates and the smallest drive of every
AOI and OAI function, and raises the wire capacitance of M1 to M7 by 8%.
The ECO of each level keeps its outline, its pins and their order, and its
macros (doc/eco.rst lists every changed cell). What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - lrc_slice
     - Frozen (r11)
     - ECO (e1)
   * - Outline, pins, macros
     - 133.000 by 98.010 um
     - unchanged
   * - Cells changed
     -
     - 8 ICGx1 swapped for ICGx2, 17 buffers added, none removed
   * - Setup at SS, TT and FF (func), ps
     - +74.2, +245.4, +289.4
     - +54.9, +238.4, +281.9
   * - Hold at SS, TT and FF, ps
     - +49.0, +25.0, +11.8
     - +50.2, +26.1, +12.0
   * - Tree from the clock pin at SS, ps
     - 250.6
     - 256.7
   * - Mean arrival at the port registers at SS, ps
     - 195.7
     - 199.8
   * - Static drop
     - 0.61%
     - 0.61%
   * - Power at TT in the workload
     - 146.2 mW
     - 146.4 mW

The partition's clock-to-output and setup arcs move by these few ps; take
its ECO timing models from ``build/views/lrc_slice/eco/`` and not the frozen
ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

      * - lrc_engine
     - Frozen (r18)
     - ECO (e4)
   * - Outline, pins, macros
     - 336.096 by 221.940 um, 1,363 signal pins
     - unchanged (sign-off's frozen check)
   * - Cells changed
     -
     - 68 buffers added, 19 cells changed Vt, none moved or removed
   * - Flat setup at SS, TT and FF (func), ps
     - 0.0, +7.0, +69.5
     - 0.0, +7.2, +65.4
   * - Flat hold at SS, TT and FF (func), ps
     - +11.9, +12.5, +4.2
     - +11.1, +7.5, +3.0
   * - Core clock insertion at SS, ps
     - 477.4
     - 485.8
   * - Control clock insertion at SS, ps
     - 326.1
     - 327.5
   * - Mean arrival at the port registers, worst register from it, ps
     - within 45.6 at every corner (sign-off)
     - 49.8 at FF (the trim stage's figure; e4's sign-off gave no
       verdict on it)
   * - Power at TT in the workload
     - 642.4 mW
     - not read (e2: 643.6 mW)

Your port budgets count from the mean clock arrival at the top's port
registers, as before. That mean is taken over the top's own registers, as
sign-off takes it; over every core sink, the partitions' flops included,
the mean is 17 to 19 ps earlier (e3's flat clock report: 17.3, 18.1 and
18.8 ps at SS, TT and FF). Flat timing across the hierarchy counts from
that earlier mean; since e4 the ECO's repair keeps 15 ps more hold on the
top's core input ports for it (doc/eco.rst, Flat reference of the port
budgets). With the ECO that mean moves later, at FF from
270.7 ps to 276.3 ps (sign-off's clocks check, r16 and e2). Take the top's ECO views from
``build/views/lrc_engine/eco/``. Neither top database is signed off
(README, Status).
