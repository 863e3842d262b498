=========================================
r12: the top's clock tree after routing
=========================================

Run r11 met its clock figures at global route and lost them in detailed
route. At the slow corner the core flops spread from 354.7 to 443.7 ps at
global route and from 361.7 to 490.4 ps once extracted. The early end moved
7 ps and the late end 47 ps, so the flat core skew grew to 144.4 ps (151.4 ps
at TT, 158.6 ps at FF), against 100 ps, and hold at FF failed by 46.8 ps on
1,353 endpoints, mostly paths from the partitions into the top's late flops.

Cause
=====

Each clock buffer's input and output arrival was read at SS on r11's global
route (placement parasitics of the routes) and on its extraction, and each
net's routed length per layer from the final DEF. The latest sinks, the
egress buffer's flops near the south edge, hang on ``clkbuf_leaf_780``,
whose path runs from the clock pin at the north edge down to the channels'
crossing, through six levels that all stand there, and out again:

::

    clkbuf_6_32_0 (196.7, 106.7)  output 316.3 ps (global route)  323.9 ps (extracted)
    clkbuf_leaf_780 (199.2, 5.1)   input 379.2 ps                  422.3 ps
                                  output 436.6 ps                  488.0 ps

The tree builder's H-tree puts its branch points on a grid over the whole
die. Over the partitions those points are illegal, so legalizing moved the
buffers of every level into the crossing of the channels, and the last
upper level then reached its leaves over up to 157 um. The 25 nets whose
wire delay grew most all belong to that level (``clknet_6_43_0`` with 19
leaves: 59.3 ps estimated, 98.5 ps extracted). Routed on M4 and M5 at double
width, they extracted at 20 to 30 ohm/um with their vias, against the
estimate's 9.6 (M5's 19.3 halved by the double width):

.. list-table::
   :header-rows: 1

   * - Net
     - Length, um
     - Layers
     - R, ohm/um
     - C, fF/um
   * - clknet_6_43_0_clk_core
     - 157.5
     - M4 60, M5 88
     - 29.7
     - 0.127
   * - clknet_0_clk_core
     - 182.3
     - M4 70, M5 111
     - 20.4
     - 0.112
   * - clknet_trunk_root
     - 122.4
     - M7 104, M6 13
     - 14.9
     - 0.109

The double width also broke the kit's rules: a wire may be the minimum
width or an odd multiple of it, and M4 and M5 may not bend (r11 drc: M4 to
M7 W.3 and M4/M5 AUX.3, and the router's 531 Rect Only violations).

Fix
===

- The core registers are split into twelve regions around the partitions
  (the west and east strips, the north and south rows and the two
  channels, each cut in two at the die's middle). Each region's registers
  hang on a driver at their median, the drivers are fed from the clock pin
  through one hub a quadrant, and the tree builder works under each driver
  alone (``clock_tree_synthesis -clk_nets``). The regions are then padded to
  the latest region's mean arrival.
- The upper clock nets have a double-spacing rule at the minimum width,
  and global route takes them on M6 and M7, where the estimate's M5 figure
  (19.3 ohm/um) matches what r11 extracted.
- The trunk to the partitions ends close under its 200 ps budget, with a
  finer buffer for its last steps.

On r11's placement, before repair, the estimate at SS gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core flops, ps
     - Partition pins, ps
   * - r11, die-wide tree, double width (r11's CTS report)
     - 337.8 to 420.8
     - 165.0
   * - die-wide tree, minimum width, same wire figures
     - 377.2 to 506.5 (before padding)
     - not built
   * - regions, legalized before balancing
     - 402.8 to 481.0 (early transfer branch included)
     - 189.3

The last row puts the partitions' sinks (their own tree: 197.1 to 256.1 ps
at SS) at 386.4 to 445.4 ps, so the flat estimate spans 94.6 ps at SS and
91.6 ps at FF before the trunk's finer steps.

Routed result
=============

The run on r12's own placement (``r12_full_pass.rst``) gave, extracted after
detailed route:

.. list-table::
   :header-rows: 1

   * - At SS
     - r11
     - r12
   * - core flops, global route estimate
     - 354.7 to 443.7 ps
     - 414.9 to 504.2 ps
   * - core flops, extracted
     - 361.7 to 490.4 ps
     - 387.3 to 480.6 ps
   * - late end, extracted against estimate
     - +46.7 ps
     - -23.6 ps
   * - trunk, extracted
     - 156.0 to 158.5 ps
     - 177.3 to 177.5 ps
   * - flat core span (stage figures plus the partition's tree)
     - 144.4 ps (clock report)
     - 106.1 ps
   * - hold at FF
     - -46.8 ps, 1,353 endpoints
     - -2.4 ps, TNS -11.9 ps
   * - router violations
     - 550 (531 Rect Only)
     - 0

The upper clock nets were held to M6 and M7 first, and global route had not
finished its first pass after 80 minutes, since the channels' M6 and M7 also
carry the partitions' buses; the global route stage now lets them take M4
to M7 (2 minutes). The trunk's trim before global route took it to 197.1 ps
at placement and 204.3 ps at global route, but it routed at 177.4 ps, so the
partitions' sinks came out early and the flat span misses 100 ps by about
6 ps at SS. At FF the span is 81.7 ps.
