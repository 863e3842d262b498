==============================================================
r23: the top's core clock fed from a buffered trunk at CTS
==============================================================

Run r23 rebuilds the top's core clock tree in the tree stage
(``flow/engine/cts.tcl``, ``build_core_trunk`` in ``flow/engine/tree.tcl``)
and judges it on estimated wires at SS, TT and FF with
``make tree-estimate-engine`` (``flow/engine/tree_estimate.tcl``). Every
probe starts from the stitched checkpoint of the current flow (placement
WNS +51.2 ps, as r12) and runs the tree stage on 4 threads in a build
folder of its own. The probes were not routed.

Cause
=====

r11 to r18 fed each region of the top's registers from a hub in its
quadrant. The channel-west region's feed ran from the hub's input wire down
to the south-west hub and back, 229 um of wire, and its arrival grew at FF
relative to the partitions, whose trees are cells. Five edits on the routed
database (r14 to r18) kept that topology, and r18's routed core skew was
101.2, 102.6 and 115.2 ps at SS, TT and FF.

Design
======

The registers are sorted into the regions around the partitions as before,
and a region longer than 80 um with at least 100 registers is split at its
median. A buffered trunk of BUFx24 runs from the clock pin down the
vertical channel to the crossing of the channels and on to the south row,
along the horizontal channel to the west and east strips, up and down both
strips and along the north and south rows. Each region's root stands at its
registers' centroid and is fed from the nearest trunk buffer, at most
53 um away. The regions are then padded to the latest one's mean, first in
BUFx12 steps rounded down, then in BUFx2 steps rounded to the nearest. The
RAMs' clock pins hang one level above the leaf buffers. The partitions'
trunk is unchanged.

Probes
======

Figures at SS after the tree stage's balancing, on placement estimates
(``cts:`` lines of each probe's log):

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Core sinks (ps)
     - Finding
   * - v2
     - trunk buffers 60 um apart, 23 regions
     - 458.1 to 499.5
     - a trunk stage takes 37 to 45 ps, and the strips' feed arrives at 330 ps
   * - v3
     - buffers up to 160 um apart
     - regions 446 to 468 after one round
     - stopped after balancing
   * - v4
     - regions split at 45 um (43 regions)
     - 464.5 to 524.9
     - the trunk's end buffers carry four roots each and slow by 20 ps
   * - v5
     - v3, finer balance, RAM pins one level up
     - 426.2 to 497.5
     - coarse steps rounded to the nearest left regions 20 ps past the target
   * - v6
     - coarse steps rounded down, regions of 100 registers split
     - 426.2 to 478.3
     - kept

Estimates
=========

``flow/engine/tree_estimate.tcl`` reads a checkpoint at three corners and
adds the partition's own insertion at each corner, taken from its flat
clock report, to the partition pins' arrival. The core skew is over the
top's flops, the RAM pins and the partitions' sinks. The current tree
(r18's topology, rebuilt from the same stitched checkpoint in the previous
build) against v6:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Core skew SS / TT / FF (ps)
     - Insertion SS (ps)
     - Trunk SS (ps)
     - Port registers, farthest from their mean SS / TT / FF (ps)
   * - hub tree, tree stage
     - 106.5 / 94.2 / 87.3
     - 492.8
     - 189.6
     - 24.9 / 16.7 / 21.5
   * - hub tree, global route
     - 104.1 / 87.4 / 91.3
     - 505.3
     - 204.7
     - see ``estimate.txt``
   * - v6, tree stage
     - 100.5 / 90.6 / 86.1
     - 486.8
     - 189.6
     - 22.9 / 22.1 / 26.9
   * - v6, global route
     - not measured
     - not measured
     - 197.1 (the stage's own trim)
     - not measured

r18's routed figures were 101.2, 102.6 and 115.2 ps against the hub tree's
global-route estimate of 104.1, 87.4 and 91.3 ps, so the estimate reads
the hub tree's FF end 24 ps early.

The late end of v6 at SS is in three regions: ``west_north_2`` (the RAM
region, 437.6 to 486.8 ps, whose early end is the control-to-core transfer
flops), ``north_east_1`` and ``middle_north_2`` (477 to 481 ps, each behind
ten pad buffers). Balancing targets the latest region's mean at 459.4 ps,
and every region came out 8 to 15 ps later after the control tree, the
transfer branches, the partition trunk and legalization had followed.

Decision
========

The estimate does not show the core skew at 90 ps or less at SS, so v6 was
not routed. The flow keeps v6's tree, since it is better than the hub tree
at every corner on the same estimate. The next step is a last balancing
pass after legalization, aimed below the latest region, with padding taken
out of regions that come out late.

v6's global route routed with no overflow, and its stage trimmed the
partition trunk from 189.4 to 197.1 ps at SS. Its first run was stopped
for memory in the repair on global-route estimates. The second had not
ended its repair when this record was written, so v6 has no estimate at
global route.

Not run: the estimate at global route, detailed route, extraction and the
flat clock report of v6.
