14 make signoff from a clean clone
==================================

A clean clone of commit 463d8fd, with an empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--record THREADS=8

which builds both levels from the RTL (synthesis, layout, the top's skew
ECO, views and hand-off files), runs the sign-off command's whole run on the
lane and then on the top, each with ``--record``, and then the project's own
checks. The RTL is that of commit cef2431, the freeze. The rebuilt DEFs of
both levels were byte-equal to those of run 13.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - Build of both levels and hand-off
     - DEFs byte-equal to run 13
   * - Lane, whole sign-off run
     - SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels and faults
       not applicable)
   * - Top, whole sign-off run
     - SIGNOFF PASS, 30 checks passed, levels with the lane's report of
       this run (frozen, rebuilt and faults not applicable)
   * - Own checks
     - all five pass: flat timing, scan shift, four-state reset, TopMetal2
       spacing, layout targets
   * - ``make signoff``
     - exit 0, 44 minutes from the empty build folder

Lane figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.150 ns
   * - Hold slack
     - +0.082 ns
   * - Static IR drop, VSS and VDD
     - 0.041% and 0.036% (at most 2%)
   * - DRC with the extra rules, 862 rules
     - 0 markers (1,362 s)
   * - LVS
     - 0 opens, 0 shorts
   * - Clock-pin slew at typical
     - 98 ps (at most 150)
   * - Power, workload run, typical corner
     - 50.2 mW
   * - Cells at sign-off, buffers and ties aside
     - 29,778 (at most 57,000)
   * - Mutants caught, all and control
     - 26 of 30 and 19 of 20
   * - Line and branch coverage
     - 100% and 100%
   * - Equivalence, placed netlist against synthesis
     - 3,302 of 3,302 registers, 42 of 42 outputs

Report lines::

   PASS  drc          3 of 3 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 558 s
   figures: bench_loop_clocks=26 bench_capture_latency_cycles=2 bench_lane_rate_ksps=8640 synth_cells=30744 ... power_mw=50.183 period_ns=7.2337 setup_slack_ns=0.14968 hold_slack_ns=0.082062
   SIGNOFF PASS icf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lane's mutant survivors are the scheduler's slot-ahead count (0), the
narrow FIFO's used bit (11), the slot phase distance (20), the stage
unit's stage pipeline without reset (24) and a slot counted as owned in the
clock of its release (108). Their answers are in the testbench's notes.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.713 ns
   * - Hold slack, fast corner
     - +0.052 ns
   * - Port skew, clk and cap_clk, slow corner
     - 0.190 ns and 0.015 ns (at most 0.5)
   * - Static IR drop, VSS and VDD
     - 0.039% and 0.039% (at most 1%)
   * - DRC, main rules (590)
     - 0 markers (974 s)
   * - LVS
     - clean, the lanes and the statistics macro as black boxes
   * - Clock-pin slew at typical
     - 87 ps (at most 150)
   * - Block power, workload run, typical corner
     - 241.1 mW, the four lanes at 50.2 mW each from their own run
   * - Cells at sign-off without the lanes, buffers and ties aside
     - 21,397 (at most 39,000)
   * - Mutants caught, all and control
     - 29 of 30 and 18 of 20
   * - Line and branch coverage
     - 99.5% and 98.2%

Report lines::

   PASS  drc          3 of 3 items passed, 974 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mawenzi_icf: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks on the rebuilt layouts::

   corner mode     setup_ns    hold_ns setup_vi  hold_vi  skew_ns  insertion
   slow   func       0.1291     0.1369        0        0   0.4330     2.3233
   fast   func       2.8912     0.0846        0        0   0.2149     0.9709
   ok   specified utilization 53.98% of 30748 synthesized cells with scan flops and macros, between 53.87% and 54%
   ok   128 of 128 SRAM read registers at their pins
   ok   die 4159 x 2080 um, ratio 2.000, long side east-west

The block's power fell from 339.6 mW (run 11) to 241.1 mW, mostly because
each lane lost a stage unit (73.4 to 50.2 mW). The top's survivors are the
scheduler's carried-clear register without reset, the slicer's marker
register without reset, which the lane's own run catches with its
lane-level bench, and the scheduler's marker branch in the logic of the
issued clear. The top's extra DRC rules were not run (pending row
``extra_drc_top``).

