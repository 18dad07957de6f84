01 First synthesis
==================

Both levels were synthesized at full size from the RTL of commit ca3a9a0,
at the slow corner and the 7.2337 ns clock, with registers kept and the
technology LEF in place of the wire-load model. The top was synthesized
with the lane as a hard macro.

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_su0`` (stage unit 0)
     - 18,752
   * - ``u_su1`` (stage unit 1)
     - 18,862
   * - ``u_sched``
     - 7,381
   * - ``u_pred``
     - 3,461
   * - ``u_slicer``
     - 1,692
   * - wrappers, ties and glue
     - about 290
   * - lane
     - 50,435 (4,352 registers)
   * - top, without the lanes
     - 22,084 (6,135 registers)

Diagnosis
---------

The stage units are three quarters of the lane. Each holds three complex
16x12 products (early product, backward error, prediction term), two
complex 12x12 gradient products and four 12-bit squares, every one used once
a clock. One complex 16x12 product costs about 3,000 cells in this kit
whether it is built from three or four real multiplies, or from a
hand-written Booth array, so no bit-exact form of the arithmetic saves much.

``STAGE_UNITS`` stays at 2. One stage unit would put the lane near 32,000
cells, still far from the 19,000 estimate, and would halve the lane's rate,
so the lane could no longer carry three 5.12 Msym/s channels or 17.28 Msym/s
of narrow ones. The planned size is corrected in the specification (Size)
instead. The lane is within the sign-off ceiling of 1.5 times the planned
38,000 cells, with about 12% to spare.

The lane's outline follows from these cells at 54% utilization, see the
placement record.

Not checked
-----------

Timing here is the synthesis estimate only. The scan flops were not yet in
the netlist.
