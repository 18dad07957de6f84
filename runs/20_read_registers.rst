20 SRAM read registers sized after the clock tree
=================================================

Release 1.0's worst lane path (run 16) started at ``u_su0.pin_data[1][43]``,
an x1 scan flop that drove 180 fF over about 350 um, with its launch clock
0.29 ns late. The flop is one of the 128 SRAM read registers that the flow
fixes at the macros' pins before the first global placement. The derivative
has the same stage unit.

Cause
-----

Synthesis gives every read register the x1 flop, the scan swap turns it
into ``sg13g2_sdfrbpq_1``, and the flow sets it FIRM at its pin. The
router's repair never resizes a fixed cell, so no repair stage could give it
more drive. The same repair on the same database, with only the flop's
placement status changed:

.. list-table::
   :header-rows: 1

   * - Database and repair
     - Status
     - Master after repair
     - Path slack
   * - Placed lane, ``repair_timing``
     - FIRM
     - ``sg13g2_sdfrbpq_1``
     - +0.66 ns
   * - Placed lane, ``repair_timing``
     - PLACED
     - ``sg13g2_sdfrbpq_2``
     - +1.12 ns
   * - Clock tree stage before its repair, the flow's repair
     - FIRM
     - ``sg13g2_sdfrbpq_1``, 0 of 128 read registers at x2
     - +0.54 ns
   * - Clock tree stage before its repair, the flow's repair
     - PLACED
     - ``sg13g2_sdfrbpq_2``, 14 of 128 at x2
     - +0.85 ns

The other explanations did not hold. The do-not-touch flag sits on the
read nets, not on the registers, and clearing it changed nothing. Repair
did upsize 127 other scan flops that start paths. ``sg13g2_sdfrbpq_2`` has
the same footprint, one site wider, and no list bars it. In the release 33
read registers drive a load more than 100 um away (17 to 193 fF), but only
``pin_data[1][43]`` and ``pin_data[1][40]`` sit on paths under 0.5 ns.

Fix
---

The repair after the clock tree now releases the read registers of a level
that sets ``SIZE_READ_REGISTERS = 1`` (the lane, and so the derivative
lane), then puts each back on its own site and fixes it again before the
placement is legalized (commit 2072231). A register that grew keeps its
left edge, or its right edge where a fixed neighbour stands close. Without
putting them back, repair moved them up to 360 um into the logic. The top
does not set it, so its 32 read registers are placed as before.

Release 1.0 rebuilt
-------------------

The release was rebuilt with ``make -f flow.mk routed handoff THREADS=8``.
Sign-off's timing groups (``signoff run ... --only
slack,clocks,electrical``) then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - This run
   * - ``pin_data[1][43]``
     - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
   * - Read registers at x2, at their pins
     - 0, 128 of 128
     - 13, 128 of 128
   * - Lane setup, slow corner (sign-off)
     - +0.150 ns
     - +0.250 ns
   * - Lane hold, fast corner (sign-off)
     - +0.082 ns
     - +0.080 ns
   * - Lane hold buffers
     - 129
     - 133
   * - Top hold (sign-off)
     - +0.052 ns
     - −0.113 ns, then +0.020 ns after the hold repair below

The lane's timing views changed with it, so the top was synthesized,
placed and routed again. Its sign-off run missed hold at one endpoint, the
statistics macro's ``A_ADDR[0]`` from ``u_stats.read_address_q[0]``, by
0.113 ns at the slow corner, 0.097 ns at typical and 0.084 ns at the fast
corner. The flow's last hold repair works on global routes, where it had
kept 0.15 ns in hand, and the macro's clock pin came out 0.22 ns after the
register's once routed. The top's ECO stage on the routed database now also
repairs hold, adding delay cells only, with 0.1 ns in hand at the slow
corner on its own extraction (commit 4d6611d). It added 41 cells and no
other cell moved::

   eco: 41 cells added by hold repair
   eco: 46 buffers added, top registers 1.961 to 2.425 ns, spread over all registers 0.464 ns

Sign-off then read the top at +0.600 ns of setup and +0.020 ns of hold,
with every slack, clock, electrical and routing item passed. Run 21 signs
release 1.0 off again on this layout. The same change in the derivative
lane is in run 22.

Not taken
---------

The repair on the global routes still leaves the read registers fixed.
Releasing them there too gained another 0.2 ns on the lane in the flow, but
read the fast-corner hold at the SRAM write pins 0.05 ns under the flow's
margin, and the lane passes without it.
