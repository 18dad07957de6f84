12 Synthesis with one stage unit
================================

The release builds the lane with ``STAGE_UNITS`` = 1, the sizing parameter's
value nearest the size estimate. One stage unit runs both passes of a symbol
over the pass 0 and pass 1 memories. This run synthesized both levels from
the RTL of commit b94ac9e with::

   make -f flow.mk synth-lane synth-top THREADS=8

The cells of each lane unit come from ``build/synth-lane/cells.txt``, which
the synthesis step writes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Run 01, two stage units
     - Run 12, one stage unit
   * - Stage units
     - ``u_su0`` (and ``u_su1``)
     - 37,600
     - 19,070
   * - Context scheduler
     - ``u_sched``
     - 7,400
     - 6,211
   * - Prediction accumulator
     - ``u_pred``
     - 3,500
     - 3,493
   * - Slicer
     - ``u_slicer``
     - 1,700
     - 1,704
   * - Lane
     -
     - 50,435
     - 30,748
   * - Top without the lanes
     -
     - 22,084
     - 22,764

The second stage unit is gone, and the scheduler is smaller because it keeps
one slot instead of three. The lane is now under its ceiling of 38,000 cells
and the top under its 26,000. The top grew by the drain words of a remap
and the per-lane counters of uncancelled decisions. The specification's
Size and Outline take these counts.
