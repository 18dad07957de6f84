Mawenzi-ICF integration notes
=============================

These notes are for you if you place Mawenzi-ICF in the receiver chip. The
block is one hard macro, ``mawenzi_icf``, 4166.88 x 2083.44 um, that
contains four copies of the hard lane ``icf_lane`` (1007.04 x 1602.72 um)
and one statistics macro. The ports and word formats are in the Interface
specification. This page is the hand-off document of release 1.0: the files,
the pins, supply, clocks, budgets, resets, scan, capacity and memory test,
and what is still open. Release 1.1, the derivative with two stage units in
each lane, has its own section at the end.

Files
-----

``make handoff`` builds every file from the committed sources, in
``build/handoff/icf_lane`` and ``build/handoff/mawenzi_icf``, and writes
``build/handoff/manifest.tsv`` with the level, kind, corner or mode, size and
SHA-256 checksum of each file. Release 1.0 is the build of run 35. Its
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
       without driving cells, so that the fast view keeps the fast
       corner's delays: the lane's clock-to-output at ``in_ready`` starts
       at 0.85 ns in its fast view and 2.19 ns in its slow one (release
       1.1, run 36)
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
``tools/views``, and they equal the files of run 35 byte for byte.
``make release-views`` writes them again from a build, and each level's
sign-off fails if the built files differ from them. To rebuild one level's
files, run ``make -f flow.mk handoff-lane-views`` or ``handoff-top-views``.
Each rebuilds the routed level first when one of its inputs has changed.

Sign-off reads the slow corner at maximum RC and the fast corner at minimum
RC, as the SPEF files do. The block's flat timing, with the lanes' netlists
and parasitics in place of their views, passed at every corner (run 35).

The manifest of run 35 gives these checksums and sizes in bytes:

.. code-block:: text

   264188f1a02423ffaa2c4ec690b8a3e4b33224b475dc954eee6d453e7d460ce4  icf_lane/icf_lane.gds              51966918
   21af25b627efbb7750228de07a3c0a30dc3186e81be354dbe54140adb8ec9265  icf_lane/icf_lane.lef              40885
   d83b5ba15ad36d28619deac1966e4eaec56dc7ef13dab7647cb48b5860fc11eb  icf_lane/icf_lane.v                5053335
   b08bc72e395d15dd1da2d45aa2718a8ce4e874e0f4a0247102b28026d556a2e0  icf_lane/icf_lane_slow.lib         275698
   a7173b47007f9ab39ed7e681c48cb0fba876211280705391d5c17d456159c525  icf_lane/icf_lane_slow.spef        50116236
   995809c820d4db17a241f36628f1a2b15a44f231aa3fb43cb13a424c86856109  icf_lane/icf_lane_typ.lib          277870
   8748a53555ea247ae88a63bd018d0592b04e4ac7aeca5274450973ff0fcd73bd  icf_lane/icf_lane_typ.spef         50116233
   92f8d350d352d2d226b0ef0a2714d6973897f1d628da2cff445d1fce2cb7c7dc  icf_lane/icf_lane_fast.lib         279963
   cb44d3fe409fa0280c851efde27efd2672e5f466e55b11acbac4a5487258fd5a  icf_lane/icf_lane_fast.spef        50116242
   05c539076a9737ca27bc99eacffffe4f9a70e4238f641774bf4eed9db3932b98  icf_lane/icf_lane_func.sdc         36549
   536df351bce89bf5eca9838cc96dfb0b03dd927bdcae6f66a6f7211a2ffc07d4  icf_lane/icf_lane_shift.sdc        35931
   91627878d821e9c47771688dd53d22be1fcaf230a97519219c396797cae87551  mawenzi_icf/mawenzi_icf.gds        117197306
   90e6a74610379e684f47db1cbeacf05892df6789aa6c89027df13e2a48db3f2c  mawenzi_icf/mawenzi_icf.lef        335565
   27aaea2baa25427017341d8cc057e51e2b280c8b1f2db9a482be5f38dc760f9e  mawenzi_icf/mawenzi_icf.v          5205913
   433c5b5f1d16010f8a69b18269211f2dd909e53c24a78d4d1a20a5b135270d27  mawenzi_icf/mawenzi_icf_slow.lib   1762201
   467ddd9f1b60ad61909cb6b45e54f71ccb61774496f3afb503bb464b51b922c4  mawenzi_icf/mawenzi_icf_slow.spef  54797907
   491d6a6bb3c5c336a78f71aa4a4544f84ee429c5b5affc72f589cc56b24103f7  mawenzi_icf/mawenzi_icf_typ.lib    1780196
   3a3d6dcf4e975ad5fee8c849d5fdca5b780bf54edf0cd047d1eef4d8fd9afd97  mawenzi_icf/mawenzi_icf_typ.spef   54797899
   107d887066fbe75e2778c21c6d1f25c9992d3dcc5d72e683bb64c9275bf46625  mawenzi_icf/mawenzi_icf_fast.lib   1801747
   9a8c86eec28c670f3512b55d397323d4a5d56939a0cdbf0a37c49b4b41adc56a  mawenzi_icf/mawenzi_icf_fast.spef  54797901
   944776b60227478514a2ef48890aea7a03b529d3adf42d7b6f16b305616aeb14  mawenzi_icf/mawenzi_icf_func.sdc   228254
   871c78ce7fefcaa890384de6c25d3ceecd0a9f7e79595ba357641463518cbe88  mawenzi_icf/mawenzi_icf_shift.sdc  227660

Each GDS carries the time of its build in its header, so a GDS built again
has another checksum.

Pins
----

Signal pins sit on Metal4 on the north and south edges and on Metal3 on the
west and east edges, as the LEF gives them. Positions are those of run 35's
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
     - 985.44
     - 1016.16
   * - north
     - Metal4
     - ``eq1_data``, ``eq1_valid``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - 1947.36
     - 2091.36
   * - north
     - Metal4
     - ``eq2_data``, ``eq2_valid``
     - 2993.76
     - 3024.48
   * - north
     - Metal4
     - ``eq3_data``, ``eq3_valid``
     - 4041.12
     - 4071.84
   * - north
     - Metal4
     - ``scan_in[0]`` to ``scan_in[18]``
     - 719.52
     - 4034.40
   * - south
     - Metal4
     - ``dec0_data``, ``dec0_valid``
     - 977.76
     - 1016.16
   * - south
     - Metal4
     - ``dec1_data``, ``dec1_valid``
     - 1675.68
     - 1721.76
   * - south
     - Metal4
     - ``dec2_data``, ``dec2_valid``
     - 2968.80
     - 3018.72
   * - south
     - Metal4
     - ``dec3_data``, ``dec3_valid``
     - 4016.16
     - 4055.52
   * - south
     - Metal4
     - ``scan_out[0]`` to ``scan_out[18]``
     - 719.52
     - 4053.60
   * - west
     - Metal3
     - ``cap_in``, ``cap_clk``, ``cap_rst_n``, ``scan_in[19]``
     - 9.66
     - 147.42
   * - east
     - Metal3
     - ``cap_out``, ``scan_out[19]``
     - 9.66
     - 143.22

``clk`` enters at x = 1985.76 um on the north edge and ``cap_clk`` at
y = 62.58 um on the west edge.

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
0.058% of drop (run 35). Fed at the two ends only, a strap drops about 8.3 mV
in the middle at the workload's 242.4 mW (run 35), 0.69% of 1.2 V, inside
the top's 1%.
At the lanes' vectorless slow-corner current it would drop about 3%, so if
your chip can draw that much, feed each strap at least every 2.3 mm.

Each lane brings its grid up to TopMetal1 straps that run north to south,
3.0 um wide, 22 for each net, 45.6 um apart for each net, and these are the
lane's supply pins. The lane's sign-off applies the supply along the whole
length of these straps and measures at most 0.050% of drop (run 35).
Inside the block, a TopVia2 of two cuts joins each TopMetal2 strap to every
lane strap of its net that it crosses, so each lane strap is fed every 40 um
and at most 37.42 um from its ends. ``make check-supply-feed`` holds this on
the block's layout: 880 fed crossings for each net and lane, 7,040 in all,
and none without its via (run 35). The extra drop between feed points is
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
corner's wire model (run 35).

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
     - 1.995
     - 2.147
     - 2.278
     - 0.283
   * - ``clk``
     - typical
     - 19,300
     - 1.218
     - 1.322
     - 1.403
     - 0.185
   * - ``clk``
     - fast
     - 19,300
     - 0.777
     - 0.851
     - 0.907
     - 0.130
   * - ``cap_clk``
     - slow
     - 210
     - 0.964
     - 0.971
     - 0.979
     - 0.016
   * - ``cap_clk``
     - typical
     - 210
     - 0.642
     - 0.648
     - 0.654
     - 0.012
   * - ``cap_clk``
     - fast
     - 210
     - 0.453
     - 0.458
     - 0.463
     - 0.010

The capture bus is registered at the west edge and again at the east edge,
so ``cap_out`` follows ``cap_in`` by exactly two ``cap_clk`` cycles (bench,
run 35). Each register group stands within 200 um of its edge, beside its
pins, so ``cap_clk``'s tree spans the die from the west port to the east
registers, and its insertion of about 1.0 ns at the slow corner follows from
the floorplan. Balance your capture clock against the figures above. Run 21
had the registers in two groups away from their pins, at 1.33 ns, and run
16 in one group at the west end, at 0.57 ns (run 24). At the slow corner
the clock arrivals at the block's port registers lie within 0.105 ns of
their mean, the mean from which the budgets count (run 35).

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
capture pipe. The table gives the chains of run 35's netlists, with the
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
     - ``u_lane0/u_su0.pin_data[0][54]``
     - ``u_lane0/u_su0.pin_data[1][0]``
   * - 1, 5, 9, 13
     - ``clk``
     - 826
     - ``u_lane0/u_su0.pin_data[0][63]``
     - ``u_lane0/u_su0.pin_data[1][23]``
   * - 2, 6, 10, 14
     - ``clk``
     - 825
     - ``u_lane0/u_pred.prediction[5][18]``
     - ``u_lane0/u_sched.context_const[5][0]``
   * - 3, 7, 11, 15
     - ``clk``
     - 826
     - ``u_lane0/u_pred.prediction[5][23]``
     - ``u_lane0/u_sched.context_const[1][2]``
   * - 16
     - ``clk``
     - 2,019
     - ``u_router.table_context_q[388]``
     - ``u_merge.reverse_global_q[449]``
   * - 17
     - ``clk``
     - 2,019
     - ``u_router.gen_input[3].gen_lane[1].gen_entry[2].entry_q[19]``
     - ``u_merge.reverse_global_q[628]``
   * - 18
     - ``clk``
     - 2,020
     - ``u_router.gen_input[0].gen_lane[3].gen_entry[0].entry_q[8]``
     - ``u_merge.dec_data[2]``
   * - 19
     - ``cap_clk``
     - 210
     - ``u_capture.west_q[100]``
     - ``u_capture.east_q[6]``

The flop names are the routed netlist's instance names without the
synthesis suffix. ``make check-scan-shift`` counts the chains from the
routed netlists and shifts a seeded pattern through each. No chain mixes
clocks or ends on a synchronizer's first stage. In the ``shift`` mode
``scan_en`` and ``test_mode`` are 1. In capture ``test_mode`` stays 1 with
``scan_en`` at 0, which passes both resets straight through, and each clock
gate follows its enable as in functional operation.

Memory test
-----------

Releases 1.0 and 1.1 offer no memory test of their own. Release 1.2 adds
one to the derivative (Memory test ECO (release 1.2), near the end of these
notes). The 17 SRAM macros' BIST ports are tied inactive in the
SRAM wrapper, and no port of the block reaches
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
in all (see Derivative with two stage units (release 1.1)).

Derivative with two stage units (release 1.1)
---------------------------------------------

Release 1.1 is the derivative with two stage units in each lane, the levels
``icf_lane_su2`` and ``mawenzi_icf_su2``. The block and lane keep their
module names (``mawenzi_icf``, ``icf_lane``), so the files below carry the
release's names. The block is 4671.84 x 2335.92 um and holds four lanes of
1133.28 x 1855.98 um and the statistics macro. Its ports, pin edges,
clocks, modes, resets, budgets and scan chain count are those of release
1.0, and so are the sections above on interface timing, resets and memory
test. Release 1.1 is the build of run 36.

Files
~~~~~

``make handoff STAGE_UNITS=2`` builds the same set of files as the release
(see Files), in ``build/handoff-su2/icf_lane`` and
``build/handoff-su2/mawenzi_icf``, with ``build/handoff-su2/manifest.tsv``.
The committed LEF, Liberty and SDC are in ``tools/views/icf_lane_su2`` and
``tools/views/mawenzi_icf_su2``, written by
``make release-views STAGE_UNITS=2``, and each derivative level's sign-off
fails if the built files differ from them. The manifest of run 36 gives
these checksums and sizes in bytes:

.. code-block:: text

   2be79a6cd170761a4ab596ed2ac56fae9a34b022d0aaa469a0ba7b9d3ce05fad  icf_lane/icf_lane.gds              79746670
   eadcb1ef62ee7400864403810f080f6c4c3ae0bf4e34bf7c7762df4e3acab7d2  icf_lane/icf_lane.lef              45039
   1b6435ff8f5a3cc144c61c18cb63036781e38607fb74db53a272f8cb6c61d5b9  icf_lane/icf_lane.v                9000857
   88b033db21eeb7e3d7b762f87c6ceb941a5264141e389c1d76a2faa7c7dc8e06  icf_lane/icf_lane_slow.lib         276153
   70f9ab12c9f5e913f3def887a7cb74009846b75062f69b0df502d00fe3cb6846  icf_lane/icf_lane_slow.spef        79411030
   5d57291b2fda557352b39e3817a024fb6c5da9e4771beb3fbd33c6637f148777  icf_lane/icf_lane_typ.lib          277778
   8d37afd7a1bb3cf40c96dca2a69e881c4d51423d98bde6258e7b15acd75d6286  icf_lane/icf_lane_typ.spef         79411016
   b8a49fe6aa3d92ef9237477733d6c59ee965b5854ed8d76aba15873cc2a6b075  icf_lane/icf_lane_fast.lib         280191
   1d56c1b50c1c4f37bdbc67ef3461adee84b3a7d3cdfa4b33ea21f35d9caccf85  icf_lane/icf_lane_fast.spef        79411295
   da8e104469cfa30cc3f9d4517cc4a769f0e880df45d3fd54c4a930c87280c35e  icf_lane/icf_lane_func.sdc         36379
   b6e365094693b7f6746095a977081e6f8a7b8b3477883aacd84d77ee01315f8b  icf_lane/icf_lane_shift.sdc        35765
   d98f28a7347a0426463664552e606740bdddecb38314d7873c4582d6a7858ec4  mawenzi_icf/mawenzi_icf.gds        150281684
   e77742bdedc3f6cd82e8b7113f9b39455bd4f824a1d4d9a84f2c54873b997869  mawenzi_icf/mawenzi_icf.lef        339294
   229a8f6fb2e619080ebf27ee5410a9546e4b67a8a430faf1ada3b85d7e7d1853  mawenzi_icf/mawenzi_icf.v          5218906
   51bbbce37275b5e3e513ec747f5b08434f71c62f8d421860622e0a7d9fcdc567  mawenzi_icf/mawenzi_icf_slow.lib   1785587
   50911b736bb4b3c2a961b850e19c3224d8017649564d5bbbde71450bceb6cb83  mawenzi_icf/mawenzi_icf_slow.spef  57613955
   359e777cd7843ec13cb895dd288806c400f44798c346e6ac35d1d6beff77a0f5  mawenzi_icf/mawenzi_icf_typ.lib    1807914
   9210d1b0cdf213db8ac8d17a9aea84f437f0ccda5ffc3d7f7c883b4eacb2f132  mawenzi_icf/mawenzi_icf_typ.spef   57613952
   9f77f756d44508870e1438778fb610a3076cc8e6d0b576aa2021dad6b423470a  mawenzi_icf/mawenzi_icf_fast.lib   1833788
   db2885ba2799e86a7e192cc55cae2c96097ba4b58721b6e5ad523dcf1db4062a  mawenzi_icf/mawenzi_icf_fast.spef  57613955
   0e6f230689bbdef5d6ecb7032af2918404d69cb965b99ccbe0c6b751ca19ecf3  mawenzi_icf/mawenzi_icf_func.sdc   229346
   0d7661c5eba2473d19fa81fea01976adf53302fad64938349ab6b6ae498fd883  mawenzi_icf/mawenzi_icf_shift.sdc  228748

Placement
~~~~~~~~~

The lanes stand in one row with 39.84 um channels, and the macros are
placed as the table gives, in um from the lower left corner of their level.
In each lane, stage unit 0 sits between the two banks of pass 0 at the
north and unit 1 between the banks of pass 1 at the south.

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Cell
     - x
     - y
     - Orientation
   * - block
     - ``u_lane0`` to ``u_lane3``
     - ``icf_lane``
     - 9.60, 1182.72, 2355.84, 3528.96
     - 253.26
     - N
   * - block
     - ``u_stats.u_stats_ram.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1984.32
     - 11.34
     - FS
   * - lane
     - ``u_su0.u_mem0.u_bank_a.u_sram.u_macro`` (pass 0, bank A)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4.80
     - 1708.56
     - N
   * - lane
     - ``u_su0.u_mem0.u_bank_b.u_sram.u_macro`` (pass 0, bank B)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4.80
     - 948.78
     - FS
   * - lane
     - ``g_second.u_su1.u_mem1.u_bank_a.u_sram.u_macro`` (pass 1, bank A)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4.80
     - 763.56
     - N
   * - lane
     - ``g_second.u_su1.u_mem1.u_bank_b.u_sram.u_macro`` (pass 1, bank B)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4.80
     - 7.56
     - FS

The memory table of the derivative is ``flow/memories_su2.tsv``: the pass 0
memory in ``u_su0/u_mem0`` and the pass 1 memory in
``g_second/u_su1/u_mem1``, each of two banks, and the statistics memory in
``u_stats/u_stats_ram``.

Pins
~~~~

The pins stand on the release's edges and layers, at other positions.
``python3 scripts/pin_table.py build/mawenzi_icf_su2/final.def`` prints
this table from the routed block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - north
     - Metal4
     - ``scan_in[0]`` to ``scan_in[18]``
     - 719.52
     - 4541.28
   * - north
     - Metal4
     - ``eq0_data``, ``eq0_valid``
     - 1112.16
     - 1142.88
   * - north
     - Metal4
     - ``eq1_data``, ``eq1_valid``
     - 2090.40
     - 2316.00
   * - north
     - Metal4
     - ``test_mode``
     - 2236.32
     - 2236.32
   * - north
     - Metal4
     - ``rst_n``
     - 2237.28
     - 2237.28
   * - north
     - Metal4
     - ``clk``
     - 2238.24
     - 2238.24
   * - north
     - Metal4
     - ``scan_en``
     - 2321.76
     - 2321.76
   * - north
     - Metal4
     - ``eq2_data``, ``eq2_valid``
     - 3263.52
     - 3294.24
   * - north
     - Metal4
     - ``eq3_data``, ``eq3_valid``
     - 4436.64
     - 4467.36
   * - south
     - Metal4
     - ``scan_out[0]`` to ``scan_out[18]``
     - 719.52
     - 4501.92
   * - south
     - Metal4
     - ``dec0_data``, ``dec0_valid``
     - 1103.52
     - 1141.92
   * - south
     - Metal4
     - ``dec1_data``, ``dec1_valid``
     - 1933.92
     - 1974.24
   * - south
     - Metal4
     - ``dec2_data``, ``dec2_valid``
     - 3383.52
     - 3421.92
   * - south
     - Metal4
     - ``dec3_data``, ``dec3_valid``
     - 4556.64
     - 4595.04
   * - west
     - Metal3
     - ``cap_in``
     - 9.66
     - 143.22
   * - west
     - Metal3
     - ``scan_in[19]``
     - 50.82
     - 50.82
   * - west
     - Metal3
     - ``cap_clk``
     - 62.58
     - 62.58
   * - west
     - Metal3
     - ``cap_rst_n``
     - 148.26
     - 148.26
   * - east
     - Metal3
     - ``cap_out``
     - 9.66
     - 142.38
   * - east
     - Metal3
     - ``scan_out[19]``
     - 45.78
     - 45.78

``clk`` enters at x = 2238.24 um on the north edge and ``cap_clk`` at
y = 62.58 um on the west edge.

Supply
~~~~~~

The block's ``VDD`` and ``VSS`` straps are the release's, on TopMetal2,
4.0 um wide, one of each net every 40 um, here 4671.84 um long. Each lane
brings 25 TopMetal1 straps of each net, and the supply feed check counts
9,300 fed crossings over the four lanes, at most 40 um apart and 37.90 um
from a strap end (run 36). The top's sign-off measures 0.045% of drop and
the lane's 0.037% (run 36).

The block draws 349.8 mW on the workload, each lane 76.3 mW
(run 36). Fed at their two ends only, the straps drop about 1% in the
middle at the workload and about 7% at the lanes' vectorless slow-corner
current, so feed each strap at least every 1.7 mm if your chip can draw
that much.

Clocks
~~~~~~

The clocks, their periods and modes are the release's. The insertion
delays below are read flat, with the lanes' routed netlists and parasitics,
at each corner's wire model (run 36).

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
     - 24,256
     - 1.718
     - 1.865
     - 2.034
     - 0.316
   * - ``clk``
     - typical
     - 24,256
     - 1.051
     - 1.159
     - 1.255
     - 0.204
   * - ``clk``
     - fast
     - 24,256
     - 0.677
     - 0.758
     - 0.825
     - 0.148
   * - ``cap_clk``
     - slow
     - 210
     - 1.062
     - 1.071
     - 1.081
     - 0.019
   * - ``cap_clk``
     - typical
     - 210
     - 0.719
     - 0.726
     - 0.731
     - 0.012
   * - ``cap_clk``
     - fast
     - 210
     - 0.512
     - 0.517
     - 0.520
     - 0.008

``cap_clk``'s insertion follows from the floorplan. The first capture
register stands within 200 um of the west edge beside ``cap_in`` and the
second within 200 um of the east edge beside ``cap_out``, so the tree spans
the die from the west port. Balance your capture clock against these
figures. At the slow corner the arrivals at the block's port registers lie
within 0.080 ns of their mean for ``clk``, the mean from which the
budgets count (run 36).

Scan
~~~~

The chains are the release's in number, clock and order of levels, with
other lengths. The lanes' chains are given for lane 0, and the others are
the same in ``u_lane1`` to ``u_lane3``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0, 4, 8, 12
     - ``clk``
     - 1,135
     - ``u_lane0/u_su0.pin_data[0][51]``
     - ``u_lane0/g_second.u_su1.pin_data[1][0]``
   * - 1, 5, 9, 13
     - ``clk``
     - 1,135
     - ``u_lane0/u_su0.pin_data[0][63]``
     - ``u_lane0/g_second.u_su1.pin_data[1][31]``
   * - 2, 6, 10, 14
     - ``clk``
     - 1,135
     - ``u_lane0/u_pred.prediction[9][10]``
     - ``u_lane0/u_sched.context_const[14][1]``
   * - 3, 7, 11, 15
     - ``clk``
     - 1,136
     - ``u_lane0/u_pred.prediction[8][18]``
     - ``u_lane0/u_sched.context_wide[30]``
   * - 16
     - ``clk``
     - 2,019
     - ``u_router.word_data[76]``
     - ``u_merge.reverse_global_q[152]``
   * - 17
     - ``clk``
     - 2,019
     - ``u_router.table_context_q[133]``
     - ``u_stats.gen_held[0].update_q[3]``
   * - 18
     - ``clk``
     - 2,020
     - ``u_router.gen_input[3].gen_lane[3].gen_entry[1].entry_q[7]``
     - ``u_stats.gen_held[3].update_q[15]``
   * - 19
     - ``cap_clk``
     - 210
     - ``u_capture.west_q[0]``
     - ``u_capture.east_q[91]``

Capacity
~~~~~~~~

A derivative lane cancels three 5.12 Msym/s channels (15.36 Msym/s) or up to
17.28 Msym/s of narrow channels alone, and the block cancels twelve wide
channels, the receiver's full wide load. Map the three wide channels of each
RF port to that port's lane. Each wide context takes one of the lane's three
issue slots, at phases 0, 9 and 18 of the 27-clock frame, when its first
symbol arrives, and keeps it until it is marked narrow, cleared or unmapped.
A fourth wide context in a lane finds no free slot and waits with the
narrow contexts. While all three slots are owned, those symbols are sliced
without cancellation and leave as decisions of kind 3, which the status word
counts, as in the release.

Open items of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules have not been run on the top's current layout.
  Their run with no marker in any group (run 27) read the top's earlier
  layout, which run 36's replaces. The lane passes them in its own
  sign-off run, and the top passes the main rules (run 36).
* Memory test, supply feed and the own checks' limits, as for the release.

Memory test ECO (release 1.2)
-----------------------------

Release 1.2 is the derivative of release 1.1 with the memory test of the
specification (Memory test), built as an ECO on release 1.1's routed levels
into the levels ``icf_lane_su2_mbist`` and ``mawenzi_icf_su2_mbist``. The
modules keep their names (``mawenzi_icf``, ``icf_lane``). The outline, the
lanes' places, the clocks, the modes, the supply grid and every pin of
release 1.1 are kept, and the derivative's sections above hold for release
1.2 except where this section gives other figures. The figures are those of
run 37, in which the ECO levels were built on release 1.1's layouts of run
36 and judged by sign-off. Release 1.2 is the build of run 37.

Memory test
~~~~~~~~~~~

The test runs at speed on ``clk`` in ``func`` mode, with ``scan_en`` and
``test_mode`` low. It writes and reads each of the 17 macros through its
functional pins, with March C- on a solid and a checkerboard background
and a concurrent element in which port A reads while port B writes, and it
takes exactly 5,643 clocks from the top's start register to
``mbist_done``, 40.82 us at 138.24 MHz.

A tester applies this sequence:

#. Reset the block and keep ``scan_en`` and ``test_mode`` low.
#. Raise ``mbist_start`` and hold it high.
#. Wait at least 5,643 clocks, or until ``mbist_done`` is high.
#. Read ``mbist_fail``: bit l is lane l's, bit 4 the statistics macro's.
#. To find the failing macro, unload the scan chains before any reset
   (``scan_en`` and ``test_mode`` high), and read the flags below.
#. Drop ``mbist_start``, reset the block and configure it again.

The test does not cover:

* Bit 31 of the statistics macro stuck at 0, because the function writes
  that bit 0 in every word.
* Faults that need more than a March C- with two backgrounds to show, such
  as some neighbourhood pattern faults and data retention.
* The macros' BIST inputs and internal multiplexer, which stay tied and
  unused, and their repair.
* The scan path and logic that the test does not pass through, which scan
  covers as in release 1.1.

Files
~~~~~

``make handoff-mbist`` builds the same set of files as release 1.1 (see
Files) for both ECO levels, in ``build/handoff-su2-mbist/icf_lane`` and
``build/handoff-su2-mbist/mawenzi_icf``, with
``build/handoff-su2-mbist/manifest.tsv``. The committed LEF, Liberty and
SDC are in ``tools/views/icf_lane_su2_mbist`` and
``tools/views/mawenzi_icf_su2_mbist``, written by
``make release-views-mbist``, and each ECO level's sign-off fails if the
built files differ from them. Each timing view is written in a session of
its own corner. The GDS files carry the time they were written, so a
rebuild gives the same layout with other checksums. The manifest of run 37
gives these checksums and sizes in bytes:

.. code-block:: text

   4e28b4726f3f875d825c3e92a03eeb8388d30d17b993d40798fc7456776c4996  icf_lane/icf_lane.gds              81410912
   e34ecdb52af4705ab057836b1f71dbeb8f47ea424947051e9c40aa4036d6bfee  icf_lane/icf_lane.lef              46331
   cfeecddb6a44aabb1db3740fd093e62d551cdf7bbe4f6f8e8c17eb98f2ec7511  icf_lane/icf_lane.v                9145332
   cc7cbdd7efe08a25bef37a7ff63eb9c9406a92a30c6f6871c6dbe66afac63b4b  icf_lane/icf_lane_slow.lib         284339
   2527922a5dd26433e3ad23032c8c91f04b836a9296dd15e2614e8b1f8c746d87  icf_lane/icf_lane_slow.spef        83024427
   409cc43f983f794afea4de968aecc0e652fd7fe2ce085b25610a9e109d286159  icf_lane/icf_lane_typ.lib          285790
   b7c83d1856813ec8dc2bd43a2c2de9a86a362d84eaf5ad2e315c5329852cf777  icf_lane/icf_lane_typ.spef         83024423
   05bab27f0993c6b3cd3e832e28f56ab81dc9b9aeabbc34c09b232f0e8e9a18e8  icf_lane/icf_lane_fast.lib         288794
   eec2e2739b16e7aa3cb6a145ba63a4d932dbe98d7903532ddc357b51bf3928d7  icf_lane/icf_lane_fast.spef        83024690
   a17de30d58f180157720df8182989b7b3a10a4c427976ad4ff602f014f00daee  icf_lane/icf_lane_func.sdc         37042
   0a924100269d39efc92920d08bc0b336bd3699511c9e0cad35cfec4bea3f9550  icf_lane/icf_lane_shift.sdc        36440
   e69f00bfb2fa3d975f2044ca49521948d615ed9641f97820c47e70b263bb3cdb  mawenzi_icf/mawenzi_icf.gds        153402178
   7841b8768ae1eae5d058463960b758c78cff9900e6319f6c9e1c9c60c7f1ed88  mawenzi_icf/mawenzi_icf.lef        341011
   d3da75c0071f152a04640b2e6ca7b4bba1bdd27c0e8ae1651c7a9533419ac72d  mawenzi_icf/mawenzi_icf.v          5292899
   d154aa00e1d2ca5f5595c72a6110d1a64b029ecd4b4c3bfd618c764ed002b4d8  mawenzi_icf/mawenzi_icf_slow.lib   1803686
   11c6c2a3cbe5d1387ffe655ee4ab1dd19cf5496a390c617aeccb89ea379f98ce  mawenzi_icf/mawenzi_icf_slow.spef  60185767
   34b027b61862a477973774ac8d10d9b23977842caded6f04c123aeb435723faa  mawenzi_icf/mawenzi_icf_typ.lib    1827659
   47606fc03aeac3cc5c400e5af0846406eee9897205aaeb4b273d7fb833a2a6fa  mawenzi_icf/mawenzi_icf_typ.spef   60185764
   ba5dd8a544eb7ebd9381a910094ec20c8425673c93edd43e105cc26f6621a216  mawenzi_icf/mawenzi_icf_fast.lib   1853979
   2fa10660d27f8821e926ea382bd83e36b45e11947b539e454cfe49d61460dfc5  mawenzi_icf/mawenzi_icf_fast.spef  60185767
   208d67b8488c8c6ac0c14bd8a99485dd7162b0b997332598aacb7118254683dd  mawenzi_icf/mawenzi_icf_func.sdc   229370
   ae21e0c01e2ccac01780c35737cc928526e0e5a10f891bf0ae7f3397749f9aa4  mawenzi_icf/mawenzi_icf_shift.sdc  228788

Pins
~~~~

The ECO adds these pins on Metal4 at free places of their edges. No pin of
release 1.1 moved, in the lane or at the top (the sign-off's frozen check
of both ECO levels, run 37). The lane's ``mbist_fail`` is one bit; at the
top bit l of ``mbist_fail`` is lane l's and bit 4 the statistics macro's.

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Direction
     - Edge
     - x (um)
   * - lane
     - ``mbist_start``
     - input
     - north
     - 731.04
   * - lane
     - ``mbist_done``
     - output
     - south
     - 731.04
   * - lane
     - ``mbist_fail``
     - output
     - south
     - 720.00
   * - block
     - ``mbist_start``
     - input
     - north
     - 2352.96
   * - block
     - ``mbist_done``
     - output
     - south
     - 2805.60
   * - block
     - ``mbist_fail[0]`` to ``mbist_fail[4]``
     - output
     - south
     - 737.76, 1910.88, 3084.00, 4257.12, 2697.60

Interface timing
~~~~~~~~~~~~~~~~

``mbist_start`` takes the ``eq*`` inputs' budget, 3.25 ns input delay, and
``mbist_done`` and ``mbist_fail`` take the ``dec*`` outputs', 2.9 ns output
delay, both on ``clk`` and counted as in Interface timing, with minimum
delays of 0 ns. Each is registered at the block's edge. ``mbist_start`` is
a level: the test starts on its rise after reset, and a fall stops it.
The block's port skew at the slow corner is 0.132 ns, the port registers
lying within that of the mean arrival from which the budgets count (run 37).

Clocks
~~~~~~

The insertion delays below are read flat, with the lanes' routed netlists
and parasitics, at each corner's wire model (run 37). Against release 1.1,
the ECO's new registers move the largest ``clk`` arrival from 2.034 to
2.101 ns at the slow corner, at the top's fail flag ``u_mbist.flag``.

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
     - 24,551
     - 1.731
     - 1.883
     - 2.101
     - 0.370
   * - ``clk``
     - typical
     - 24,551
     - 1.060
     - 1.170
     - 1.285
     - 0.225
   * - ``clk``
     - fast
     - 24,551
     - 0.689
     - 0.764
     - 0.848
     - 0.158
   * - ``cap_clk``
     - slow
     - 210
     - 1.075
     - 1.083
     - 1.093
     - 0.017
   * - ``cap_clk``
     - typical
     - 210
     - 0.729
     - 0.734
     - 0.739
     - 0.010
   * - ``cap_clk``
     - fast
     - 210
     - 0.520
     - 0.523
     - 0.527
     - 0.008

Scan
~~~~

The chains keep their number, clocks and order of levels. The ECO stitches
its new flops into the nearest chain by place, so the lanes' chains are
1,135, 1,138, 1,139 and 1,187 flops (release 1.1: 1,135, 1,135, 1,135 and
1,136) and the top's own chains 16 to 18 are 2,020, 2,079 and 2,022 flops
(2,019, 2,019 and 2,020), with chain 19 at 210. A full unload takes 2,079
shift clocks. The first and last flops of every chain are release 1.1's.

The per-macro fail flags sit at these places, read from the routed chains
by the top ECO's chain check. A place counts from the chain's scan input, 1
being the first flop, so the flag at place p of a chain of L flops reaches
the scan output after L - p shift clocks. Lane l's chain c is the block's
chain 4l + c.

.. list-table::
   :header-rows: 1

   * - Register
     - Macro
     - Block chain
     - Place
     - Chain length
   * - lane l ``u_mbist.flag[0]``
     - ``u_su0/u_mem0`` bank A
     - 4l + 2
     - 375
     - 1,139
   * - lane l ``u_mbist.flag[1]``
     - ``u_su0/u_mem0`` bank B
     - 4l + 3
     - 541
     - 1,187
   * - lane l ``u_mbist.flag[2]``
     - ``g_second/u_su1/u_mem1`` bank A
     - 4l + 1
     - 435
     - 1,138
   * - lane l ``u_mbist.flag[3]``
     - ``g_second/u_su1/u_mem1`` bank B
     - 4l + 1
     - 358
     - 1,138
   * - ``u_mbist.flag``
     - ``u_stats/u_stats_ram``
     - 17
     - 1,233
     - 2,079

The places follow the routed layout and move with any later build of the
ECO.

Supply
~~~~~~

The supply grid and the lanes' straps are release 1.1's, and every lane
strap is fed, 9,300 crossings at most 40 um apart and 37.90 um from a
strap end (run 37). The block draws 354.0 mW on the workload, each lane
77.2 mW, and the sign-off drop is 0.047% at the top and 0.038% in the lane
(run 37), so the feed pitch of 1.7 mm that the chip must give the straps
stays as in release 1.1.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.2 is not signed off, because the ECO'd lane's equivalence
  below is not proved. Both ECO levels pass sign-off (run 37): the lane in
  the whole run, the top in its own run once its configuration's ``[frozen]``
  exceptions named the five gates that the ECO removes from the
  statistics unit's gate enable in run 36's layout.
* The ECO'd lane's equivalence, one of the own checks, is not proved in
  run 37. The patched RTL equals the patched synthesis, and the routed ECO
  netlist equals the ECO's synthesized netlist, but the link between the
  two synthesized netlists leaves 141 compare points undecided within its
  budget of 600 s (the products ``g_second.u_su1.term_im[*]`` among them),
  so only a random simulation holds that link.
* The kit's extra DRC rules have not been run on the ECO'd top. The ECO'd
  lane passes them in its own sign-off (run 37).
* The lane's view asks 0.558 ns more setup at ``rst_n`` than release
  1.1's (3.008 against 2.450 ns at the slow corner), which the top's bound
  on the raw reset to ``u_lane3/rst_n`` loses (+0.429 ns in run 37 against
  +0.987 ns in run 36), the top's own part of the path being unchanged.
  The ECO joins the new registers' reset pins to the nearest net of the
  lane's reset tree. The branch and register that now set the lane's
  latest reset recovery have not been traced on this layout.

Open items
----------

* The kit's extra DRC rules have not been run on the tops' current layouts.
  Their runs with no marker in any group read the earlier layouts of
  release 1.0's top (run 28) and release 1.1's (run 27), which the current
  builds replace, so neither result holds for the tops handed off here. The
  lanes pass the extra rules in their own runs, and the tops pass the main
  rules (runs 35 and 36).
* Releases 1.0 and 1.1 have no memory test. Release 1.2 adds one to the
  derivative, with its own open items above.
* None on antennas across the lanes' edges. The sign-off command judges
  each top with its lanes as abstracts, and the kit's deck counts a diode
  that a gate reaches only through a higher metal, so the top's flow puts a
  diode beside every lane input and every top gate that a lane output
  drives. The stricter reading of both tops' merged GDS, which counts only
  a diode reached without a higher metal, finds no net over its limit, the
  largest ratio 199.87 in release 1.0 and 199.99 in release 1.1 against 200,
  on the layouts of runs 35 and 36.
* The supply straps fed only at their ends stay within the top's 1% at the
  workload but not at the lanes' vectorless slow-corner current, as above.
* The sign-off benches leave a few mutants alive, each with its answer in
  the testbench's notes. By the block's own bench, which is what a release
  counts, the release lane catches 26 of 30 and 18 of 20 in control logic
  and the release top 29 of 30 and 18 of 20 (run 35), the derivative lane
  29 of 30 and 19 of 20 and the derivative top 28 of 30 and 18 of 20 (run
  36).
* The block's gate-level runs have no delays and do not run the capture
  mode, and its flat timing uses the layout flow's extraction.
* When a map command that needs no drain waits behind others, the
  specification leaves its admission time free.
