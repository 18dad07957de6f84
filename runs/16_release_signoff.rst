16 Release sign-off: make signoff from a clean clone
===================================================

A clean clone of commit f62293b, the release commit, with an empty build
folder, ran::

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=6

It built both levels from the RTL of commit cef2431 (synthesis, layout, the
top's skew ECO, views and hand-off files), ran the sign-off command's whole
run on the lane and then on the top, each with ``--record``, then the own
checks and the worst paths. It ended with exit 0 after 47 minutes. The DEFs
of both levels are byte for byte those of runs 13 and 14, and every
hand-off file but the GDS is byte for byte the one built in the working
tree. The GDS files differ only in the time stamps of their headers. The
record file came out unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - Build of both levels and hand-off
     - DEFs byte-equal to run 13, manifest written
   * - Lane, whole sign-off run
     - SIGNOFF PASS, 30 checks passed (frozen, levels and faults not
       applicable)
   * - Top, whole sign-off run
     - SIGNOFF PASS, 31 checks passed, levels with the lane's report of
       this run (frozen and faults not applicable)
   * - Own checks
     - all six pass: flat timing, scan shift, four-state reset, TopMetal2
       spacing, supply feed, layout targets
   * - Worst paths
     - both levels, every path timed again to within 0.05 ps
   * - ``make signoff``
     - exit 0, 47 minutes from the empty build folder

The ``rebuilt`` check held the committed LEF, Liberty and SDC of both
levels equal to the ones just built (6 of 6 items each), and both goals on
``die_area_um2`` passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, slow corner
     - +0.150 ns
     - +0.713 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.052 ns
   * - Port register skew against the mean arrival, slow corner
     - 0.200 ns
     - 0.190 ns (``clk``), 0.015 ns (``cap_clk``)
   * - Clock-pin slew at typical
     - 98 ps
     - 87 ps
   * - Static IR drop, VSS and VDD
     - 0.041% and 0.036% (at most 2%)
     - 0.039% and 0.039% (at most 1%)
   * - DRC
     - 0 markers in 862 rules, extra rules included (1,450 s)
     - 0 markers in 590 rules, main rules (983 s)
   * - LVS
     - 0 opens, 0 shorts
     - 0 opens, 0 shorts
   * - Power, workload run, typical corner
     - 50.18 mW
     - 241.1 mW, each lane at 50.18 mW
   * - Cells at sign-off, buffers and ties aside
     - 29,778 (at most 57,000)
     - 21,397 (at most 39,000)
   * - Cells synthesized
     - 30,744
     - 22,759
   * - Die area
     - 1.6071 mm2 (at most 1.615)
     - 8.6495 mm2 (at most 8.693)
   * - Mutants caught, all and control
     - 26 of 30 and 20 of 20
     - 29 of 30 and 18 of 20
   * - Line and branch coverage
     - 100% and 100%
     - 99.5% and 98.2%

The lane's counts include its extra bench (tests/lane), which a release run
leaves out (run 17). Survivors of the lane: the scheduler's slot-ahead
compare (0), the narrow FIFO's used bit (11), the slot phase distance (20)
and the stage unit's stage pipeline without reset (24). The scheduler
mutant that kept a slot owned in the clock of its release (108) is caught
by the handover run. Survivors of the top: the lane scheduler's clear carry
without reset (1), the slicer's marker register without reset (91) and the
scheduler's clear flag under an inverted marker issue (105). Their answers
are in the testbench's notes.

The own checks' flat timing of the block gave setup +0.129 ns and hold
+0.085 ns, a clock spread of 0.433 ns at the slow corner and 0.215 ns at the
fast one, and a largest insertion of 2.323 ns, as in run 13.

Worst paths
-----------

Sign-off's setup reports at the slow corner and hold reports at the fast
corner, both modes, every path group, each path timed again from
sign-off's own inputs (``make worst-paths``). The skew is the launch
latency less the capture latency. An input port launches at the arrival of
the register pin that its budget counts from.

Lane:

.. list-table::
   :header-rows: 1

   * - Kind
     - Slack (ns)
     - Start
     - End
     - Cells (ns)
     - Wire (ns)
     - Skew (ns)
   * - setup 1
     - +0.150
     - ``u_su0.pin_data[1][43]$_DFF_P_/CLK``
     - ``u_su0.early_re[27]$_DFF_P_/D``
     - 6.252
     - 0.097
     - +0.286
   * - setup 2
     - +0.170
     - ``u_su0.pin_data[1][43]$_DFF_P_/CLK``
     - ``u_su0.early_re[23]$_DFF_P_/D``
     - 6.229
     - 0.101
     - +0.285
   * - setup 3
     - +0.181
     - ``u_su0.pin_data[1][43]$_DFF_P_/CLK``
     - ``u_su0.early_re[28]$_DFF_P_/D``
     - 6.225
     - 0.098
     - +0.295
   * - setup 4
     - +0.232
     - ``u_su0.pin_data[1][43]$_DFF_P_/CLK``
     - ``u_su0.early_re[25]$_DFF_P_/D``
     - 6.157
     - 0.101
     - +0.292
   * - setup 5
     - +0.234
     - ``u_su0.pin_data[1][43]$_DFF_P_/CLK``
     - ``u_su0.early_re[22]$_DFF_P_/D``
     - 6.164
     - 0.100
     - +0.286
   * - hold 1
     - +0.082
     - ``scan_in[2]``
     - ``u_sched.narrow_symbol[0][29]$_DFFE_PP_/SCD``
     - 0.098
     - 0.000
     - -0.054
   * - hold 2
     - +0.086
     - ``scan_in[1]``
     - ``u_su0.pin_data[0][63]$_DFF_P_/SCD``
     - 0.167
     - 0.002
     - -0.121
   * - hold 3
     - +0.093
     - ``scan_in[3]``
     - ``u_sched.narrow_slot_ahead[0][0]$_DFFE_PP_/SCD``
     - 0.096
     - 0.001
     - -0.040
   * - hold 4
     - +0.109
     - ``scan_in[0]``
     - ``u_su0.pin_data[0][53]$_DFF_P_/SCD``
     - 0.189
     - 0.005
     - -0.123
   * - hold 5
     - +0.109
     - ``u_su0.pipe_ctx[4][0]$_DFF_PP0_/CLK``
     - ``u_su0.term_round_i[4]$_DFF_P_/SCD``
     - 0.139
     - 0.001
     - -0.087

Top:

.. list-table::
   :header-rows: 1

   * - Kind
     - Slack (ns)
     - Start
     - End
     - Cells (ns)
     - Wire (ns)
     - Skew (ns)
   * - setup 1
     - +0.713
     - ``u_decoder.command_global_q[2]$_DFFE_PP0P_/CLK``
     - ``u_decoder.owner_global_q[0]$_DFFE_PP0P_/D``
     - 5.888
     - 0.096
     - +0.128
   * - setup 2
     - +0.900
     - ``u_stats.c_forward_e_q$_DFF_P_/CLK``
     - ``u_stats.d_sum_q[28]$_DFF_P_/D``
     - 5.684
     - 0.030
     - +0.239
   * - setup 3
     - +0.905
     - ``u_decoder.command_global_q[2]$_DFFE_PP0P_/CLK``
     - ``u_decoder.owner_global_q[3]$_DFFE_PP0P_/D``
     - 5.688
     - 0.103
     - +0.128
   * - setup 4
     - +0.921
     - ``u_stats.c_forward_e_q$_DFF_P_/CLK``
     - ``u_stats.d_sum_q[21]$_DFF_P_/D``
     - 5.671
     - 0.030
     - +0.229
   * - setup 5
     - +0.921
     - ``u_decoder.command_global_q[2]$_DFFE_PP0P_/CLK``
     - ``u_decoder.owner_global_q[1]$_DFFE_PP0P_/D``
     - 5.651
     - 0.103
     - +0.127
   * - hold 1
     - +0.052
     - ``eq2_data[6]``
     - ``u_router.word_data[70]$_DFF_P_/D``
     - 0.123
     - 0.000
     - -0.113
   * - hold 2
     - +0.055
     - ``eq3_data[28]``
     - ``u_router.word_data[124]$_DFF_P_/D``
     - 0.107
     - 0.001
     - -0.097
   * - hold 3
     - +0.063
     - ``eq0_data[12]``
     - ``u_router.word_data[12]$_DFF_P_/D``
     - 0.154
     - 0.003
     - -0.138
   * - hold 4
     - +0.067
     - ``eq0_data[13]``
     - ``u_router.word_data[13]$_DFF_P_/D``
     - 0.149
     - 0.002
     - -0.128
   * - hold 5
     - +0.070
     - ``eq2_data[19]``
     - ``u_router.word_data[83]$_DFF_P_/D``
     - 0.116
     - 0.001
     - -0.087

Hand-off files
--------------

``build/handoff/manifest.tsv`` of this build, with each file's SHA-256 and
size in bytes:

.. code-block:: text

   2bf96e795f5c978a78bedf1f5f91397ab0de5d4df5f7e6fcbab87c60e5775e48  icf_lane/icf_lane.gds  50059848
   71ea3678e05c661457960bb273881eeeae8376b609a3eb4451192486dfe1ad6d  icf_lane/icf_lane.lef  45118
   9fff593a49aa4c48ce6a75927c7800b6ce44a6f9b2653317a72289e411b85f1d  icf_lane/icf_lane.v  5007720
   c691557844f5f88716cf6fef06af80cec6c24510de82c299fabe4d62eb17a104  icf_lane/icf_lane_slow.lib  275502
   50881cbabd0b824fbaa362ed60da985645414940a23ea2afff40ea9dca007b59  icf_lane/icf_lane_slow.spef  48177538
   4ac76e9c6a88cf4ec4012c6ff0254eb00df2a00abbc64cee1cf7ee68f9a7120d  icf_lane/icf_lane_typ.lib  278528
   8fb58569008637c426c7b087722d891da0c8560859d23dddcd3afc923d178283  icf_lane/icf_lane_typ.spef  48177535
   bee123e22a81fbf0ca2749d9e54fe1b73b8417467fc5adbdd4b1b0be5f45df92  icf_lane/icf_lane_fast.lib  279994
   2be677721674f5a328ccdf6076196a56e2152596f544647645cb9e70ef8c35f7  icf_lane/icf_lane_fast.spef  48177538
   d82dbfd68f7d5a32b251901700636de28dcc3087a462b59527b45ff633d955ea  icf_lane/icf_lane_func.sdc  36209
   58f4bde6f0667a73b07e75d0e2bd44816bc34990c85627198f1670e9dcc8a358  icf_lane/icf_lane_shift.sdc  35599
   1ed6be28e7918550db9b21ff38b53f9076e4a093ea74ea3c0c8719ed38e4840f  mawenzi_icf/mawenzi_icf.gds  115515276
   55c3e89deb15f5496cae9a2a195e58dfddb7d8588e7b4da115b91d4d38940a33  mawenzi_icf/mawenzi_icf.lef  304271
   746c029ef7bae4f9c6ebb5456f0a41e801505c88594a5a9281bcc5ca51981a02  mawenzi_icf/mawenzi_icf.v  5227362
   09bd1a7d983e2c347502c43352c24c32ed41645b038f3b20a4b7e2e01c8c8070  mawenzi_icf/mawenzi_icf_slow.lib  1807215
   810ac40ca4b48cbd181d4443dc54768bfcc789f9472f5e34159d877ee17bdc4c  mawenzi_icf/mawenzi_icf_slow.spef  55478942
   3693d19500ccd4b0f04318bd9065bc99c608edc5e8794133e8b32398d7b429b4  mawenzi_icf/mawenzi_icf_typ.lib  1840022
   936e7c7b622ee89ec757b19228d722d8a6b42e77212850da6e3d88fa8c13daaf  mawenzi_icf/mawenzi_icf_typ.spef  55478939
   9cbe54715c0c7c91d538e4c43dbedf9ea27c42594c0df014c22fd39e3a39a3fe  mawenzi_icf/mawenzi_icf_fast.lib  1841827
   ed0fdd6f210be0aee247e75962931905b529e4f9935b4683be0de17feb61456c  mawenzi_icf/mawenzi_icf_fast.spef  55478942
   89792f0972a1bd95bdaf4c074549f47937f1b7a45ecd3bf1b40e53faf95f26e3  mawenzi_icf/mawenzi_icf_func.sdc  229598
   c49b73a96a63bcbc9c4434deb651ec3d711cbdd4af09568bfd7b73af26e0387f  mawenzi_icf/mawenzi_icf_shift.sdc  228996

Earlier attempts
----------------

Two starts on clean clones were stopped before this run. The first ran
``SIGNOFF_FLAGS="--release --record"``, which the command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the release bars have a run of their own
(run 17). The landing checks beside it then found the bench at 13 runs
against the command's limit of twelve, and commit f62293b moved the new
release trials into the handover run. In the second, a sign-off process
left over from the first wrote into the new build folder, and the lane's
run stopped with ``holds files that signoff did not write``. Both build
folders were removed, and this run started from an empty one.
