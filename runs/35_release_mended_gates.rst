35 Release 1.0 laid out again with the mended clock gates
=========================================================

Each clock gate's test enable now comes from ``scan_en`` alone, where it was
``scan_en || test_mode``. In capture every gate had passed every clock, so
the router's skid FIFO entries, the statistics unit's held updates and its
output words loaded in every clock and lost what they held. The mend is in
``icf_clock_gate``, the only clock gate of the design. No other register
takes ``test_mode``: the reset synchronizers pass their pin through in test
mode, as the specification has them, and the memory test's multiplexers
are selected by its own hold. Release 1.0 was laid out again from the
mended RTL rather than changed by an ECO, because its sign-off rebuilds
every level from the RTL.

Synthesis gave the lane 30,987 cells against 30,744, so the outline that
follows the synthesized area grew from 1005.12 x 1598.94 um to 1007.04 x
1602.72 um, at 53.98% utilization of the synthesized cells with scan flops
and macros.

First whole run
---------------

``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS on both levels,
but the supply feed check failed:

.. code-block:: text

   supply_feed: u_lane0: VSS crossing at (24.400, 1859.550) um has no TopVia2 via
   supply_feed: 88 crossings without a TopVia2 via

The lane's north edge moved up to y = 1859.76 um, into the VSS strap at
1859.34 to 1863.34 um that the top's TopMetal2 grid puts there at an offset
of 10 um. The strap covered only the last 0.42 um of each lane TopMetal1
strap, where no via fits, and the power grid generator said so on each of
them (PDN-0110). The top's power grid now steps the TopMetal2 offset up by
1 um from 10 um until no strap lies across a lane edge. Release 1.0 takes
11 um, and the derivative keeps 10 um, where its straps miss the lane edges
by 0.10 um. The top was built again from its power grid stage on, and the
lane kept its layout.

Second whole run
----------------

The same command at commit 9b3e9ab, which built nothing again:

.. code-block:: text

   SIGNOFF PASS icf_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS mawenzi_icf: 31 passed; not applicable: frozen, faults, record
   supply_feed: every lane strap is fed, 7040 crossings over 4 lanes, each with its TopVia2 via
   equiv-lane-routed: PASS

Every own check passed, now with the lane's equivalence from the RTL to the
routed netlist (10 s and 1 s), and the worst paths were written. The
strict antenna reading of the top's merged GDS found no net over 200, the
largest ratio 199.87 on Metal5 at ``input5034`` (26 minutes). The kit's
extra DRC rules were not run on this top.

.. image:: 35_mawenzi_icf_block.png
   :alt: Release 1.0's block from its merged GDS, lanes with their macros and cells

.. list-table:: Sign-off figures against run 26
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 35
   * - Lane setup, hold (ns)
     - +0.250, +0.080
     - +0.442, +0.069
   * - Top setup, hold (ns)
     - +0.943, +0.066
     - +0.689, +0.076
   * - Flat setup, hold (ns)
     - +0.201, +0.095
     - +0.380, +0.074
   * - Flat ``clk`` spread, slow and fast (ns)
     - 0.417, 0.243
     - 0.283, 0.130
   * - Flat insertion, ``clk`` and ``cap_clk`` at slow (ns)
     - 2.071, 1.004
     - 2.278, 0.979
   * - Lane, top power (mW)
     - 50.2, 240.7
     - 50.4, 242.4
   * - Lane, top IR drop
     - 0.042%, 0.058%
     - 0.050%, 0.058%
   * - Lane die, block die (um2)
     - 1,607,127, 8,649,472
     - 1,614,003, 8,681,444
   * - Synthesized cells, lane and top
     - 30,744, 22,739
     - 30,987, 22,686

The lane's worst setup path is still inside the stage unit, from
``u_su0.read_pick[0]`` to ``u_su0.early_im[26]`` with 6.07 ns of cells, and
its worst hold path at a scan neighbour in the stage unit (+0.069 ns). The
top's worst setup path runs in the decoder, from
``u_decoder.table_read_bank[1]`` to ``u_decoder.owner_global_q[6]``
(+0.689 ns), and its worst hold at the input ``eq0_data[14]`` (+0.076 ns).
