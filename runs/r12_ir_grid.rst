=========================================
r12: the top's power grid for static drop
=========================================

The sign-off of run r11 failed the top's static drop. The partitions draw
146.2 mW each of the top's 642 mW at the typical corner, and the worst node of
each rail lay at a partition's centre:

.. code-block:: text

   Total power      : 6.42e-01 W
   Worstcase IR drop: 4.08e-02 V
   Percentage drop  : 5.83 %        (VDD, u_slice0 at 106.392, 165.936)
   Worstcase IR drop: 4.34e-02 V
   Percentage drop  : 6.20 %        (VSS)

The top's share of the drop is 2.2%.

Cause
=====

The analysis reports a hard block at one node at its centre, and that node
joins every M5 supply pin of the block at the pin's centre row with 1 mOhm.
The whole 209 mA of a partition therefore enters the grid along one line
across its middle, on 44 pins of each rail, and not over its area. In r11 the
nearest M6 strap was 1.2 um from that row, so each 0.12 um M5 pin carried its
share through 4.6 Ohm of its own metal before it reached a via to M6.

``flow/engine/ir.tcl`` now repeats the sign-off's conditions: the kit's
resistance of each layer and via, the partitions at 146.2 mW, and a feed of
each rail only at the five points of each bump. On r11's placed database it
reads 5.83% on VDD and 6.20% on VSS, the figures of the sign-off. A solve of
the same resistor network at u_slice0 gives the worst drop on each layer, and
the difference from one layer to the next is where the drop accrues:

.. list-table::
   :header-rows: 1

   * - Drop of VDD between layers, worst partition
     - r11 grid (u_slice0)
     - r12 grid, M8 pairs at the bump rows (u_slice3)
   * - M5 pins from the centre row, and V5
     - 11.6 mV
     - 1.7 mV
   * - M6 and V6
     - 7.3 mV
     - 3.2 mV
   * - M7 and V7
     - 5.9 mV
     - 3.6 mV
   * - M8 and V8
     - 12.3 mV
     - 0.3 mV
   * - M9 mesh and bump feed points
     - 4.6 mV
     - 7.6 mV
   * - worst node
     - 41.6 mV
     - 16.3 mV

Each row is the difference between the worst nodes of two adjacent layers
over the partition, from a separate solve of the resistor network that the
analysis writes (``write_pg_spice``), so the totals run about 0.5 mV above the
analysis's own figures. In r11 the worst M9 node sat on a bump strap, and most
of the sideways drop to the bumps showed on M8. In r12 the worst M9 node lies
between bump columns, so the mesh's sideways drop shows on M9.

Fix
===

``flow/engine/power.tcl`` keeps the bump array (ten columns and six rows of
each rail, 33.6 by 36.96 um) and changes the grid as follows:

- The partitions' grid lays its own M6 straps from the partition's edge, at
  the same width, spacing and pitch as before, so that a VDD and VSS pair
  lies 0.192 um either side of the centre row.
- M8 and M9 straps are 2.0 um wide instead of 1.6 um. M9 has five pairs for
  each bump column instead of one.
- The M8 pairs are laid from the partitions' centre rows instead of the bump
  rows. Their pitch is the distance between the south and north centre rows,
  109.89 um, over 18 pairs, which gives 6.105 um, close to six pairs for each
  bump row. A VDD strap lies 1.53 um below each centre row and a VSS strap
  1.53 um above it, in both partition rows. With the pairs at the bump rows,
  the nearest VDD strap lay 2.1 um from the south centre row and 1.2 um from
  the north one. The spacing of 1.05 um keeps to the deck's 1 um beside long
  edges.
- The partitions' grid lays M7 straps at a pitch of 4.2 um instead of 8.4 um,
  the width and spacing rules unchanged, and joins them to M8.

The grid passes ``check_power_grid`` on both rails on the placed database. The
grid with the M8 pairs at the bump rows passed it on the floorplan too, and the
final grid has not been checked there. The bump table is unchanged. The M7 straps over the
partitions take 26% of M7 there instead of 13%. M6 keeps its share, and the
top's own rows and channels keep the M6 and M7 straps of r11. M8 and M9 carry
no signals, and the placement's free area is unchanged.

Results
=======

.. list-table::
   :header-rows: 1

   * - Static drop, typical corner
     - VDD
     - VSS
   * - r11, sign-off on the routed database
     - 5.83% (40.8 mV)
     - 6.21% (43.5 mV)
   * - r11 grid, ``ir.tcl`` on the placed database
     - 5.83%
     - 6.20%
   * - M6 over the centre row, M8 and M9 five and six pairs
     - 3.32%
     - 3.21%
   * - the same with M7 at 4.2 um over the partitions, ``ir.tcl``
     - 2.26% (15.8 mV)
     - 2.17% (15.2 mV)
   * - the same, read with the power of each instance
     - 2.25% (15.8 mV)
     - 2.16% (15.2 mV)
   * - M8 pairs from the partitions' centre rows, power of each instance
     - 2.24% (15.7 mV)
     - 2.11% (14.7 mV)

The third and the last two rows used the sign-off's power of each instance in
r11 on the placed database, not ``ir.tcl``. ``ir.tcl`` has not been run on the
final grid. With the M8 pairs from the centre rows, the worst VDD node moved
from u_slice3 in the south to u_slice1 in the north (0.6843 V against
0.6851 V at u_slice3), and the worst VSS node is at u_slice2.

Two other grids were solved in the same way and dropped:

.. list-table::
   :header-rows: 1

   * - Grid, with the M8 pairs from the centre rows
     - VDD
     - VSS
   * - M7 over the partitions at the top's 8.4 um pitch
     - 3.23%
     - 3.12%
   * - partitions' M6 straps 0.608 um wide, M7 at 4.2 um
     - 2.28%
     - 2.09%

The M7 straps at 4.2 um over the partitions are therefore still needed. An
extra wide M6 pair at the centre row only, as a second stripe set of the
partitions' grid, was not laid by ``pdngen`` and was not pursued.

The maps show the worst drop of VSS in 1.5 um squares, each partition painted
with the drop at its centre node, on a scale of 0 to 45 mV. The map before is
the sign-off's of r11 and the map after is the estimate on the final grid with
the power of each instance (``flow/engine/drop_map.py``).

.. image:: img/r12_ir_before.png

.. image:: img/r12_ir_after.png

Open
====

VDD still reads 2.24% against the top's share of 2.2%, and the aim of 1.8%
is not met. VSS reads 2.11%, inside the share by 0.09%. Laying the M8 pairs
from the centre rows gained only 0.1 mV on VDD, because the VDD strap of the
north row moved from 1.2 um to 1.53 um while the south one moved from 2.1 um.
M8 at 2.0 um and a 1.05 um spacing, and M9 at five pairs a bump column, are
close to the densest the deck allows, so the sideways drop of the M8 and M9
mesh to the bumps cannot shrink much without more bumps. The layer-by-layer
split above was not solved again on the final grid. The figures are estimates on the placed database of r11 with a
new grid. The sign-off's figure needs the routed top, whose clock buffers,
fill and routing change the cell power. The new M7 straps over the
partitions have not been through global or detailed route, so their cost to
the top's signals over the partitions is not yet known. The deck has not
been run on the new grid.
