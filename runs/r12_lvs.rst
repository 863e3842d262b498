=============================================
r12: the top's n-wells without a tap (lvs)
=============================================

Sign-off's lvs check of the top's r11 GDS fails on one item. The run was
repeated with ``signoff run --only lvs`` on a copy of the top's
configuration whose ``gds`` names the file under test, one thread, outside
the build folder:

::

    fail wells: 1532 n-wells reach no tap (fill every row): 251.37,146.628 um,
      251.37,156.888 um, 251.37,147.708 um, 251.37,148.788 um, 251.37,150.408 um
      and 1527 more
    note: traced to their pins, and not checked inside: lrc_slice

The other six items pass (wires, cells, devices, 1,365 port labels, no
short, none of 54,822 nets open). The partition's own lvs check of r11
passes with 0 wells.

Where the named wells lie
=========================

u_slice1 is placed at (184.896, 116.928) um in R0, and the GDS places the
partition's cell there unturned. The named points are the centres of the
partition's full-width n-wells (0.540 to 132.408 um in its own frame, centre
x 66.474 um) at its own y 29.70 to 39.96 um, the first wells above the lower
row of register files. In the partition's own GDS and in the top's GDS the
same cells sit there: filler, the row's cells and the M1 to M2 via array
of the rails. The top draws nothing over the partition on the well,
diffusion or select layers, and its own cells there are only the vias of the
grid from M5 up.

The GDS was read flat with KLayout: every n-well of the top, 3,173 in all,
holds an n-tap (diffusion and n-select inside the well).

.. list-table::
   :header-rows: 1

   * - Area
     - n-wells
     - Their taps
   * - top's own rows
     - 1,153
     - TAPCELL_ASAP7_75t_L
   * - each partition
     - 505 (73 full-width, 432 between register-file pairs)
     - TAPCELL_ASAP7_75t_R

The check names only five of its 1,532 wells, so their split between the
partitions and the top's own rows is not known. 1,532 matches no group in
the table (all four partitions hold 2,020).

Cell names of the merge
=======================

``flow/common/stream_gds.py`` read each cell GDS into the layout with
KLayout's plain read, which adds a same-named cell's shapes to the cell
already there. Every kit cell that the partition uses was therefore drawn
twice in the top's GDS (62 of the 66 cells of the partition's GDS), and a
via of the partition would have been united with a top via of the same
name. The via definitions that both levels share are the same, and no
other cell name collides.

The stream now keeps a cell that already has layout, fills only the empty
ones (the partition's abstract, new kit cells) and stops when a GDS draws a
known cell differently. It stopped with an error on a copy of the
partition's GDS whose ``VIA_VIA12`` carried an extra M1 shape. Restreamed
from the r11 files, the top's GDS holds 186 cells, each drawn once, and the
partition's GDS is geometrically equal to r11's.

.. list-table::
   :header-rows: 1

   * - lvs of the top
     - r11 GDS
     - restreamed GDS
   * - wells
     - 1,532
     - 1,532
   * - other items
     - pass
     - pass

The doubled cells are not the cause of the wells item.

The tap master
==============

The top's rows used ``TAPCELL_ASAP7_75t_L`` and the partitions'
``TAPCELL_ASAP7_75t_R``. In a copy of r11's final database every top tap
was swapped to ``TAPCELL_ASAP7_75t_R`` (5,220 cells, same size and pins),
the GDS streamed again, and the lvs check run on that pair:

::

    FAIL  lvs          7 of 8 items passed, 357 s
            fail pending/*: nothing fails under the pending row lrc_engine:lvs: remove the row

So every n-well reaches a tap once both levels use the same tap cell: the
check takes as taps the cells of the tap master that it finds in the top's
own database, and the partitions' wells, tapped by the other master, were
counted as untapped. The top's floorplan now places
``TAPCELL_ASAP7_75t_R``, the partitions' cell. The Vt of a tap cell has no
electrical meaning, since it holds no transistor.

.. list-table::
   :header-rows: 1

   * - lvs of the top
     - r11 GDS
     - restreamed GDS
     - restreamed, top taps as the partitions'
   * - wells
     - 1,532 fail
     - 1,532 fail
     - pass
   * - other items
     - pass
     - pass
     - pass

Open
====

The fix is confirmed on a copy of r11's layout, not yet on a new build of
the top. The partition's GDS of r11 was kept: its stream inputs changed only
by the merge rule, and its restream is geometrically equal.
