11 Top signed off
=================

The final layout of run 10 was given a whole sign-off run with
``--record``, with the extra DRC rules left out as a release of over 10,000
cells does, and with the testbench of commit bdc3b36, which catches two more
mutants. The verdict was SIGNOFF PASS, 30 checks passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed, 857 s
   PASS  mutants      2 of 2 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1193 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mawenzi_icf: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.474 ns
   * - Hold slack
     - +0.161 ns
   * - Static IR drop
     - 0.072%
   * - Clock skew, port skew
     - 0.236 ns, 0.073 ns
   * - Block power, sustained workload
     - 339.6 mW
   * - Synthesized cells without the lanes
     - 22,090
   * - DRC markers, main rules
     - 0
   * - Mutants caught, all and control
     - 100%, 90%
   * - Line and branch coverage
     - 99.4%, 97.9%

The figures are in the record file. The lane was taken as a black box by
DRC and LVS, on the strength of its own passing run 06 on the same GDS file.
The run took 41 minutes. Not run at the top: the kit's extra DRC rules (see
run 10), density and faults.
