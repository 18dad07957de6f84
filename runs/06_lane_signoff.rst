06 Second whole sign-off run of the lane
========================================

The sign-off command was run whole on ``signoff/icf_lane.toml`` with
``--record``, on the routed lane of run 03 and the RTL, testbench and
configuration of commit c729a99 and later. The verdict is
``SIGNOFF PASS icf_lane: 29 passed``, with frozen, rebuilt, levels and
faults not applicable and the record written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +0.355 ns
   * - Hold slack, worst over modes and corners
     - +0.039 ns
   * - Clock-pin slew at typical
     - 93 ps
   * - Static IR drop
     - 0.053% (0.64 mV), limit 2%
   * - Power on the sustained workload
     - 73.4 mW
   * - Synthesized cells
     - 50,430
   * - Loop, lane rate, capture latency
     - 26 clocks, 17,280 ksym/s, 2 cycles
   * - DRC run time
     - 2,046 s

The misses of run 04 are closed: the testbench passes all twelve runs on the
RTL and both netlists, the reset crossing is listed, and the scheduler is
listed as retimed on the strength of the equivalence proof.

Not checked: the deck's density rules. The drop is taken with ideal supplies
on the lane's 72 TopMetal1 pin shapes, so the top's own share is judged at
the top.
