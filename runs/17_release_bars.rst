17 Release runs with the release bars
=====================================

In the clean clone and build of run 16 (commit f62293b), the sign-off
command then ran the lane and the top once each with the release bars::

   signoff run signoff/icf_lane.toml --release -j 8 --out build/signoff-release/icf_lane
   signoff run signoff/mawenzi_icf.toml --release -j 8 --out build/signoff-release/mawenzi_icf

The command refuses ``--release`` together with ``--record``, so the
figures were recorded by run 16, and the ``record`` check of these runs
held every main figure to that record (18 of 18 items on each level). The
top's ``levels`` check read the lane's release run.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  drc          3 of 3 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 435 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS icf_lane: 31 passed; not applicable: frozen, levels, faults

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 688 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mawenzi_icf: 32 passed; not applicable: frozen, faults

The release bars changed three things against run 16. Both levels ran the
kit's main DRC rules only (590 rules), as a release of over 10,000 cells
does, so the lane's extra rules count from run 16. The lane's extra bench
(tests/lane) did not count, so the lane's mutants and coverage rest on the
block's bench alone. Nothing on the pending list may be open, and
signoff/pending holds only the project's own row for the top's extra DRC
rules (run 15), which the command does not read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, run 16
     - Lane, run 17
     - Top, runs 16 and 17
   * - Mutants caught, all
     - 26 of 30
     - 26 of 30 (at least 85%)
     - 29 of 30
   * - Mutants caught, control
     - 20 of 20
     - 18 of 20 (at least 70%)
     - 18 of 20, one more proved equivalent
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%
     - 99.5% and 98.2%
   * - DRC rules run
     - 862
     - 590
     - 590

The lane's release survivors are the scheduler's slot-ahead compare (0),
the narrow FIFO's used bit (11), the slot phase distance (20), the stage
unit's stage pipeline without reset (24), and the reset synchronizer
bypassed (104) or without reset in its first register (105). The last two
are caught by the lane-level bench and the lane-port check of ``make
bench``, which a release does not count. The scheduler mutant that kept a
slot owned in the clock of its release (108) is caught by the block's
handover run. The top's survivors are those of run 16. The answers are in
the testbench's notes.

Every other figure equals run 16's: setup +0.150 and +0.713 ns, hold
+0.082 and +0.052 ns, static IR drop 0.041% and 0.039%, power 50.18 and
241.1 mW, LVS clean, and both goals on ``die_area_um2``.
