08 Top with its SRAM read nets held
===================================

The top's placement of run 03 left 27 of the statistics macro's 32 read
registers where timing-driven placement had put them, up to 65 um from the
macro's pins, each behind a buffer that its repair had kept. This run held
the macro's read nets unbuffered from the start of global placement, so that
all 32 registers were put at the pins before the first repair. It used the
RTL, constraints and lane views of run 03 and its own build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 08
   * - Read registers at the pins
     - 5 of 32
     - 32 of 32
   * - Flow's worst setup slack, extracted
     - +0.527 ns
     - +0.049 ns
   * - Sign-off setup slack, slow corner
     - +0.474 ns
     - -0.402 ns
   * - Sign-off hold slack
     - +0.101 ns
     - +0.049 ns

Report lines (``--only slack,electrical``)::

   fail setup/func/slow_1p08V_125C: -0.40193 ns (at least 0),
     u_router.word_valid[3]$_DFF_PP0_/Q to u_router.route_lane_q[7]$_DFF_P_/D

The failing path lies in the router in the north strip, far from the
statistics macro. It ends in weak gates (sg13g2_nand4_1, sg13g2_o21ai_1)
that drive 60 fF of wire at slews of 1.1 ns. The new placement moved the
router's cells a little, and the repair at global routing did not reach its
0.5 ns margin on this path.

The same path shows why the flow and sign-off differ. Sign-off extracts the
slow corner with 12% more wire capacitance than nominal (the SPEF's unit is
1.12 pF) and the fast corner with 12% less (0.88 pF), at maximum and minimum
RC. The flow times both corners on nominal wires. On this path the
capacitances read 61.5 fF against 56 fF, each gate was 8 to 10% slower, and
the data path took 0.47 ns longer. That is the difference that the top's
setup margin of 0.5 ns has covered since run 03.

The change was dropped, and the top stays at the layout of run 03. Its read
registers remain up to 65 um from the pins. The timing of that layout passes
at sign-off with +0.474 ns.
