18 Synthesis and outline with two stage units
=============================================

The derivative builds the frozen RTL (commit cef2431) with two stage units.
This run synthesized both derivative levels with::

   make -f flow.mk synth-lane synth-top STAGE_UNITS=2 THREADS=8

which reads the RTL with the define ``ICF_STAGE_UNITS=2``. The top's
synthesis reads the lane as a black box with the slow view of the routed
derivative lane, so it followed the lane's first routing (run 19). The cells
of each lane unit come from ``build/synth-lane-su2/cells.txt``, which the
synthesis step writes, and are the modules' own cells, as in run 12.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Run 01, two stage units
     - Run 12, one stage unit
     - Run 18, two stage units
   * - Stage unit 0
     - ``u_su0``
     - 37,600 (both units)
     - 19,070
     - 19,124
   * - Stage unit 1
     - ``g_second.u_su1``
     -
     -
     - 18,956
   * - Context scheduler
     - ``u_sched``
     - 7,400
     - 6,211
     - 8,351
   * - Prediction accumulator
     - ``u_pred``
     - 3,500
     - 3,493
     - 3,448
   * - Slicer
     - ``u_slicer``
     - 1,700
     - 1,704
     - 1,713
   * - Memory wrappers, clock gates, reset synchronizer and lane glue
     -
     -
     - 270
     - 293
   * - Lane
     -
     - 50,435
     - 30,748
     - 51,885
   * - Top without the lanes
     -
     - 22,084
     - 22,764
     - 22,749

The lane has 4,541 registers and 668,851 um2 of cells before scan. The
synthesis estimate meets the clock with 0.15 ns to spare in the lane
(FLOW-040), on the path from ``u_su0/f6_i[0]`` to ``u_su0/gradient_i[24]``.
The scheduler keeps three wide slots, so it is 2,140 cells larger than at
one unit. The size check allows 57,000 cells in the lane and 39,000 in the
top.

Outline
-------

The lane's outline script (the release's, unchanged) sizes the core at 54%
utilization, with the area of each flop's scan twin and the four macros,
and widens the core until four lanes, three channels of 39.84 um, the top's
margins and strips of 460 um make a 2:1 die::

   outline: cells 668851 um2, scan growth 65914 um2, macros 385067 um2
   outline: core 1125.60 x 1844.64 um at 53.9%, die 1135.20 x 1859.76 um
   outline: block about 4679.52 x 2339.76 um with strips of 460 um

The top's outline script then takes the lane's abstract::

   outline: lane 1135.20 x 1859.76 um, die 4679.52 x 2339.76 um, core 4660.32 x 2317.14 um

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Lane core
     - 1125.60
     - 1844.64
     - 2.076
   * - Lane die
     - 1135.20
     - 1859.76
     - 2.111
   * - Block die
     - 4679.52
     - 2339.76
     - 10.949

The strips come out at 215 um along the north edge and 242 um along the
south edge, 457 um in all, against the release's 212 and 246 um. The plan's
guess of a 1,145 x 1,880 um core and a 4,750 x 2,375 um die was close.
