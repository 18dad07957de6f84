31 The release commits sign themselves off
==========================================

The release runs of releases 1.0 and 1.1 (runs 26 and 25) were judged from
clean clones of 539c00f with ``--record``, and their figures were
committed afterwards. A clean clone of 539c00f therefore carries run 22's
and run 21's records, and ``make signoff STAGE_UNITS=2`` from it fails the
``record`` check on the top's wire length (3.5355e+06 against run 22's
3.3196e+06), with every other figure equal to run 25's.

The release commit of both releases is now e4bcac9, which holds the
sources of 539c00f and the records of runs 25 and 26. Between the two
commits only these change:

* records: runs/signoff.csv (runs 25 and 26), the records of runs 25, 26
  and 27 with their pictures, runs/README.rst;
* documents: README.md and doc/ (integration notes, interface,
  specification with the memory test of release 1.2);
* the extra-DRC target in the Makefile (its folder and copy named by the
  configuration, patience 8) and a comment in
  signoff/mawenzi_icf_su2.toml;
* signoff/pending (the extra-DRC row), and the locked limits of release
  1.2's two ECO levels, which no target of releases 1.0 and 1.1 reads.

No file of rtl/, tb/, tests/, constraints/, flow/, tools/, scripts/,
checks/, designs/ or the levels' configurations and limits differs. Each
release was then built and judged without ``--record`` from its own clean
clone of e4bcac9 with an empty build folder, one after the other, with no
other sign-off run on the machine::

   make signoff STAGE_UNITS=2 THREADS=8 SIGNOFF_JOBS=6
   make signoff THREADS=8 SIGNOFF_JOBS=6

.. list-table::
   :header-rows: 1

   * - Release
     - Exit, time
     - Lane
     - Top
     - Final DEFs against the release run
   * - 1.1 (derivative)
     - 0, 77 min
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
     - lane cb8d2325..., top bc79a611..., equal to run 25's
   * - 1.0
     - 0, 58 min
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
     - top's MD5 44cbfe8c..., equal to run 26's; the lane's not compared

Each run passed ``record`` (18 of 18 items at each level), ``rebuilt``,
``lock`` and ``goals``, every own check and the worst paths, which are those
of the README. The release 1.1 run took longer than run 25 (66 minutes)
because the machine also ran the ECO's checks and simulations beside it.
Run 26's lane DEF was not kept, so release 1.0's lane DEF was not compared
byte for byte here; its committed views passed ``rebuilt`` against the ones
built from it, and its figures passed ``record``. From release 1.2 on the
record is committed before the release commit is named.
