28 Release 1.0's top with the kit's extra DRC rules
===================================================

The top's configuration leaves the kit's extra DRC rules out, as a release
of over 10,000 cells does (signoff/pending, ``extra_drc_top``). Run 27
judged the derivative top with them. This run judged release 1.0's top as
laid out in run 26, in the build of a clean clone of 539c00f whose merged
GDS is the one of the hand-off manifest (SHA-256 d00daee6...). It was
started in the first minute of a working session, at the settings of run
27::

   make extra-drc-top EXTRA_DRC_PATIENCE=8 EXTRA_DRC_JOBS=4

The target started at 19:59:04 and the deck's groups at 20:03:17, after the
merge of the lanes and macros into the checked GDS. Beside it the machine
(15 cores, 47 GB) ran no sign-off run: four-state and two-state
simulations, Verilator builds, synthesis, equivalence runs of up to eight
threads, short ECO layout stages of up to eight threads and two one-core
strict antenna readings (run 29). The one-minute load averaged 9.4 over
the run, sampled every 5 minutes, and reached 17.5 once (20:37, an
equivalence run at eight threads beside the rest), so for a few minutes
the machine had more work than cores. The memory available never fell
below 29.8 GB. Peak memory is the highest resident set of each process,
sampled every 30 seconds, with the deck's own figure at its end beside it.

.. list-table::
   :header-rows: 1

   * - Group
     - Rules
     - Ended
     - Run time
     - Peak memory
     - Markers
   * - extra 2
     - LU.d
     - 20:11:34
     - 8.3 min
     - 2.2 GB (1.3 at its end)
     - 0
   * - extra 3
     - LU.d1
     - 20:19:31
     - 7.9 min
     - 2.5 GB (1.5)
     - 0
   * - extra 1
     - LU.a
     - 20:19:30
     - 16.2 min
     - 2.2 GB (1.1)
     - 0
   * - extra 5
     - 88 rules: metal ends and fill, via pairs, slots
     - 20:24:54
     - 5.4 min
     - 2.6 GB (2.3)
     - 0
   * - front end (main rules)
     -
     - 20:29:09
     - 4.2 min
     - 2.8 GB (1.9)
     - 0
   * - wells (main rules)
     -
     - 20:29:49
     - 10.3 min
     - 1.9 GB (1.7)
     - 0
   * - back end (main rules)
     -
     - 20:33:02
     - 3.8 min
     - 2.1 GB (1.6)
     - 0
   * - extra 0
     - 179 rules: wells, buried layers, active, gate, implants, contacts,
       devices, pads, seal ring
     - 22:33:04
     - 149.8 min
     - 5.1 GB (4.0)
     - 0
   * - extra 4
     - LU.c, LU.c1
     - 23:08:58
     - 185.7 min
     - 2.2 GB (1.7)
     - 0

Every group ended with no marker. The command's verdict, from its log::

   PASS  drc          3 of 3 items passed, 11393 s
           note: black boxes, not checked inside: icf_lane (passed in build/signoff/icf_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mawenzi_icf (not signed off): 1 passed; not run: lock, design, ...

The target exited 0 at 23:09:01, 3 hours 10 minutes after its start. The
lanes inside are black boxes here and pass the extra rules in their own
run (run 26). Both released tops have now passed the extra rules, so the
pending row ``extra_drc_top`` is closed. Both configurations still leave
the rules out of their own sign-off runs, because the two long groups
alone take three to five and a half hours on a top.

Against run 27
--------------

Release 1.0's die is 8.65 mm2 against the derivative's 10.95 mm2, with
lanes of one stage unit. The two long groups took 150 and 186 minutes
against 210 and 328 there, about the ratio of the areas for extra group 0
and less than it for group 4, whose rules work on the substrate and
n-well ties of the whole die. The short groups took about as long as
there. As in run 27, no log gives a time for a single rule.
