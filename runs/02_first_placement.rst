02 First placement
==================

Both levels were taken from the run 01 netlists through floorplan, macro
placement, pin placement, power grid, scan swap, global placement, repair
and scan stitching, at the slow and fast corners, with 5% OCV and the
specification's uncertainty. Timing is on estimated wires with ideal clocks.

Lane
----

The four macros stand on the west side in two facing pairs, bank A (R0)
above bank B (MX) for each stage unit, stage unit 0 to the north. The core
width of 1104.00 um was chosen so that four lanes, three channels and the
two strips give a 2:1 die. The height of 1840.86 um follows from 54%
utilization at the floorplan, cells with their scan twins and macros over
core area. After placement and repair the utilization is 56.0%.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Worst setup slack
     - Worst hold slack
   * - slow
     - 0.000
     - +0.498
     - +0.101
   * - fast
     - 0.000
     - +2.041
     - +0.021

The lane is within the target of -0.36 ns at placement with room to spare.
Four chains of 1,088 scan flops each run on ``clk`` alone and end off the
synchronizer's first stage.

Top
---

The die is 4593.12 x 2296.56 um (2.000:1), with channels of 39.84 um between
the lanes, a north strip of 140 um and a south strip of 276 um. The worst
setup slack is +0.340 ns at the slow corner and the worst hold slack +0.085
ns at the fast one. The lanes were placed by their abstract, with timing
views written from the placed lane without a clock tree, so paths into the
lanes assume zero insertion delay.

The placed picture showed the equalizer and decision pins bunched near the
middle of their edges and the capture bus pins spread over the whole west
and east edges. Those pins are to move above and below their lanes and into
the south strip.

Not checked
-----------

No clock tree, routing or extraction. IR drop was not analysed. 64 Metal4 to
Metal5 vias are missing where lane straps only graze a macro supply pin,
although both grids check as connected.
