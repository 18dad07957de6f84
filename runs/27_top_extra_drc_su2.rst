27 The derivative top's DRC with the kit's extra rules
=====================================================

The top's configuration leaves the kit's extra DRC rules out, as a release
of over 10,000 cells does (signoff/pending, ``extra_drc_top``). This run
judged the derivative top as released in release 1.1 (run 25: the build of
a clean clone of 539c00f, final GDS and DEF of ``mawenzi_icf_su2``
unchanged since) with the extra rules on. It was started in the first
minute of a working session, with no other job on the machine (15 cores,
47 GB), and with a patience of 8, so that no group could meet its
time-out before the session's sixth hour::

   make extra-drc-top STAGE_UNITS=2 EXTRA_DRC_PATIENCE=8 EXTRA_DRC_JOBS=4

The target runs the sign-off command's ``drc`` check alone, with its own
``--out``, on a copy of the top's configuration that turns the extra rules
on. The command started at 12:33:47, merged the lanes' and macros' layout
into the checked GDS (234 MB), and started extra groups 0, 1, 2 and 4 at
12:38:46. The other groups started as those ended. Each extra group runs
flat on one core; the main rules' groups run in tiles on two.

Peak memory is the highest resident set of each process, sampled every
30 seconds; the deck's own figure at its end is given beside it. The
memory available on the machine never fell below 37 GB.

.. list-table::
   :header-rows: 1

   * - Group
     - Rules
     - Started
     - Ended
     - Run time
     - Peak memory
     - Markers
   * - extra 2
     - LU.d
     - 12:38:46
     - 12:48:40
     - 9.9 min
     - 2.4 GB (1.4 at its end)
     - 0
   * - extra 3
     - LU.d1
     - 12:48:43
     - 12:57:51
     - 9.1 min
     - 2.7 GB (1.5)
     - 0
   * - extra 1
     - LU.a
     - 12:38:46
     - 12:58:39
     - 19.9 min
     - 2.5 GB (1.2)
     - 0
   * - extra 5
     - 88 rules: metal ends and fill, via pairs, slots
     - 12:57:54
     - 13:03:37
     - 5.7 min
     - 2.7 GB (2.5)
     - 0
   * - wells (main rules)
     -
     - 12:58:41
     - 13:04:37
     - 5.9 min
     - 2.2 GB (1.9)
     - 0
   * - front end (main rules)
     -
     - 13:03:39
     - 13:08:19
     - 4.7 min
     - 2.9 GB (2.1)
     - 0
   * - back end (main rules)
     -
     - 13:08:23
     - 13:12:30
     - 4.1 min
     - 2.2 GB (1.8)
     - 0
   * - extra 0
     - 179 rules: wells, buried layers, active, gate, implants, contacts,
       devices, pads, seal ring
     - 12:38:46
     - 16:08:18
     - 209.5 min
     - 5.6 GB (4.3)
     - 0
   * - extra 4
     - LU.c, LU.c1
     - 12:38:46
     - 18:06:42
     - 327.9 min
     - 2.4 GB (1.8)
     - 0

Every group ended with no marker. The command's verdict, from its log::

   PASS  drc          3 of 3 items passed, 19975 s
           note: black boxes, not checked inside: icf_lane (passed in build/signoff/icf_lane_su2/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mawenzi_icf (not signed off): 1 passed; not run: lock, design, ...

The target then exited 0 at 18:06:46, 5 hours 33 minutes after its
start. The lanes inside are black boxes here and pass the extra rules in
their own run (run 25).

Group 4
-------

Group 4 holds two latch-up rules alone: LU.c and LU.c1, the largest
extension of an abutted n-well or substrate tie beyond its contacts. Before
them the group derives the abutted ties from the whole die: the n-well and
substrate ties whose edges coincide with those of the opposite active, and
the contacts inside them. Each rule then grows those contacts inside the
active area to 6 um in 29 steps of 0.21 um, and marks the part of the tie
beyond that reach. All of it runs flat on one core. LU.d1 grows every
contact in the same 29 steps and ended in 9 minutes, so the steps alone do
not explain the time; which of the derivations or the two rules takes it,
no log of this run or of run 15 shows.

The item asked which of group 4's rules took the time in run 15. Neither
run can tell. Each group's log begins with lines stamped at its start, and
group 4's log was still empty after more than five hours, as the logs of
run 15's stopped groups (0, 3, 4, 5) are: a group's output reaches its log
only when the process ends. The extra groups also print a line for each rule
with its markers but no time, so even a group that ends gives only its
total.

Against run 15
--------------

Run 15 judged the one-unit top of run 13 (8.65 mm2 against 10.95 mm2
here) with a sign-off run beside it, on four cores with a patience of 5.
Groups 1 and 2 took 81 and 65 minutes there and 20 and 10 here, and here
no group came near the memory that killed groups 0 and 5 there. Extra
group 0 took 209.5 minutes here and group 4 327.9, longer than run 15
allowed it (303 minutes). With every group clean on the derivative top,
the extra rules stay on the pending list only for release 1.0's top,
whose present layout (run 26) has not been judged with them.

Not checked
-----------

Release 1.0's top with the extra rules, on its present layout (run 26).
