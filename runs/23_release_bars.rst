23 Release 1.0 with the release bars
====================================

On the build of run 21, in the same clean clone of commit 9c285c2, the
sign-off command applied the release bars to each level in turn::

   signoff run signoff/icf_lane.toml -j 8 --release
   signoff run signoff/mawenzi_icf.toml -j 8 --release

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - Lane
     - SIGNOFF PASS, 31 checks passed (frozen, levels and faults not
       applicable)
   * - Top
     - SIGNOFF PASS, 32 checks passed (frozen and faults not applicable)

``record`` held 18 of 18 figures of each level to run 21's rows, and
``rebuilt`` the committed views (6 of 6 items at each level). A release
leaves the kit's extra DRC rules out at both levels, as its notes say, and
counts the block's own bench alone: the lane then catches 26 of 30 mutants
and 18 of 20 in control logic, and the top 29 of 30 and 18 of 20. The
lane's survivors are those of run 17 (0, 11, 20 and 24, and the reset
synchronizer's 104 and 105, which the lane-level bench catches outside a
release), and the top's are 1, 91 and 105 of its own draw, each answered in
the testbench's notes.
