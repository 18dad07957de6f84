Mawenzi-ICF integration notes
=============================

These notes are for you if you place Mawenzi-ICF in the receiver chip. The
block is one hard macro, ``mawenzi_icf``, that contains four copies of the
hard lane ``icf_lane`` and one statistics macro. The ports and word formats
are in the Interface specification. This page covers what the chip around
the block must provide.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Built by
   * - GDS, LEF abstract
     - block and lane
     - the layout flow, after routing
   * - Liberty, slow, typical and fast
     - block and lane
     - one timing session a corner, from an SDC without driving cells
   * - Netlist and SPEF by corner
     - block and lane
     - the layout flow and extraction
   * - SDC, ``func`` and ``shift``
     - block and lane
     - the committed constraints, written out resolved at the slow corner

``make -f flow.mk handoff`` puts them in ``build/handoff/icf_lane`` and
``build/handoff/mawenzi_icf``. The written SDC names its budgets' reference
register by pin, so it needs no procedure of the project's.

Sign-off reads the slow corner at maximum RC (12% more wire capacitance
than nominal) and the fast corner at minimum RC (12% less). Each corner's
SPEF is the nominal extraction with its capacitance unit scaled so, and
each corner's timing view is written from that corner's SPEF, in a session
of its own. The block's flat timing, at the corners' wire models and with
the lanes' netlists in place of their views, passed at every corner.

Clocks and resets
-----------------

``clk`` (138.24 MHz) enters at the middle of the north edge and ``cap_clk``
(102.4 MHz) on the west edge. The two are asynchronous, and the block has no
path between them, so you can clock them from unrelated sources. In the
``shift`` mode both run at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

``rst_n`` and ``cap_rst_n`` may be asserted at any time and released at any
time. Each is synchronized inside the block. Hold each low for at least four
cycles of its clock while that clock runs. During reset the block ignores its
inputs and holds its outputs low.

Interface timing
----------------

The budgets below count from the mean clock arrival at the block's port
registers. Drive every input from a cell no stronger than sg13g2_buf_4 and
keep every output load near 10 fF, or rebudget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Time left outside the block
   * - ``eq*``
     - ``clk``
     - 3.25 ns input delay
   * - ``dec*``
     - ``clk``
     - 2.9 ns output delay
   * - ``cap_in``, ``cap_out``
     - ``cap_clk``
     - 4.9 ns each

The input streams have no ready signal. A word that the block cannot store
is dropped and counted, and the count is reported in a status word after each
statistics interval.

Capacity
--------

The block as released has one stage unit in each lane (``STAGE_UNITS`` = 1).
A lane cancels one 5.12 Msym/s channel, or up to 8.64 Msym/s of narrow
channels, so the block cancels four wide channels in all against the twelve
of the receiver at full wide load. Map at most one wide channel to each lane.
While a lane's wide channel runs, every other symbol of that lane is sliced
without cancellation and leaves as a decision of kind 3, so the receiver
keeps every decision, and the status word counts them for each lane. A
variant with two stage units cancels three wide channels a lane. It is
tested but not laid out or signed off in this release.

Power
-----

The block's supply comes in on TopMetal2 straps across the whole die, which
the chip grid joins from above. The 3% static drop allowed per rail is
counted from those straps and shared as 1% in the top and 2% in each lane.
The chip grid's own drop comes on top of it.

Test
----

All registers are scan flops. The twenty chains are listed in the
specification (Clocks, scan and clock gating). Chain 19 runs on ``cap_clk``
and the others on ``clk``. With ``test_mode`` high, the reset synchronizers
pass ``rst_n`` and ``cap_rst_n`` straight through, and every clock gate is
open.
