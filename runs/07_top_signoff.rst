07 First whole sign-off run of the top
======================================

The routed top of run 03 was given a whole sign-off run with ``--record``,
after the lane's passing run 06. It was stopped after 78 minutes, in DRC,
once flat timing (run 09) had called for a change of the top's clock tree,
so that the layout it judged would not be the one to sign off.

Every check that ended passed, LVS included:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 234 s
   PASS  slack        45 of 45 items passed, 137 s
   PASS  clocks       16 of 16 items passed, 238 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  lvs          11 of 11 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 781 s

The lane was taken as a black box by LVS, on the strength of its own
passing run on the same GDS file. The IR drop was read with ideal supplies
on the 171 TopMetal2 pin shapes of each rail.

DRC had finished its back-end, front-end, well and four of six extra rule
groups, each with no marker, when the run was stopped. The remaining two
extra groups run flat on one core each, and had taken 70 minutes without
ending. The lane's own run needed 26 and 29 minutes for the same groups on
a fifth of the area, so a whole run of the top takes about two and a half
hours.

Not judged: the last two extra DRC groups, levels, goals and the record.
