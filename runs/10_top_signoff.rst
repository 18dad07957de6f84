10 Whole sign-off run of the top's final layout
===============================================

The top's final layout (run 09: the routed top of run 03 with its clock skew
ECO) was given a whole sign-off run with ``--record``, with the testbench of
commit 42f0e8a, the bench of runs 06 and 07, and an empty pending list.

The verdict was SIGNOFF FAIL, on DRC alone. Every other check passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 88 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  slack        45 of 45 items passed, 154 s
   PASS  corners      12 of 12 items passed, 156 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  gatesim      24 of 24 items passed, 402 s
   PASS  clocks       16 of 16 items passed, 416 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  lvs          11 of 11 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 893 s

That is 29 checks, with lock, design, size, structure, crossings,
placement, parasitics, electrical, antenna, grid, coverage, macros,
constrained, exceptions, routing, sdc, power, rtl, levels and goals as well.
The figures were written to the record file: setup +0.474 ns, hold
+0.161 ns, static IR drop 0.072% against the top's 1%, clock skew 0.236 ns
and port skew 0.073 ns, and 339.6 mW for the block with each lane at the
73.41 mW of its own run.

DRC ended in an error after 11,358 s:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11358 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

Its back-end, front-end, well and four of the six extra rule groups had
ended, and the report's only failing item is the time-out. The two extra
groups that run flat on one core each met it, where the lane's own run needed
26 and 29 minutes for them. The top's configuration therefore leaves the
extra rules out, as a release of over 10,000 cells does, and the next whole
run (run 11) judges the main rules.

Rebuilt from a clean clone with ``make -f flow.mk routed handoff`` at the
default thread count, both levels came out the same: the lane's and the
top's final DEF files are byte for byte equal to the ones judged here, and
their GDS files hold the same geometry (they differ only in time stamps).
The whole build took six minutes.
