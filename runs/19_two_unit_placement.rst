19 First placement with two stage units
========================================

The derivative lane was placed in two arrangements of its four macros from
the netlist of run 18 (``make -f flow.mk flow-lane STAGE_UNITS=2
THREADS=8``), each judged at placement by its paths between the units and
then at global routing. ``make -f flow.mk unit-paths`` reports, at the slow
corner with scan flops, clock gates, OCV and uncertainty in and ideal
clocks, the hand-off between the units, the steps of the issue clock and the
worst path into each unit. Wire is the sum of the driver-to-load distances
along the path.

Whole pairs with unit regions
-----------------------------

The plan keeps the release's macros: the pass 0 pair whole at the north
edge and the pass 1 pair at the south edge, each bank A (R0) over a
register channel over bank B (MX). Each stage unit got a region between its
pair and the middle of the core, found from the macros' places and sized
from the unit's cells with their scan twins at 60% (commit 3c24d1a)::

   unit regions: u_su0 (pass 0), 18914 cells of 229150 um2, band 926.10 to 1528.90 um high and 633.60 um wide at 60%
   unit regions: g_second.u_su1 (pass 1), 18652 cells of 226365 um2, band 327.97 to 926.10 um high and 631.20 um wide at 60%

The first try put the tie cells of the macros' test inputs into the
regions too, because their names begin with the unit's. Global routing
began at 40,284 tracks of overflow and stood at 22,020 after seven extra
passes, nearly all over the macro pairs, on one net for each tied pin
between the band and the register channel. It was stopped. With the ties
and the read registers left out of the regions, the placement below
followed.

Each pair split round its unit
------------------------------

The fallback is the arrangement of runs 03 and 06: bank A of pass 0 at the
north edge and its bank B above the middle, bank A of pass 1 below the
middle and its bank B at the south edge, so that each unit sits between its
own banks, whose pins face it, and the two sandwiches meet back to back
across one register channel. It needs no regions.

Placed paths
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Whole pairs, slack (ns)
     - Whole pairs, wire (um)
     - Split pairs, slack (ns)
     - Split pairs, wire (um)
   * - Hand-off, ``u_su0`` stage-8 errors into ``u_su1``
     - +0.186
     - 2,336 (longest 562)
     - +0.545
     - 1,214 (longest 527)
   * - Issue: selection and stored prediction into the slicer
     - +0.722
     - 1,197 (longest 453)
     - +0.503
     - 1,404 (longest 455)
   * - Slicer to the noise sample register
     - +3.983
     - 457
     - +3.633
     - 632
   * - Scheduler to the stage 1 read
     - +4.199
     - 309
     - +4.301
     - 1,003
   * - Noise sample into stage 1
     - +0.360
     - 1,288 (longest 402)
     - +0.501
     - 1,064 (longest 344)
   * - Worst into ``u_su0``
     - +0.287
     - 578
     - +0.449
     - 812
   * - Worst into ``u_su1``
     - +0.186 (the hand-off)
     - 2,336
     - +0.466
     - 680
   * - Worst into ``u_sched``
     - +0.646
     - 574
     - +0.541
     - 1,040
   * - Worst of the lane
     - +0.186
     -
     - +0.449
     -

Both placements met the clock, well within 5% of the period. With whole
pairs the hand-off limited the lane, as the plan feared, at 2.3 mm of
wire. Split, the hand-off runs round the two middle banks through the east
column and is no longer near the worst, and every unit's worst path gains.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Arrangement
     - First routes (tracks of overflow)
     - Last pass
     - Result
   * - Whole pairs, regions
     - 14,169
     - 4,442 after 18 extra passes
     - GRT-0116, stopped with congestion
   * - Split pairs
     - 5,442
     - 26, then none
     - routed (run 22)

The congestion of the whole pairs lay in the two register channels and
over their banks, most at the channels' east ends. Each channel holds the
read registers of 64 bits and the pins of the write data, address and test
inputs of both banks, and the unit's logic lies below one bank and above the
other. Metal1 to Metal4 are blocked over the banks and Metal5 runs
east-west, so every net between the channel and the unit leaves the channel
at its east end, and the channel's tracks cannot carry them. In the
release the one unit's cells stand clear of both pairs in the middle of the
lane, where the nets from each channel have room to turn. The regions here
packed each unit against its pair's bank.

Decision
--------

The derivative lane takes the split pairs (commit ba4893d). The floorplan
check holds either arrangement, a setting of the derivative's layout
(``LANE_UNITS_BETWEEN_BANKS``) saying which. The placed lane, units in
colour (stage unit 0 red, stage unit 1 blue, scheduler green, accumulator
orange, slicer purple, macros dark grey):

.. image:: 19_icf_lane_su2_units.png

and the whole pairs with regions, for comparison:

.. image:: 19_icf_lane_su2_units_whole_pairs.png
