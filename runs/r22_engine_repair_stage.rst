=====================================================================
r22: one repair stage on the routed top, routed in its own session
=====================================================================

After its global route the frozen top routed four times, each in a
session of its own: the detailed route, the repair round (``eco``), the
mend route and the polish route, with the trim between the last two.
Every detailed route in a new session first
counts the markers that the route before it left, over the whole die, and
works through them (r16: 912 markers by ``drt::check_drc`` on r13's repair
database; r18's polish route: 499, 442, 440, 8, 1 over iterations 0 to 4
for two nets). Each such route took 60 to 100 minutes (e4's route about
60, r18's polish about 65). The chain is now detailed route, one repair
stage, final and GDS.

The repair stage
================

``flow/engine/repair.tcl`` (``make engine-repair``, folder
``repair/``) runs in one OpenROAD session:

#. It reads the detailed route's checkpoint and that stage's extraction
   at SS and FF, and reads the functional constraints again, so that the
   port budgets count from the routed clock. It does not extract before
   its route, since extraction drops the router's patches, which the
   route would then report all over the block.
#. It starts an incremental global route and makes the clock edits of the
   old repair round: a delay buffer out of each region that routed late
   by a whole BUFx12 step, and a buffer beside each partition clock pin
   sized so that the pins arrive just under the trunk budget. The new
   nets are timed on placement estimates with the extraction read over
   them, as the mend stage did.
#. It balances the core clock by the Vt of its buffers with the trim's
   procedures (now in ``flow/engine/trim_common.tcl``), with the port
   registers aimed at 48 ps from their mean.
#. It repairs slew and capacitance, setup, and hold at SS and FF in both
   modes, as the mend stage did (the kit-update ECO's repair): scan_en
   released for slew and shift hold, buffer removal skipped, hold margin
   10 ps, 10% of the cells at most.
#. It locks every cell whose footprint and place are unchanged, legalizes
   the others, drops the wires of every net whose pins, footprints or
   places changed and of their neighbours within 0.6 um, and ends the
   incremental global route with congestion left to the detailed router.
#. It routes in detail, restarting on DRT-1231 as
   ``flow/engine/reroute.tcl`` does, up to 10 iterations; then the signal
   nets of the router's last violations lose their wires and are routed
   again, twice at most (the polish stage's step).
#. It writes the checkpoint before extraction, extracts with the kit's
   rules, reads the SPEF at each corner, reads the constraints again and
   writes ``report.txt`` with ``write_stage_figures`` (before repair, after
   the clock edits and after the route). A route that ends with
   violations writes ``violations.odb`` instead and stops the stage.

Where the old stages' fixes went:

.. list-table::
   :header-rows: 1

   * - Old stage
     - What it fixed
     - Now
   * - ``eco`` (``eco.tcl``, removed)
     - late regions' delay buffers, trunk buffer at the partition pins,
       repair of slew, setup and hold
     - repair stage, steps 2 and 4
   * - ``mend`` and ``mend_route``
     - slew pins at the west partition's edge (r18: none left), by
       placement estimates under the extraction and locked cells
     - repair stage, steps 2, 4 and 5 (``flow/eco/engine_repair.tcl`` and
       ``engine_route.tcl`` stay for the ECO chain)
   * - ``trim``
     - core skew and trunk by Vt, setup by Vt swaps
     - Vt balance in step 3; setup by ``repair_timing`` in step 4, since
       the stage routes its changes
   * - ``polish`` (``polish.tcl``, removed)
     - the route's last violations (r18: one M3 spacing to a VDD via stack)
     - repair stage, step 6
   * - ``edit`` (``edit.tcl``, removed)
     - not in the chain since r16
     - dropped

The clock is now balanced before the hold repair, not after it, so the
hold guard of the trim only has to hold hold where it stands before the
repair. Ending the incremental global route drops the wires of every net
on a cell whose master changed, Vt swaps included
(``GlobalRouter::updateDirtyNets`` destroys each dirty net's wire), so the
clock nets of the Vt balance are routed again on their own global routes.
The trim stage avoided that by never ending its incremental route; the
effect on the routed skew of routing those nets again was not measured.

``flow/engine/trim.tcl`` keeps its text for the kit-update ECO, with the
clock trace and the balance moved unchanged into two procedures
(``trace_core_clock``, ``balance_core_clock``) and the procedures it
defined into ``trim_common.tcl``. The ECO's trim stage reruns on its
changed input hash.

What was run
============

Nothing of the new stage. The probe's detailed route
(``build/probe_old/drt``) that the stage was to be tested on was started
again at 16:51 UTC and had not finished by 17:30, and free memory stayed
between 4 and 12 GB beside it and two other OpenROAD sessions, so no
session of the top was started beside it. The scripts were checked for
complete Tcl syntax (``info complete``), the moved trim code for
variables that the procedures neither set nor declare global, and
``make -n engine-final ENGINE_BUILD=build/probe_old`` for the new chain.
No figure, stage time or routing count of the repair stage exists yet.

To run it on the probe once ``build/probe_old/drt/lrc_engine.odb`` and
its ``lrc_engine.spef`` exist, with 28 GB free:

.. code-block:: text

    ENGINE_BUILD=build/probe_old ENGINE_LIBS=build/lrc_engine/lib \
    ENGINE_PLATFORM=/opt/orfs/flow/platforms/asap7 ENGINE_SLICE=build/lrc_slice \
    ENGINE_THREADS=8 ENGINE_SLICE_ODB=build/lrc_slice/final/lrc_slice.odb \
    ENGINE_SLICE_REPORT=build/lrc_slice/final/report.txt \
    nice openroad -exit -no_init -threads 8 -log build/probe_old/repair/repair.log flow/engine/repair.tcl

then ``flow/engine/final.tcl`` with the same environment.

Unchecked: whether one route in the repair session clears the markers
that the detailed route left (r18's mend route ended at 2, polish at 1),
the stage time against the four routes, and the skew after the balanced
clock nets are routed again.
