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
SHA-256 checksum of each file. Release 1.0 is the build of run 21. Its
manifest holds the full list, and its checksums close this section.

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
``tools/views``, and they equal the files of run 21 byte for byte.
``make release-views`` writes them again from a build, and each level's
sign-off fails if the built files differ from them. To rebuild one level's
files, run ``make -f flow.mk handoff-lane-views`` or ``handoff-top-views``.
Each rebuilds the routed level first when one of its inputs has changed.

Sign-off reads the slow corner at maximum RC and the fast corner at minimum
RC, as the SPEF files do. The block's flat timing, with the lanes' netlists
and parasitics in place of their views, passed at every corner (run 21).

The manifest of run 21 gives these checksums and sizes in bytes:

.. code-block:: text

   7ab181552795c2416735334b27659e446d175c19f8f2b4d58c76dea5f6d6401f  icf_lane/icf_lane.gds              49893872
   be51f372d351f594cee306a0cd7f366c418f5e41f38ab1e771eda85a5a45abe0  icf_lane/icf_lane.lef              44963
   a8e58dbbcbd5dc30f445202bff74898190f3a6c48765ee0767b033fa6c48327f  icf_lane/icf_lane.v                5004229
   3eb079048a56f641b82765951841b81d9e4dbc081885a8be7c35b8fcab413712  icf_lane/icf_lane_slow.lib         275771
   fa18cbbed5be96ffda91b275abd3d08b05cf26635676fbd2111d17888a46004d  icf_lane/icf_lane_slow.spef        48042909
   5ea55e5243bb350b1e6b479495b7efede45fe93d903a2a7dafdef0d75eeb6fde  icf_lane/icf_lane_typ.lib          278173
   402694572dd32febba3dd25bafac1ef5336bf3d1fbc4680014befcfd0f179781  icf_lane/icf_lane_typ.spef         48042906
   3b0ceafaf8d6ee15df6153793f40aab9082b124103cb046101dbca8b304997f8  icf_lane/icf_lane_fast.lib         279617
   dbf092db5131e4374522db7667d76113a45d755ca7287bbc8527ab69d367c00a  icf_lane/icf_lane_fast.spef        48042908
   bcba24732cea93fcb8304072cd759b48bc8eef10692513292f37823e6732c8ad  icf_lane/icf_lane_func.sdc         35529
   8efa96791b65a704dd5120851fcc4c268441f46f59756bc9e68795d83b28b66f  icf_lane/icf_lane_shift.sdc        34935
   36921ed2c25384fd877f5698a784401cbca52b7e6726c0f5f56a47479db8a14e  mawenzi_icf/mawenzi_icf.gds        115110288
   960584a3ed131b03dc8bbcc84df55e33ead8ff93d580292bbb47262ce4d55904  mawenzi_icf/mawenzi_icf.lef        316465
   6e48daa2a984055cc9cad2a3197f6605e5a65e9515e2ce82c74a4198d69aa3d6  mawenzi_icf/mawenzi_icf.v          5228579
   539189cad5e2e2f52b82ef86a1f4f54005f9b7da7ff034d563267aac8e7d15f0  mawenzi_icf/mawenzi_icf_slow.lib   1792937
   10631d7b4535f572f94a62bfffeb44a67dc2804a7a65e0f498965b5d859eb479  mawenzi_icf/mawenzi_icf_slow.spef  55002058
   3c94a1a7a4da2d720a9c4520ecae1cbff9fe698ce4929e7558fd410f083b2429  mawenzi_icf/mawenzi_icf_typ.lib    1811435
   156e5262d279a36fd43dffc6c4a5c32d2ac6091864b5dc45bbda8cec2481fe52  mawenzi_icf/mawenzi_icf_typ.spef   55002055
   03b059da344cc09b01b250d35a3e8009f2de8c6db6a9efae46230571a25a4c10  mawenzi_icf/mawenzi_icf_fast.lib   1819946
   ebd431f77008197125386efbe9e98d47019eb32942d7ce464a7f80edcd885d4e  mawenzi_icf/mawenzi_icf_fast.spef  55002058
   f553c342d1ee7a197e44fd47b856c69a2853c65aa0a7d83c0a550e21988b659b  mawenzi_icf/mawenzi_icf_func.sdc   253790
   52569fbc2a157cb45b754a99eb09029f41041fed5bc464458b6df76e55e3fd94  mawenzi_icf/mawenzi_icf_shift.sdc  253084

Each GDS carries the time of its build in its header, so a GDS built again
has another checksum.

Pins
----

Signal pins sit on Metal4 on the north and south edges and on Metal3 on the
west and east edges, as the LEF gives them. Positions are those of run 21's
layout, counted from the block's lower left corner.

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
     - 2075.04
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
     - 1673.76
     - 1717.92
   * - south
     - Metal4
     - ``dec2_data``, ``dec2_valid``
     - 2865.12
     - 2950.56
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
     - 165.90
     - 254.94
   * - east
     - Metal3
     - ``cap_out``, ``scan_out[19]``
     - 167.58
     - 254.94

``clk`` enters at x = 1980.00 um on the north edge and ``cap_clk`` at
y = 254.94 um on the west edge.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal2 straps that run east to west
across the whole die, 4.0 um wide, one of each net every 40 um, with 6.0 um
between a VDD and a VSS strap. TopMetal2 is the kit's top metal, so the
chip feeds the straps at their ends on the east and west edges, or along
them through pad openings or bumps. The 3% static drop allowed per rail is
counted from those straps and shared as 1% in the top and 2% in each lane.
The chip grid's own drop comes on top of it.

The top's sign-off applies the supply along the straps and measures at most
0.044% of drop (run 21). Fed at the two ends only, a strap drops about 8 mV
in the middle at the workload's 241.5 mW (run 21), 0.66% of 1.2 V, inside
the top's 1%.
At the lanes' vectorless slow-corner current it would drop about 3%, so if
your chip can draw that much, feed each strap at least every 2.3 mm.

Each lane brings its grid up to TopMetal1 straps that run north to south,
3.0 um wide, 22 for each net, 45.6 um apart for each net, and these are the
lane's supply pins. The lane's sign-off applies the supply along the whole
length of these straps and measures at most 0.042% of drop (run 21).
Inside the block, a TopVia2 of two cuts joins each TopMetal2 strap to every
lane strap of its net that it crosses, so each lane strap is fed every 40 um
and at most 34.64 um from its ends. ``make check-supply-feed`` holds this on
the block's layout: 880 fed crossings for each net and lane, 7,040 in all,
and none without its via (run 21). The extra drop between feed points is
below 0.3 mV at the lanes' vectorless slow-corner current, well within the
lane's 2%.

Clocks
------

``clk`` runs at 138.24 MHz (7.2337 ns) and ``cap_clk`` at 102.4 MHz
(9.765625 ns) in the ``func`` mode, and both at 25 MHz in the ``shift``
mode. The two are asynchronous, and the block has no path between them, so
you can clock them from unrelated sources.

The insertion delays below are the clock arrivals at the block's registers,
the lanes' registers included, read flat from the clock port at each
corner's wire model (run 21).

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
     - 1.961
     - 2.212
     - 2.425
     - 0.464
   * - ``clk``
     - typical
     - 19,300
     - 1.219
     - 1.369
     - 1.522
     - 0.303
   * - ``clk``
     - fast
     - 19,300
     - 0.780
     - 0.885
     - 1.014
     - 0.234
   * - ``cap_clk``
     - slow
     - 210
     - 1.320
     - 1.333
     - 1.356
     - 0.036
   * - ``cap_clk``
     - typical
     - 210
     - 0.819
     - 0.826
     - 0.838
     - 0.019
   * - ``cap_clk``
     - fast
     - 210
     - 0.533
     - 0.537
     - 0.542
     - 0.009

The capture bus is registered at the west edge and again at the east edge,
so ``cap_out`` follows ``cap_in`` by exactly two ``cap_clk`` cycles (bench,
run 21). At the slow corner the clock arrivals at the block's port
registers lie within 0.026 ns of their mean for ``cap_clk`` and within
0.250 ns for ``clk``, the mean from which the budgets count (run 21).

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
capture pipe. The table gives the chains of run 21's netlists, with the
lanes' chains for lane 0, and the others are the same in ``u_lane1`` to
``u_lane3``.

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
     - ``u_router.table_context_q[524]``
     - ``u_merge.reverse_global_q[787]``
   * - 17
     - ``clk``
     - 2,019
     - ``u_router.gen_input[0].gen_lane[1].gen_entry[1].entry_q[8]``
     - ``u_stats.gen_held[1].update_q[4]``
   * - 18
     - ``clk``
     - 2,020
     - ``u_router.gen_input[0].gen_lane[3].gen_entry[0].entry_q[9]``
     - ``u_merge.dec_data[147]``
   * - 19
     - ``cap_clk``
     - 210
     - ``u_capture.west_q[54]``
     - ``u_capture.east_q[16]``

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
keeps every decision, and the status word counts them for each lane. The
derivative with two stage units cancels three wide channels a lane, twelve
in all (see Derivative with two stage units).

Derivative with two stage units
-------------------------------

The derivative has the release's ports, pin edges, clocks, modes, resets,
budgets and scan chains, on a larger die of 4679.52 x 2339.76 um with lanes
of 1135.20 x 1859.76 um. You build its hand-off files with
``make handoff STAGE_UNITS=2``, in ``build/handoff-su2``, under the same
names as the release's. Both levels passed the sign-off command's whole run
in run 22, with every own check. Its files are not released, and its views
are not committed.

Its block draws 348.7 mW on the workload, each lane 75.9 mW (run 22).
Fed at their two ends only, its TopMetal2 straps drop 0.98% in the middle
at the workload and about 7% at the lanes' vectorless slow-corner current,
so feed each strap at least every 1.7 mm if your chip can draw that much.

Open items
----------

* The top has not passed the kit's extra DRC rules. On the layout before
  the read registers were sized, the groups of them that ended found no
  marker, and the rest did not end (run 15). They have not been run on the
  released layout. The lanes pass them in their own run, and the top passes
  the main rules (run 21).
* Memory test, as above.
* The supply straps fed only at their ends stay within the top's 1% at the
  workload but not at the lanes' vectorless slow-corner current, as above.
* The sign-off benches leave a few mutants alive, each with its answer in
  the testbench's notes. By the block's own bench, which is what a release
  counts, the lane catches 26 of 30 and 18 of 20 in control logic, and the
  top 29 of 30 and 18 of 20 (run 21).
* The block's gate-level runs have no delays and do not run the capture
  mode, and its flat timing uses the layout flow's extraction.
* When a map command that needs no drain waits behind others, the
  specification leaves its admission time free.
* The derivative with two stage units is signed off as a first pass, but
  its die-area goals are not yet in its limits and it has no release or
  committed views.
