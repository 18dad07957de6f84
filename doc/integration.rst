Mawenzi-ICF integration notes
=============================

These notes are for you if you place Mawenzi-ICF in the receiver chip. The
block is one hard macro, ``mawenzi_icf``, 4159.20 x 2079.60 um, that
contains four copies of the hard lane ``icf_lane`` (1005.12 x 1598.94 um)
and one statistics macro. The ports and word formats are in the Interface
specification. This page is the hand-off document of release 1.0: the files,
the pins, supply, clocks, budgets, resets, scan, capacity and memory test,
and what is still open.

Files
-----

``make handoff`` builds every file from the committed sources, in
``build/handoff/icf_lane`` and ``build/handoff/mawenzi_icf``, and writes
``build/handoff/manifest.tsv`` with the level, kind, corner or mode, size and
SHA-256 checksum of each file. The record of run 16 gives the checksums
of the released build.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Built by
     - Committed
   * - ``LEVEL.gds``
     -
     - layout flow, after routing. The block's GDS holds the lanes' and the
       SRAM macros' layout merged in.
     - no
   * - ``LEVEL.lef``
     -
     - abstract of the routed level
     - yes
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - slow, typical, fast
     - one timing session a corner, from that corner's SPEF and an SDC
       without driving cells
     - yes
   * - ``LEVEL.v``
     -
     - routed netlist, without fill cells
     - no
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - slow, typical, fast
     - the flow's extraction of the routed level, with the corner's wire
       capacitance (slow 1.12, typical 1.0, fast 0.88 of nominal)
     - no
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``shift``
     - the committed constraints, written out resolved at the slow corner,
       so that they need none of the project's procedures
     - yes

The committed copies of the abstracts, timing views and constraints are in
``tools/views``. ``make release-views`` writes them again from a build, and
each level's sign-off fails if the built files differ from them. To rebuild
one level's files, run ``make -f flow.mk handoff-lane-views`` or
``handoff-top-views``. Each rebuilds the routed level first when one of its
inputs has changed.

Sign-off reads the slow corner at maximum RC and the fast corner at minimum
RC, as the SPEF files do. The block's flat timing, with the lanes' netlists
and parasitics in place of their views, passed at every corner (run 16).

Pins
----

Signal pins sit on Metal4 on the north and south edges and on Metal3 on the
west and east edges, as the LEF gives them. Positions are counted from the
block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - north
     - Metal4
     - ``eq0_data``, ``eq0_valid``
     - 983.52
     - 1014.24
   * - north
     - Metal4
     - ``eq1_data``, ``eq1_valid``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - 1955.04
     - 2059.68
   * - north
     - Metal4
     - ``eq2_data``, ``eq2_valid``
     - 2999.52
     - 3030.24
   * - north
     - Metal4
     - ``eq3_data``, ``eq3_valid``
     - 4044.96
     - 4075.68
   * - north
     - Metal4
     - ``scan_in[0]`` to ``scan_in[18]``
     - 719.52
     - 4019.04
   * - south
     - Metal4
     - ``dec0_data``, ``dec0_valid``
     - 868.32
     - 906.72
   * - south
     - Metal4
     - ``dec1_data``, ``dec1_valid``
     - 1585.44
     - 1717.92
   * - south
     - Metal4
     - ``dec2_data``, ``dec2_valid``
     - 2865.12
     - 2903.52
   * - south
     - Metal4
     - ``dec3_data``, ``dec3_valid``
     - 3909.60
     - 3948.00
   * - south
     - Metal4
     - ``scan_out[0]`` to ``scan_out[18]``
     - 719.52
     - 4035.36
   * - west
     - Metal3
     - ``cap_in``, ``cap_clk``, ``cap_rst_n``, ``scan_in[19]``
     - 9.66
     - 98.70
   * - east
     - Metal3
     - ``cap_out``, ``scan_out[19]``
     - 9.66
     - 97.02

``clk`` enters at x = 2037.60 um on the north edge and ``cap_clk`` at
y = 56.70 um on the west edge.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal2 straps that run east to west
across the whole die, 4.0 um wide, one of each net every 40 um, with 6.0 um
between a VDD and a VSS strap. TopMetal2 is the kit's top metal, so the
chip feeds the straps at their ends on the east and west edges, or along
them through pad openings or bumps. The 3% static drop allowed per rail is
counted from those straps and shared as 1% in the top and 2% in each lane.
The chip grid's own drop comes on top of it.

The top's sign-off applies the supply along the straps and measures 0.039%
of drop (run 16). Fed at the two ends only, a strap drops about 8 mV in the
middle at the workload's 241.1 mW (run 16), 0.66% of 1.2 V, inside the
top's 1%.
At the lanes' vectorless slow-corner current it would drop about 3%, so if
your chip can draw that much, feed each strap at least every 2.3 mm.

Each lane brings its grid up to TopMetal1 straps that run north to south,
3.0 um wide, 22 for each net, 45.6 um apart for each net, and these are the
lane's supply pins. The lane's sign-off applies the supply along the whole
length of these straps and measures 0.041% of drop (run 16). Inside the
block, a TopVia2 of two cuts joins each TopMetal2 strap to every lane strap
of its net that it crosses, so each lane strap is fed every 40 um and at
most 34.64 um from its ends. ``make check-supply-feed`` holds this on the
block's layout: 880 fed crossings for each net and lane, 7,040 in all, and
none without its via (run 16). The extra drop between feed points is below 0.3 mV
at the lanes' vectorless slow-corner current, well within the lane's 2%.

Clocks
------

``clk`` runs at 138.24 MHz (7.2337 ns) and ``cap_clk`` at 102.4 MHz
(9.765625 ns) in the ``func`` mode, and both at 25 MHz in the ``shift``
mode. The two are asynchronous, and the block has no path between them, so
you can clock them from unrelated sources.

The insertion delays below are the clock arrivals at the block's registers,
the lanes' registers included, read flat from the clock port at each
corner's wire model (run 16).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Least (ns)
     - Mean (ns)
     - Largest (ns)
     - Spread (ns)
   * - ``clk``
     - slow
     - 19,300
     - 1.890
     - 2.101
     - 2.323
     - 0.433
   * - ``clk``
     - typical
     - 19,300
     - 1.170
     - 1.301
     - 1.444
     - 0.275
   * - ``clk``
     - fast
     - 19,300
     - 0.756
     - 0.847
     - 0.971
     - 0.215
   * - ``cap_clk``
     - slow
     - 210
     - 0.557
     - 0.571
     - 0.582
     - 0.024
   * - ``cap_clk``
     - typical
     - 210
     - 0.357
     - 0.363
     - 0.369
     - 0.012
   * - ``cap_clk``
     - fast
     - 210
     - 0.245
     - 0.248
     - 0.254
     - 0.009

The capture bus is registered at the west edge and again at the east edge,
so ``cap_out`` follows ``cap_in`` by exactly two ``cap_clk`` cycles (bench,
run 16). At the slow corner the clock arrivals at the block's port
registers lie within 0.015 ns of their mean for ``cap_clk`` and within
0.190 ns for ``clk``, the mean from which the budgets count (run 16).

Interface timing
----------------

The budgets count from the mean clock arrival at the block's port
registers, and leave the stated time outside the block. Drive every input
from a cell no stronger than sg13g2_buf_4 and keep every output load near
10 fF, or rebudget. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``eq*``
     - ``clk``
     - 3.25 ns input delay
     - 3.25 ns
   * - ``dec*``
     - ``clk``
     - 2.9 ns output delay
     - 2.9 ns
   * - ``cap_in``, ``cap_out``
     - ``cap_clk``
     - 4.9 ns each
     - 4.9 ns each
   * - ``scan_in[0]`` to ``scan_in[18]``
     - ``clk``
     - 3.25 ns
     - 10.0 ns
   * - ``scan_out[0]`` to ``scan_out[18]``
     - ``clk``
     - 2.9 ns
     - 10.0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``cap_clk``
     - 4.9 ns each
     - 10.0 ns each
   * - ``rst_n``, ``cap_rst_n``
     - none
     - asynchronous, at most 5 ns from the pin to the synchronizers and
       lane pins
     - 10 ns
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

The input streams have no ready signal. A word that the block cannot store
is dropped and counted, and the count is reported in a status word after each
statistics interval.

Resets
------

``rst_n`` resets the core and ``cap_rst_n`` the capture pipe. Each may be
asserted and released at any time. It asserts asynchronously and is released
through a two-flop synchronizer on its own clock, and each lane
synchronizes ``rst_n`` once more behind its pin. Hold each low for at least
four cycles of its clock while that clock runs. During reset the block
ignores its inputs and holds its outputs low. With ``test_mode`` high the
synchronizers pass both resets straight through.

Scan
----

Every register is a scan flop. The block has twenty chains, which shift
without inversion. Chains 0 to 15 run through the lanes (lane l, lane chain
c at ``4*l + c``), 16 to 18 through the top's core logic and 19 through the
capture pipe. The table gives the lanes' chains for lane 0, and the others
are the same in ``u_lane1`` to ``u_lane3``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0, 4, 8, 12
     - ``clk``
     - 825
     - ``u_lane0/u_su0.pin_data[0][53]``
     - ``u_lane0/u_su0.pin_data[1][0]``
   * - 1, 5, 9, 13
     - ``clk``
     - 826
     - ``u_lane0/u_su0.pin_data[0][63]``
     - ``u_lane0/u_su0.pin_data[1][22]``
   * - 2, 6, 10, 14
     - ``clk``
     - 825
     - ``u_lane0/u_sched.narrow_symbol[0][29]``
     - ``u_lane0/u_pred.prediction[26][19]``
   * - 3, 7, 11, 15
     - ``clk``
     - 826
     - ``u_lane0/u_sched.narrow_slot_ahead[0][0]``
     - ``u_lane0/u_pred.prediction[27][9]``
   * - 16
     - ``clk``
     - 2,019
     - ``u_router.word_data[71]``
     - ``u_merge.dec_data[158]``
   * - 17
     - ``clk``
     - 2,019
     - ``u_router.word_data[29]``
     - ``u_merge.dec_data[143]``
   * - 18
     - ``clk``
     - 2,020
     - ``u_router.table_lane_q[104]``
     - ``u_merge.reverse_global_q[852]``
   * - 19
     - ``cap_clk``
     - 210
     - ``u_capture.west_q[93]``
     - ``u_capture.east_q[17]``

The flop names are the routed netlist's instance names without the
synthesis suffix. ``make check-scan-shift`` counts the chains from the
routed netlists and shifts a seeded pattern through each. No chain mixes
clocks or ends on a synchronizer's first stage. In the ``shift`` mode
``scan_en`` and ``test_mode`` are 1, and in capture ``test_mode`` stays 1
with ``scan_en`` at 0, which opens every clock gate and passes both resets
straight through.

Memory test
-----------

The block offers no memory test of its own. The 17 SRAM macros' BIST ports
are tied inactive in the SRAM wrapper, and no port of the block reaches
them. Every read register at a macro's outputs, and every register whose logic
drives a macro's address, data and enable pins, is a scan flop, but scan
cannot write or read the arrays. The logic and nets between those registers
and the macro pins are therefore tested only through the arrays.

What the chip must provide:

* A test of the arrays. Without BIST access this can only be a functional
  test through the block's ports: a stream of symbols on mapped contexts
  writes and reads every lattice memory word, and the decisions and the
  statistics status words show a wrong bit. The block's testbench and
  reference model can give the expected outputs of such a stream, but no
  pattern set is released, and its coverage of the arrays is not measured.
* A march test with repair or diagnosis, if the chip needs one. It needs the
  BIST ports brought out to the block's edge, which is a change to the RTL
  and the layout of both levels.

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

Open items
----------

* The top has not passed the kit's extra DRC rules. The groups of them
  that ended found no marker, and the rest did not end (run 15). The lanes
  pass them in their own run, and the top passes the main rules (run 16).
* Memory test, as above.
* The supply straps fed only at their ends stay within the top's 1% at the
  workload but not at the lanes' vectorless slow-corner current, as above.
* The sign-off benches leave a few mutants alive, each with its answer in
  the testbench's notes. At the release bars the lane catches 26 of 30 and
  18 of 20 in control logic, and the top 29 of 30 and 18 of 20 (run 17).
* The block's gate-level runs have no delays and do not run the capture
  mode, and its flat timing uses the layout flow's extraction.
* When a map command that needs no drain waits behind others, the
  specification leaves its admission time free.
* The two-unit variant is not laid out.
