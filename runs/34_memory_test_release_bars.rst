34 Release 1.2 from the record commit, with the release bars
============================================================

This run rebuilt release 1.2 from a clean clone of commit 197c6fb, which
holds run 33's record, with an empty build folder, then ran the sign-off
command with the release bars on both ECO levels in the same build::

   make signoff-mbist SIGNOFF_JOBS=6                            # exit 0, 70.5 min
   signoff run signoff/icf_lane_su2_mbist.toml -j 6 --release
   signoff run signoff/mawenzi_icf_su2_mbist.toml -j 6 --release

The clone stood beside the lock folder, so ``lock`` compared the project
with it. Every final DEF equals run 33's byte for byte: release 1.1's lane
(cb8d2325...) and top (bc79a611...), which are run 25's, and the ECO levels'
lane (3a8e5836...) and top (cdbf873b...).

.. code-block:: text

   # make signoff-mbist, without --record
   PASS  record       21 of 21 items passed, 0 s       (lane; top 20 of 20)
   SIGNOFF PASS icf_lane_su2_mbist: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mawenzi_icf_su2_mbist: 33 passed; not applicable: faults

   # --release, in the same build
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   SIGNOFF PASS icf_lane_su2_mbist: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mawenzi_icf_su2_mbist: 33 passed; not applicable: faults

Every own check passed and the worst paths are run 33's. Commit 197c6fb is
release 1.2's. The commits after it change only records and documents.

Not checked
-----------

The kit's extra DRC rules on the ECO'd top, which wait for a run with the
machine to itself, and ``make signoff`` of releases 1.0 and 1.1 in full at
this commit (their layouts were rebuilt with equal DEFs, run 33).
