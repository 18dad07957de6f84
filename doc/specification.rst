Mawenzi-ICF specification
=========================

Mawenzi-ICF cancels narrowband ingress on the upstream symbols of a
12-channel DOCSIS burst receiver. Each of the chip's four RF ports feeds one
lane. A lane predicts the noise on the next symbol of a channel with an
order-16 gradient adaptive lattice and subtracts that prediction before the
slicer. The block runs on IHP SG13G2 at 138.24 MHz and is built as four
identical hard partitions (``icf_lane``) under one top (``mawenzi_icf``).

This document is the plan of the block. It fixes the arithmetic, the
scheduling rules, the floorplan and the clocking. The ports, word formats and
ordering rules that you need to drive and check the block are in the
Interface specification.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
   * - Lane (hard partition)
     - ``icf_lane``
     - 4, instances ``u_lane0`` to ``u_lane3``
   * - Top
     - ``mawenzi_icf``
     - 1

.. list-table:: Lane units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Context scheduler
     - ``icf_ctx_sched``
     - Applies context settings at arrival, buffers symbols, issues them on
       the issue calendar
   * - Slicer
     - ``icf_slicer``
     - Subtracts the stored prediction, slices, forms the noise sample
   * - Stage unit (one in the release, ``u_su0``)
     - ``icf_stage_unit``
     - Runs the sixteen lattice stages of a symbol in two passes of eight,
       one stage a clock
   * - Lattice memory (one for each pass)
     - ``icf_lattice_mem``
     - 256 words of 64 bits on two 256x32 macros, one read and one write a
       clock
   * - Prediction accumulator
     - ``icf_pred_acc``
     - Adds the 16 stage terms and stores the next prediction of the context

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Context router
     - ``icf_ctx_router``
     - Maps each global context to a lane and lane context, with a skid FIFO
       for each input and lane pair and round-robin arbitration into each lane
   * - Configuration decoder
     - ``icf_cfg_decoder``
     - Decodes configuration words, writes the routing table, turns settings
       and clears into lane words in stream order, and runs remaps
   * - Output merge
     - ``icf_out_merge``
     - Restores the global tag, inserts statistics and status words into idle
       cycles
   * - Error statistics
     - ``icf_err_stats``
     - Accumulates slicer error power for the 128 global contexts over two
       intervals in one macro
   * - Capture pipe
     - ``icf_capture_pipe``
     - Carries the 104-bit raw-sample bus west to east through two registers

Every cell that the RTL instantiates sits in a wrapper:
``icf_sram_2p256x32`` (one RM_IHPSG13_2P_256x32_c2_bm_bist macro),
``icf_clock_gate`` (sg13g2_slgcp_1) and ``icf_reset_sync`` (two-flop
synchronizer with a test bypass).

Lane arithmetic
---------------

All values are two's complement integers. A complex value has an I part and a
Q part, each of the stated width, and every operation below acts on both
parts. The reference model and the RTL must agree bit for bit.

Helper functions
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``sat(x, w)``
     - x clamped to the signed range of w bits
   * - ``r15(x)``
     - ``(x + 2**14) >>> 15``, rounding half up after a Q1.15 product
   * - ``cmul(a, b)``
     - full-precision complex product, ``(aI*bI - aQ*bQ, aI*bQ + aQ*bI)``
   * - ``conj(a)``
     - ``(aI, -aQ)``
   * - ``log8(E)``
     - 0 for E = 0; otherwise ``8*p + f``, where p is the position of the
       leading one of E and f the three bits below it (zeros below bit 0)

A complex multiply may be built in any form (three or four real multiplies),
because every product is exact before ``r15``.

Stored state
~~~~~~~~~~~~

Each lane keeps 32 contexts. For each context and stage m (1 to 16) the
lattice memory holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``k``
     - 16-bit I and Q, Q1.15
     - reflection coefficient
   * - ``bd``
     - 12-bit I and Q
     - backward error of stage m-1 from the previous symbol
   * - ``pw``
     - 8-bit unsigned
     - error power in log8 form

For each context the prediction accumulator holds the prediction ``p``
(12-bit I and Q) for the next symbol.

Per-context settings, written by settings words, are the constellation
(3 bits), the step code (3 bits) and the wide flag.

Symbol processing
~~~~~~~~~~~~~~~~~

A symbol y (12-bit I and Q) of context c is processed as follows. If the
symbol carries a clear (see Context clear below), p and every stored field
of c read as zero.

1. Corrected symbol: ``z = sat(y - p, 12)``.
2. Decision d and soft value ``e = sat(z - d, 11)``, see Slicer.
3. Noise sample: ``v = sat(y - d, 12)`` on a burst symbol, ``v = y`` on a gap
   symbol.
4. Lattice, with ``f0 = b0 = v``, for m = 1 to 16, using k, bd and pw of
   stage m as read:

   .. list-table::
      :header-rows: 1

      * - Quantity
        - Definition
      * - early product
        - ``a = r15(cmul(conj(k), bd))``
      * - forward error
        - ``f(m) = sat(f(m-1) + a, 12)``
      * - backward error
        - ``b(m) = sat(bd + r15(cmul(k, f(m-1))), 12)``
      * - prediction term
        - ``t(m) = r15(cmul(conj(k), b(m-1)))``
      * - gradient
        - ``g = cmul(conj(f(m)), bd) + cmul(b(m), conj(f(m-1)))``
      * - step shift
        - ``sh = max(0, pw[7:3] + step - 12)``
      * - coefficient update
        - ``k' = sat(k - sat(g >>> sh, 12), 16)``
      * - input power
        - ``E = |f(m-1)|**2 + |bd|**2``
      * - power update
        - ``pw' = pw + ((log8(E) - pw) >>> 3)``, on a signed 10-bit
          difference

   Stage m then writes ``k'``, ``bd' = b(m-1)`` and ``pw'``.
5. Next prediction: ``p' = sat(-(t(1) + ... + t(16)), 12)``, stored for c.

The prediction terms use k as read, before this symbol's update. The updated
coefficient would put the last term four clocks later and the loop over 27
clocks. The step is normalized by the shift taken from the stored power, so
there is no divider. ``sh`` never exceeds 31.

The convention follows from the forward error ``f(m) = f(m-1) + conj(k)
bd``. Its minimum-error coefficient for a first-order noise ``v(n) = alpha
v(n-1) + w`` is ``k = -conj(alpha)``, and ``g`` is the gradient of ``|f(m)|**2
+ |b(m)|**2`` with respect to ``conj(k)``.

Step codes
~~~~~~~~~~

The step code gives a step of ``2**-(step + 3)`` against the power. Code 0
is the fastest and code 7 the slowest. After a clear ``pw`` is zero, so the
update is limited only by the 12-bit clamp on the step (1/16 of full scale).

Slicer
~~~~~~

Each axis of z is sliced on its own onto odd multiples of a half spacing A.
For an axis value x, the level is ``q = 2*(x >>> (log2(A) + 1)) + 1``,
clamped to ``[-(L-1), L-1]``. The decision is ``d = q*A`` and the decision
index is ``(q + L - 1) / 2``.

.. list-table::
   :header-rows: 1

   * - Code
     - Constellation
     - Levels per axis L
     - Half spacing A
     - Peak
   * - 0
     - QPSK
     - 2
     - 1024
     - 1024
   * - 1
     - 16-QAM
     - 4
     - 512
     - 1536
   * - 2
     - 32-QAM cross
     - 6
     - 256
     - 1280
   * - 3
     - 64-QAM
     - 8
     - 256
     - 1792
   * - 4
     - 128-QAM cross
     - 12
     - 128
     - 1408
   * - 5, 6, 7
     - 256-QAM
     - 16
     - 128
     - 1920

The cross constellations remove the corner points. For 32-QAM a point with
``|qI| = 5`` and ``|qQ| = 5``, and for 128-QAM a point with ``|qI| >= 9`` and
``|qQ| >= 9``, moves one axis inward: if ``|zI| > |zQ|`` the Q level becomes
``sign(qQ)*3`` (32-QAM) or ``sign(qQ)*7`` (128-QAM), otherwise the I level
does. Magnitudes are taken on 13 bits, so -2048 counts as 2048.

Gap symbols are sliced like burst symbols. Their decision word carries the
gap flag, and they train the lattice on ``v = y``.

Context clear
~~~~~~~~~~~~~

A clear word sets a pending flag for its context. The next symbol of the
context that arrives takes the flag with it. That symbol is sliced with
``p = 0``, and every stage reads k, bd and pw as zero. The clear needs no
start of its own, so it is never held off by the issue calendar. After a
reset every context has its flag set, so the first symbol of each context
starts from zero and the memories need no initialization.

Lane pipeline and the loop
--------------------------

Timing is counted in clocks from the issue clock I, in which the scheduler
selects a symbol and the corrected value z is registered at the end of the
clock. A cancelled symbol starts the stage unit in its issue clock; an
uncancelled one (see Issue calendar) starts nothing.

.. list-table::
   :header-rows: 1

   * - Clock
     - Step
   * - I
     - Issue, prediction read, z registered; the stage unit reads stage 1
   * - I+1
     - Decision registered
   * - I+2
     - Noise sample registered
   * - I+m-1
     - Stage m read, from the pass 0 memory for m up to 8 and from the
       pass 1 memory from m = 9
   * - I+3+m
     - Forward error f(m) registered
   * - I+4+m
     - Backward error b(m) registered
   * - I+6+m
     - Prediction term t(m) registered
   * - I+7+m
     - Stage m written (port B)
   * - I+22
     - Prediction p' stored for the context

The RTL names these clocks as local parameters and checks them with
assertions. Two rules hold whatever the exact clocks.

* A context's next symbol starts no earlier than 24 clocks after its
  previous start. This puts every write of the previous symbol before every read of the
  next, and the stored prediction before its use.
* A read and a write of one lattice memory address never fall in one clock.
  Reads of a symbol issued at I and writes of one issued at J meet only if
  both are of one context and ``J = I - 8``, which the first rule excludes.

One stage unit runs stages 1 to 8 (pass 0) and then stages 9 to 16 (pass 1)
of a symbol on sixteen consecutive clocks, and feeds its stage-8 forward and
backward errors back to its own input for stage 9. The clocks above are the
same with two stage units, where the second unit runs pass 1 on its own
memory from the issue clock plus eight. Each pass memory takes at most one
read and one write a clock at any start spacing the calendar allows.

The loop runs from the clock in which the slicer registers the decision of a
symbol to the clock in which the corrected value of the next symbol of the
same context is registered. A wide channel delivers a symbol every 27 clocks
and issues once in every 27-clock frame, so its loop is 27 minus the one-clock
slicer, which is 26 clocks. The compute part of the loop, from decision to
stored prediction, is 21 clocks. The decision word of a symbol leaves the
lane and the top at a fixed number of clocks after its issue. The loop of a
context is therefore the spacing of its consecutive decision words at the
top's outputs, minus one.

Issue calendar
~~~~~~~~~~~~~~

The sizing parameter ``STAGE_UNITS`` (S, 1 in the release, 2 in the
variant) sets the start spacing and the issue slots. The first stage unit
can start a symbol on any clock at least ``16 / S`` clocks after its
previous start: 16 clocks with one stage unit, 8 with two. A free-running
counter counts a 27-clock frame (phases 0 to 26). Wide contexts use issue
slots at fixed phases: one slot at phase 0 with one stage unit, three at
phases 0, 9 and 18 with two.

* When a symbol of a context marked wide arrives and the context owns no
  slot, it takes the free slot s that makes ``(s - a - 12) mod 27`` smallest,
  where a is the phase at arrival. With no free slot the symbol goes to the
  narrow FIFO.
* At phase s, the owned slot issues the head of its queue if that symbol has
  waited at least 12 clocks (the first symbol after the slot is taken) or 2
  clocks (later symbols). Otherwise the phase passes unused.
* A settings word that marks a slot's owner narrow, or a clear word for the
  owner, starts the slot's release, which completes in the clock its queue
  is empty. A wide symbol of the context that arrives before then joins the
  old slot and cancels the release. A released slot is free in the clock of
  its release.
* Narrow symbols, and wide symbols that found no free slot, wait in one FIFO
  in arrival order. The head starts in a clock where the stage unit is free,
  no owned slot phase falls in this or the next ``16 / S - 1`` clocks, its
  context started no symbol in the last 23 clocks, and no older symbol of
  its context waits in a slot queue. Otherwise it waits at the head, unless
  it is uncancelled (below).
* A slot head also waits for older entries of its context in the narrow FIFO
  and for the 24-clock rule. Both can only happen when a context changes
  between narrow and wide, and the phase then passes unused.
* With one stage unit a slot head also waits for the stage unit, which a
  narrow start just before the slot was taken can still hold at the first
  phase. That phase then passes unused.

Each entry records how many older entries of its context wait in the other
queue, so the two queues never wait for each other and every context keeps
its stream order.

Uncancelled symbols
^^^^^^^^^^^^^^^^^^^

While every slot is owned, a narrow start can never fit between the owned
phases: with one stage unit a wide symbol holds the unit for 16 of the 27
clocks, and every 16-clock window after it runs into the next. A symbol at
the head of the narrow FIFO whose context owns no slot, in a clock in which
every slot is owned, is therefore issued uncancelled in any clock without a
slot issue.

* It is sliced with ``p = 0``: ``z = y``, with the decision and soft value of
  z as for any symbol.
* It forms no noise sample and starts no stage: the stored prediction and
  lattice state of its context stay as they were.
* If it carries its context's clear, the clear passes to the next symbol of
  the context that issues cancelled.
* It leaves the lane as a decision word of kind 1 (uncancelled), and the top
  sends it as a decision word of kind 3 with its global context. It adds
  nothing to the error statistics. A lane can deliver an uncancelled decision
  in every clock, four lanes four a clock, while the statistics unit adds one
  update a clock; cancelled decisions come at most once in ``16 / S`` clocks
  a lane.
* The top counts the uncancelled decisions of each lane and reports the
  count in the status word of the stream that carries the lane's decisions
  (Interface specification, Decision word).

An uncancelled symbol leaves the lane in stream order with the other words
of its context, at the same fixed number of clocks after its issue as any
decision, and ``in_ready`` never falls because of it.

Rates
^^^^^

A context can start at most once a frame. A wide context must therefore
deliver at most one symbol in any 27 clocks, also around a settings word,
and a narrow context at most one in any 24 clocks. Every symbol beyond that,
and every phase that passes unused at a change between narrow and wide, adds
a frame of queueing that does not drain while the channel runs. Enough of
them fill a slot queue, and ``in_ready`` then stops the whole lane.

Fixed slots make the wide channels fit whatever their arrival phases. The
first wait of at least 12 clocks allows a later symbol to arrive up to 10
clocks late through the router and still meet its phase, so the wait, and
the loop, are the same for every symbol.

With one stage unit, the release, a lane cancels one 5.12 Msym/s channel, or
up to 8.64 Msym/s of narrow channels alone (one start every 16 clocks). A
lane whose slot is owned cancels that channel alone, and every other symbol
of the lane, of a narrow context or of a second wide one, leaves
uncancelled. The block therefore cancels four wide channels in all, one a
lane, against the twelve of the receiver at full wide load.

With two stage units, the variant, three wide channels use 24 of 27 clocks,
so a lane cancels three 5.12 Msym/s channels (15.36 Msym/s), or 17.28 Msym/s
of narrow channels alone. With w wide channels, w below three, a lane starts
at most 3 - w narrow symbols a frame, so it carries 15.36 Msym/s in all.
Narrow traffic above that fills the narrow FIFO, ``in_ready`` falls for
every context and a wide symbol can miss its phase. The configuration must
keep such a lane within that rate. With all three slots owned, further
symbols leave uncancelled as above.

Queue sizes are 16 entries for the narrow FIFO and four for each slot queue.
A wide symbol that takes the last free slot waits 12 to 38 clocks for its
phase, so two of the channel's symbols can wait at once. ``in_ready`` is low while any queue could not take
one more word.

Markers
~~~~~~~

A marker word for a context enters the narrow FIFO. At the head it leaves
in any clock without a symbol issue, once no slot queue holds a symbol of its
context, and returns as a marker word on ``out_data`` after every earlier
decision of that context. The top uses it to drain a lane context before a
remap.

Sizing parameter
~~~~~~~~~~~~~~~~

``STAGE_UNITS`` is the number of stage units in a lane, 1 or 2, and a
parameter of ``icf_lane``. The block instantiates its lanes without
overrides, because the lane is signed off as the block instantiates it, so
the lane's default sets the value: 1, or the value of the define
``ICF_STAGE_UNITS`` where a build sets it. The release sets 1, the value
nearest the size estimate (see Size): one stage unit ``u_su0`` runs both
passes over the two pass memories. The variant with 2 chains ``u_su0`` (pass
0) and ``g_second/u_su1`` (pass 1), each on its own pass memory. The RTL, the model
and the testbench take either value, and the testbench's checks and figures
follow it. The testbench runs at both values. The release value is laid out
and signed off as the levels ``icf_lane`` and ``mawenzi_icf``, and the value
2 as the derivative's levels (see Derivative with two stage units).

Top
---

Routing
~~~~~~~

A global context is ``{input, context}``, 128 in all. The routing table has
one entry for each global context: a valid bit, the lane and the lane
context. A symbol, settings word or clear of an unmapped global context is
dropped and counted. Every mapped word goes into the skid FIFO for its input
and lane (four entries), which is written in stream order. A word that finds
its FIFO full is dropped and counted. Each lane takes one word a clock from
its four FIFOs, round robin, while its ``in_ready`` is high.

Remap
~~~~~

Two global contexts never share a lane context. A map command for global
context g runs as follows, one command at a time.

1. g and the global context that owns the target lane context (if any) are
   marked unmapped, so their further words are dropped and counted.
2. For each lane context that one of them used, a settings word that marks
   it narrow (QPSK, step code 0, narrow) and then a marker are written into
   the FIFO of the owner's input and that lane, behind the owner's last word.
   The settings word frees a wide slot that the old channel owned.
3. The decoder waits for each marker to come back out of its lane.
4. The table and the merge's reverse table are written, and g's new words
   are admitted.

The old channel's decisions therefore leave with its own tag and update its
own statistics, and the new channel's settings and clears can't overtake its
symbols. The settings word goes ahead of the drain marker rather than behind
it: the marker's return then shows that the lane has applied it, so no word
of the new owner, which may come through another input's FIFO, can reach the
lane before it. The old channel's queued symbols ahead of both still issue
with its wide slot, because a release completes only when the slot's queue
is empty.

The lane context keeps its prediction, lattice state and clear flag through
a remap, so you must send g's settings and a clear once g's words are
admitted.

Statistics
~~~~~~~~~~

The statistics macro holds two intervals of 128 words, addressed by
``{interval, global context}``. Each cancelled burst decision (kind 0) adds ``(eI**2 + eQ**2)
>> 4`` to its context's word of the current interval, saturating at
``2**31 - 1``. A valid bit for each word and interval makes a word that has
not been written in its interval read as zero, so the macro is never
cleared. An update reads a word and writes it two clocks later. A read of a
word with a write in flight takes the forwarded sum.

An interval ends when its length passes (``2**(n+10)`` clocks, n set by the
statistics command, when automatic intervals are on) or on a switch command.
The length counts from the interval's start, so an interval that is already
longer than a newly set length ends at once. Two clocks after the switch the
unit reads out the previous interval, 128 words, each as a statistics word on
the output stream of the context's input. Each stream N then carries a status word with input
N's drop count and lane N's count of uncancelled decisions, both of which
restart from zero. The unit reads one context of each stream in turn, so a
word that waits for a busy stream holds the words of every stream, and the
status words, behind it.

A read-out ends when its last status word is queued. A switch that comes
during a read-out waits until it ends, and on each stream the next
read-out's words follow that stream's status word.

Capture pipe
~~~~~~~~~~~~

``cap_in`` is registered at the west edge and again at the east edge on
``cap_clk``, and the second register drives ``cap_out``. The latency is
exactly two ``cap_clk`` cycles. No data crosses between ``cap_clk`` and
``clk``.

Resets
------

``rst_n`` resets the core domain and ``cap_rst_n`` the capture domain. Each
asserts asynchronously and releases through an ``icf_reset_sync`` in every
level that uses it. Each lane synchronizes its own ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Behaviour during reset
     - Other domain
   * - ``rst_n``
     - 4 ``clk`` cycles
     - eq inputs ignored, ``dec*_valid`` low, routing table unmapped, lane
       ``in_ready`` low, every context's clear flag set
     - capture pipe runs on
   * - ``cap_rst_n``
     - 4 ``cap_clk`` cycles
     - ``cap_out`` zero, ``cap_in`` ignored
     - core runs on

Two cycles clear the synchronizer and two more cover the registered
``in_ready`` and the FIFO pointers. At the top, a word presented in the first
cycle after the synchronized reset ends is accepted into the router. That is
the word at the third rising edge of ``clk`` after ``rst_n`` rises, and the
word at the second is ignored. A lane's ``in_ready`` rises one clock after
the lane's own synchronized reset ends, because it comes from a register.
With ``test_mode`` high the word at the first rising edge of ``clk`` after
``rst_n`` rises is taken.

Clocks, scan and clock gating
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Source
   * - ``clk``
     - 7.2337 ns (138.24 MHz)
     - ``func``
     - north edge, middle
   * - ``cap_clk``
     - 9.765625 ns (102.4 MHz)
     - ``func``
     - west edge
   * - both
     - 40 ns (25 MHz)
     - ``shift``
     - as above

``clk`` and ``cap_clk`` are asynchronous and no data crosses between them.
In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. Every register is a
scan flop. A lane has four chains. The top has twenty scan ports: chains 0
to 15 are the lanes' (lane l, chain c at ``4*l + c``), 16 to 18 are the top's
core chains and 19 is the capture chain. No chain mixes clocks or ends on a
synchronizer's first stage.

Clock gates sit on the stage units' pipeline registers, the router FIFOs and
the statistics unit. Each ``icf_clock_gate`` passes the clock while its
enable or ``scan_en`` is high.

The top's tree drives its own registers and the four lane clock pins, and
balances them against the lanes' insertion delay from their timing views.
The tree is built on wires estimated from the extraction rules, because the
placement estimate priced the trunk down the middle channel to the south
strip 0.3 ns slower than it routes (run 24).
Read flat, with the lanes' routed netlists and parasitics, the whole block
must keep the spread of ``clk`` arrivals over all its registers within
0.5 ns, and the largest arrival within 3.0 ns, at every corner. A register's
arrival is taken midway between its early and late edge. Flat timing uses
the corners' wire models of sign-off: the slow corner at maximum RC (12%
more capacitance than nominal) and the fast corner at minimum RC (12% less).

With ``test_mode`` high and ``scan_en`` low (capture), each reset
synchronizer passes its reset pin straight through, so a reset ends at the
first clock edge after the pin rises. Every clock gate follows its enable,
and the logic otherwise runs as in functional operation. The phase of the
lane's issue frame against the end of a reset is not specified.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Logical memory
     - Where
     - Macros
     - Word
   * - Lattice state, stages 1 to 8 (pass 0 memory)
     - each lane, ``u_su0/u_mem0``
     - bank A and bank B
     - A: k; B: bd and pw
   * - Lattice state, stages 9 to 16 (pass 1 memory)
     - each lane, ``u_su0/u_mem1``
     - bank A and bank B
     - as above
   * - Error statistics
     - top
     - one
     - 31-bit sum

All 17 macros are RM_IHPSG13_2P_256x32_c2_bm_bist, the released two-port
256x32 (702.83 x 136.97 um). The lattice word of 64 bits is split over a pair
with one address, read on port A of both and written on port B of both in the
same clock, so the split adds no latency. Bank A holds ``{kI, kQ}``, bank B
``{bdI, bdQ, pw}``. The address is ``{stage[2:0], context[4:0]}``, the stage
counted within the pass. In the two-unit variant the pass 1 memory is
``g_second/u_su1/u_mem1``. A_DLY and
B_DLY are tied to 1, the bit masks high and the BIST inputs inactive. Every
read output goes straight into a register at the macro's pins. The build
takes its macro list from the installed kit and a check holds each netlist to
the table of logical memories.

Floorplan
---------

The die is a 2:1 rectangle, long side east-west. The four lanes stand in one
row, lane 0 west, with plain channels of 40 um between them. A strip along the
north edge holds the router and configuration decoder, and a strip along the
south edge holds the output merge, the statistics unit with its macro
(centred, pins facing north) and the capture pipe. Symbols flow from the north
pins through the router into each lane's north edge. Decisions leave each
lane's south edge into the merge and the south pins. The capture bus runs
along the south strip, with its first register at the west edge and its
second at the east edge, so it never crosses a lane. Each register group is
placed within 200 um of its edge, beside its pins, and ``cap_clk``'s tree
spans the die from the west port to the east registers (run 24).

Inside a lane the four macros stack along the west side in two pairs, one
for each pass. Each pair is a sandwich of bank A at the top with its pins
facing down (R0), a channel for its read and write registers, and bank B
below with its pins facing up (MX). The pass 0 pair is the northern one. The
stage unit's datapath sits between the two pairs' channels, so that both pin
rows are equally near. The scheduler, slicer, accumulator and output logic
fill a column along the east side. The lane's input pins
sit at the north end of that column and its output pins at the south end.
Lanes route signals on Metal1 to Metal5 and the top up to TopMetal1.

The lane's outline follows from the synthesized cells at 54% utilization of
the core, cells and macros over core area. The die follows from four lanes,
three channels, the two strips and the 2:1 ratio.

Power
-----

Lanes use Metal1 rails, Metal5 straps across the macros' Metal4 supply pins,
and TopMetal1 straps as their supply pins. Outside the macros the Metal1
rails join the TopMetal1 straps directly. Metal5 runs east-west in this kit,
parallel to the rails, so a Metal5 strap over the logic would join only the
rail beneath it. Global routing uses 19% of Metal5 (run 21). The static drop
limit of 3% per rail is shared as 2% in a lane and 1% in the top.

The lane's TopMetal1 straps run north to south, 3.0 um wide, 45.6 um apart
for each net, 22 for each net. The lane's sign-off applies the supply along
the whole length of these straps, and measures 0.042% of drop on the
workload (run 21). The layout flow's own vectorless estimate of the lane
alone, with no feed at all from above, is not that figure and is not used.

The top carries the chip supply on TopMetal2 straps that run east to west
across the whole die, 4.0 um wide, one of each net every 40 um, with 6.0 um
between a VDD and a VSS strap. The grid's offset is the first from 10 um
in steps of 1 um at which no strap lies across a lane's north or south
edge, where it would cover only the ends of the lane straps and leave no
room for a via. Where a TopMetal2 strap crosses a lane strap
of its net, a TopVia2 of two cuts joins them, so each lane strap is fed
every 40 um along its length and at most 37.42 um from its ends. The supply
feed check holds this on the block's layout: 880 fed crossings for each net
and lane, 7,040 in all, and no crossing without its via (run 35). Between
two fed crossings a lane strap adds at most 8 uV at the slow corner's
vectorless current (193 mA a lane in run 21, the flow's vectorless power at
the slow corner over its 1.08 V), and a via at most 0.24 mV, so
the lane's figure holds inside the block to within 0.03% of the supply.

The top's sign-off applies the supply along its TopMetal2 straps (0.058%,
run 35). TopMetal2 is the kit's top metal, so the chip feeds the straps at
their ends on the east and west edges, or along them through pad openings or
bumps. Fed at the two ends only, a strap of 15.1 ohm that carries its share
of the block's current drops about 8 mV in the middle at the workload's
240.7 mW (run 26), 0.66% of 1.2 V, inside the top's 1%, but about 36 mV (3%)
at the lanes' vectorless slow-corner current, so straps fed only at their
ends need a feed point at least every 2.3 mm for the worst case.

TopMetal2 lines keep 5 um apart wherever one is wider than 5 um and they
run side by side for over 50 um (TM2.bR), in rings too.

Port budgets
------------

The top's budgets count from the mean clock arrival, with every input driven
by sg13g2_buf_4 and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``eq*``
     - ``clk``
     - 3.25 ns
   * - ``dec*``
     - ``clk``
     - 2.9 ns
   * - ``cap_in``
     - ``cap_clk``
     - 4.9 ns
   * - ``cap_out``
     - ``cap_clk``
     - 4.9 ns

A lane port is driven or loaded by a register of the top one short wire away.
The top keeps register to lane pin and lane pin to register under 3.2 ns in
both directions, so the lane's own budgets are:

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Outside delay
     - Inside the lane
   * - ``in_valid``, ``in_data``
     - 4.0 ns
     - port to register, 3.0 ns less uncertainty
   * - ``in_ready``
     - 4.5 ns
     - register to port, 2.5 ns less uncertainty
   * - ``out_valid``, ``out_data``
     - 4.0 ns
     - register to port, 3.0 ns less uncertainty

``in_ready`` gets the larger outside share, because the top's round-robin
arbiter and FIFO read mux sit behind it.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned size
     - Ceiling of the limits
   * - Lane
     - 19,000 instances, 4 macros
     - 30,750 instances, 4 macros
     - 38,000
   * - Top
     - 13,000 instances, 1 macro
     - 22,800 instances, 1 macro
     - 26,000

The first estimate counted multipliers at the size of a Booth-coded 12x16
array. A complex 16x12 product costs about 3,000 cells in this kit in any
bit-exact form, and a stage unit holds three of them beside two complex
12x12 products and four squares. The first synthesis, with two stage units,
counted 50,435 cells in the lane (run 01). The release therefore builds one
stage unit, the sizing parameter's value nearest the estimate. With one
stage unit the lane's synthesis counts these cells (run 21, as in run 12):

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
   * - Stage unit
     - ``u_su0``
     - 19,070
   * - Context scheduler
     - ``u_sched``
     - 6,211
   * - Prediction accumulator
     - ``u_pred``
     - 3,493
   * - Slicer
     - ``u_slicer``
     - 1,704
   * - Memory wrappers, clock gate, reset synchronizer and lane glue
     -
     - 270
   * - Lane
     -
     - 30,748

The planned sizes are these synthesized counts, and the design is neither
padded nor cut to reach the estimate. The block holds about 146,000
synthesized instances (four lanes and the top, run 21) against the first
estimate of 89,000. The derivative with two stage units (51,885 cells a
lane, run 18) is over the lane's ceiling but within 1.5 times it, and is laid
out as levels of its own (see Derivative with two stage units).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Lane core
     - 995.52
     - 1583.82
     - 1.577
   * - Lane die
     - 1005.12
     - 1598.94
     - 1.607
   * - Block die
     - 4159.20
     - 2079.60
     - 8.649

The lane height follows from 54% utilization of the core, synthesized cells
with their scan flops and macros over core area, and the lane core width is
set so that four lanes, three channels of 39.84 um (at most 40 um) and the
two strips make a 2:1 die. The strips are 212 um along the north edge and
246 um along the south edge. They hold the router, decoder, merge,
statistics macro and capture pipe, about 356,000 um2 of cells before scan
with the router and decoder alone. With strips of 416 um in all, the router
and statistics cells spilled into the other strip on this narrower die and
global routing overflowed beside the statistics macro and between lanes 2
and 3, so the strips were widened to 458 um in all. These figures come from the
synthesized netlists and the layout of run 13, whose outline runs 16 and
21 kept.

Derivative with two stage units
-------------------------------

The derivative builds the same RTL with ``STAGE_UNITS`` = 2, through the
define ``ICF_STAGE_UNITS=2``. A lane then completes one order-16 update
every eight clocks (17.28 Msym/s), three 5.12 Msym/s channels or up to
17.28 Msym/s of narrow channels, so the block cancels twelve wide channels.
Its ports, clocks, modes, resets, port budgets, scan chains and testbench
figures are the release's. Its lane rate must be at least 17,280 ksym/s and
the loop at most 27 clocks over every testbench run. You build every target
of the derivative by adding ``STAGE_UNITS=2`` to the make command, for
example ``make signoff STAGE_UNITS=2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
   * - ``icf_lane_su2``
     - ``icf_lane`` with two stage units
     - 4 in the block
   * - ``mawenzi_icf_su2``
     - ``mawenzi_icf``
     - 1

Floorplan
~~~~~~~~~

The stage-8 forward and backward errors leave unit 0 from a register and
enter unit 1 in the next clock, in its forward sum and in the first clock of
stage 9's multiply, with no spare register between. Each pass pair is
therefore split round its own unit: bank A of pass 0 at the core's north
edge and its bank B above the middle, bank A of pass 1 below the middle and
its bank B at the south edge. Unit 0 sits between the pass 0 banks and unit
1 between the pass 1 banks, each bank's pins facing its unit, and the two
middle banks stand back to back across one register channel. The
scheduler, accumulator and slicer fill the column east of the banks, the
scheduler beside unit 0 and the accumulator and slicer beside unit 1, so
that the hand-off and the issue clock both cross the middle through that
column. The release's arrangement, with both pairs whole at the north and
south edges and the units between them, was placed and routed first: its
hand-off was the lane's worst placed path, and global routing overflowed in
the register channels, whose nets can leave a channel only at its east end
(run 19).

Outline and size
~~~~~~~~~~~~~~~~

The outline follows the release's rules: the lane core at 54% utilization of
the synthesized cells with their scan flops and the macros, and a core width
that makes the block a 2:1 die with four lanes, three channels of 39.84 um
and the two strips (run 18).

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Lane core
     - 1125.60
     - 1844.64
     - 2.076
   * - Lane die
     - 1135.20
     - 1859.76
     - 2.111
   * - Block die
     - 4679.52
     - 2339.76
     - 10.949

The strips are 215 um along the north edge and 242 um along the south edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
   * - Stage unit 0
     - ``u_su0``
     - 19,124
   * - Stage unit 1
     - ``g_second.u_su1``
     - 18,956
   * - Context scheduler
     - ``u_sched``
     - 8,351
   * - Prediction accumulator
     - ``u_pred``
     - 3,448
   * - Slicer
     - ``u_slicer``
     - 1,713
   * - Memory wrappers, clock gates, reset synchronizer and lane glue
     -
     - 293
   * - Lane
     -
     - 51,885

The requirements estimate a lane at 19,000 instances and the top at 13,000,
with two stage units. Synthesized, each stage unit alone is about that
estimate, and the lane counts 51,885 cells, 2.7 times it, for the reason
given under Size. The top counts 23,014 cells on the derivative lanes'
views, 1.8 times its estimate. The lane is within 1.5 times its ceiling of
38,000 cells and the top under its ceiling of 26,000, as the limits allow
for the size that the requirements plan.

Clock tree
~~~~~~~~~~

The top's tree is built as the release's, on wires estimated from the
extraction rules, and balanced against the derivative lanes' insertion
delay from their views, about 1.27 ns at the slow corner. Routed, the top's
registers arrive within 0.29 ns of each other, and the ECO stage delays no
branch. It adds one buffer at each lane's clock pin and 32 hold cells. The
block's flat spread is 0.346 ns at the slow corner, inside the 0.5 ns of
Clocks, scan and clock gating (run 25). Built on the placement estimate,
the first pass (run 22) had the south strip 0.3 ns early once routed and
reached 0.490 ns only after the ECO delayed a branch of 2,293 registers.

Capacity
~~~~~~~~

A derivative lane takes three wide channels, in the frame's slots at
phases 0, 9 and 18, or narrow channels up to 17.28 Msym/s. The block
cancels twelve wide channels, the receiver's full wide load, three in each
lane. A symbol holds unit 0 for stages 1 to 8 and then unit 1 for stages 9
to 16 in the next eight clocks, so both units are busy at once on
different symbols. The testbench's wide-phase runs put all four lanes on
the three slots with random arrival phases, and the loop stays at 26 clocks
in every run (run 25).

Power
~~~~~

A derivative lane draws 76.3 mW on the workload and the block 349.8 mW
(run 36). Each of the top's TopMetal2 straps is 4671.84 um long, 16.93 ohm,
with 58 of each net across the die and 47 across the lanes. Taking the
current at the slow corner's 1.08 V, shared evenly along the straps, a
strap fed only at its ends drops 11.8 mV in its middle at the workload,
0.98% of 1.2 V, just inside the top's 1%. At the lanes' vectorless
slow-corner power of 504 mW each (1.87 A for the four) it drops 84 mV, 7%.
The drop falls with the square of the span between feed points, so the chip
must feed the derivative's straps at least every 1.7 mm to hold the top's
1% in the worst case, against 2.3 mm for the release. The lanes' own grid
and its feed from the straps are the release's: the supply feed check
counts 9,300 fed crossings over the four lanes, at most 40 um apart, and
the lane's sign-off measures 0.037% of drop and the top's 0.045% (run 36).

Memory test (release 1.2)
-------------------------

Release 1.2 adds a memory built-in self-test to the derivative with two
stage units. It is built as a functional ECO on release 1.1's routed lane
and top, so releases 1.0 and 1.1 keep their RTL, testbench, constraints,
flow and layouts (ECO method below). The ECO levels are
``icf_lane_su2_mbist`` (four copies) and ``mawenzi_icf_su2_mbist``.

Each lane holds one test controller ``u_mbist`` (``icf_mbist``) for its
four macros and the top holds one for the statistics macro. Every macro of
a level is tested at the same time on one address sequence. The test runs
at speed on ``clk`` in ``func`` mode, and it reaches each macro through the
registers, nets and pins that the function uses. The macros' own BIST
inputs stay tied inactive, because the macro's internal multiplexer would
bypass the functional pins and BIST_EN has no timing arc.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Width
     - Direction
     - Edge
   * - Top
     - ``mbist_start``
     - 1
     - in
     - north
   * - Top
     - ``mbist_done``
     - 1
     - out
     - south
   * - Top
     - ``mbist_fail``
     - 5
     - out
     - south
   * - Lane
     - ``mbist_start``
     - 1
     - in
     - north
   * - Lane
     - ``mbist_done``
     - 1
     - out
     - south
   * - Lane
     - ``mbist_fail``
     - 1
     - out
     - south

The top registers ``mbist_start`` (``u_mbist.start_q``) and drives every
lane's ``mbist_start`` from that register. Each lane registers its input
again. Bit l of the top's ``mbist_fail`` is lane l's ``mbist_fail``, and bit
4 is the statistics macro's flag. The top registers the lanes' ``mbist_done``
and ``mbist_fail`` before its ports. All these ports are timed in ``func``
on ``clk``. At the top, ``mbist_start`` takes the ``eq*`` budget (3.25 ns
outside) and ``mbist_done`` and ``mbist_fail`` take the ``dec*`` budget
(2.9 ns). At the lane, ``mbist_start`` takes the ``in_valid`` budget
(4.0 ns) and ``mbist_done`` and ``mbist_fail`` the ``out_valid`` budget
(4.0 ns). No timing exception covers them.

Algorithm
~~~~~~~~~

The test runs March C- with two data backgrounds and one concurrent element
a background, in which port A reads one word while port B writes another in
the same clock. Every read is checked. Each background takes 2,817 access
clocks, and the whole test 5,634.

The background word of address ``a`` is ``B(a)``: 0x00000000 for the solid
background (first), and for the checkerboard background (second)
0xAAAAAAAA at even and 0x55555555 at odd addresses. Writing 0 writes
``B(a)`` and writing 1 writes its complement. Reading 0 expects ``B(a)`` and
reading 1 expects the complement. Within a background, access clock ``j``
(counted from 0) does the following. Up runs over addresses 0 to 255 and
down from 255 to 0.

.. list-table::
   :header-rows: 1

   * - Element
     - Access clocks ``j``
     - Order
     - Accesses
   * - M0
     - 0 to 255
     - up
     - write 0 at ``a = j``
   * - M1
     - 256 to 767
     - up
     - read 0 at even ``j - 256``, then write 1 at the next clock, ``a = (j - 256) / 2``
   * - M2
     - 768 to 1279
     - up
     - read 1, then write 0, ``a = (j - 768) / 2``
   * - M3
     - 1280 to 1791
     - down
     - read 0, then write 1, ``a = 255 - (j - 1280) / 2``
   * - M4
     - 1792 to 2303
     - down
     - read 1, then write 0, ``a = 255 - (j - 1792) / 2``
   * - M5
     - 2304 to 2560
     - up
     - read 0 at ``a = j - 2304`` on port A and, in the same clock, write 1
       at ``a - 1`` on port B (no read at ``j`` = 2560, no write at
       ``j`` = 2304)
   * - M6
     - 2561 to 2816
     - up
     - read 1 at ``a = j - 2561``, which checks every word that M5 wrote

Divisions round down. A read and a write never address the same word in one
clock. M5 and M6 replace March C-'s last element, read 0 up, so the test
keeps March C-'s coverage of address, stuck-at, transition and coupling
faults and adds the reads that the function makes during a write.

The statistics macro is written with bit 31 low in every word, because its
data pin 31 is tied low in the function. Its expected words have bit 31 low
too, so the test finds bit 31 stuck at 1 but not stuck at 0, which the
function never sees either.

Clock count
~~~~~~~~~~~

Clock edges are counted from edge 0, at which a level's start register
first holds 1 after holding 0. At each level:

.. list-table::
   :header-rows: 1

   * - After edge
     - State
   * - 1
     - ``active`` high, per-macro flags clear, ``done`` low
   * - 2 + k
     - write command of access k in the controller's registers
   * - 3 + k
     - read command of access k in the controller's registers
   * - 5 + k
     - access k made at the macro's pins
   * - 6 + k
     - word of read access k in the read register at the macro's pins
   * - 7 + k
     - flag of each macro updated with read access k
   * - 5640
     - last flag update, ``active`` low
   * - 5641
     - ``done`` high and ``fail`` (OR of the level's flags) final

A lane's edge 0 is the top's edge 1, so the lanes' ``mbist_done`` rises
after the top's edge 5642. The top's ports ``mbist_done`` and ``mbist_fail``
are registered once more. ``mbist_done`` is therefore high after exactly
5,643 clocks, counted from the edge at which the top's start register takes
the rising ``mbist_start``. At 138.24 MHz that is 40.82 us.

Flags and results
~~~~~~~~~~~~~~~~~

Each macro has a sticky flag ``u_mbist.flag[m]`` that the controller sets
when a read word in the macro's read register differs from its expected word
in any bit. The flags are scan flops, so a scan unload reads them after the
test.

.. list-table::
   :header-rows: 1

   * - Level
     - Flag
     - Macro
   * - Lane
     - ``flag[0]``
     - ``u_su0/u_mem0`` bank A
   * - Lane
     - ``flag[1]``
     - ``u_su0/u_mem0`` bank B
   * - Lane
     - ``flag[2]``
     - ``g_second/u_su1/u_mem1`` bank A
   * - Lane
     - ``flag[3]``
     - ``g_second/u_su1/u_mem1`` bank B
   * - Top
     - ``flag[0]``
     - ``u_stats/u_stats_ram``

A level's ``fail`` register holds the OR of its flags one clock later.
``done`` stays high while the level's start register holds 1, and falls one
clock after it falls. The flags and ``fail`` keep their values until the
next start or a reset.

Test multiplexers
~~~~~~~~~~~~~~~~~

Test words, addresses and enables enter at registers from which the path
to the pin registers carries them unchanged, and the pin registers carry
the test accesses as they carry the function's. No register at a macro pin
changes, and none of the hold cells on their nets. Each test multiplexer is
one ``icf_test_mux`` cell, which synthesis keeps as it keeps the clock
gates, at an existing register's D pin, and it selects the test input while
``active`` is high. In each stage unit:

.. list-table::
   :header-rows: 1

   * - Registers
     - Test input
     - Reason
   * - ``read_busy``, ``read_stage``, ``read_ctx``
     - read enable and address
     - they drive the read pins through the lookup select
   * - ``pipe_valid[7]``, ``pipe_stage[7]``, ``pipe_ctx[7]``
     - write enable and address
     - they move unchanged into the write pin registers
   * - ``k7_i``, ``k7_q``
     - word bits 31:16 and 15:0
     - with a zero gradient ``write_k`` takes ``k7`` unchanged
   * - ``bd7_new_i``, ``bd7_new_q``, ``pw7``
     - word bits 31:20, 19:8 and 7:0
     - they move unchanged into the bank B write registers
   * - ``f6_i``, ``f6_q``, ``f6_prev_i``, ``f6_prev_q``
     - zero
     - the gradient is zero a clock later, so the update is zero
   * - ``next_valid`` (unit 0)
     - zero
     - test reads of stage 8 start nothing in unit 1

The write side is neutralized rather than multiplexed after the update,
because the write registers take the clamped difference of the coefficient
and the shifted gradient, a one-clock sum of 12 x 12 products. A multiplexer
there would copy the whole cone. Bank A and bank B of a pass are written the
same 32-bit word.

In the statistics unit the read pins are driven from ``read_enable_q`` and
``read_address_q``, which take the read command. The write enable and
address take the write command at ``b_update_q`` and ``b_address_q``, one
register before the pins. The write data enter at ``d_sum_q``, one clock
later than the address, with ``c_forward_d_q`` held at 1 and ``c_power_q``
at 0, so that the saturating sum passes ``d_sum_q`` unchanged to the data
pins.

Each clock gate in front of a read register or a pin register (the stage
units' pipeline gate and the statistics unit's datapath gate) is also
enabled by ``active``, because no functional access opens them during the
test. Every macro enable pin is held low while ``scan_en`` is high. Nothing
in the test depends on ``test_mode`` or ``scan_en``.

Function during the test
~~~~~~~~~~~~~~~~~~~~~~~~

A level holds off the function while its start register holds 1 or its
test is active. In a lane ``in_ready``, the scheduler's ``issue_start`` and
the slicer's ``out_valid`` are held low by multiplexers at their registers'
D pins. At the top the router's input valid registers ignore the ``eq``
words, and the merge's lane-word valid registers and the statistics unit's
offer valid registers are held low, so no decision, statistics or status
word leaves and the output words stay zero. The capture pipe does not take part.

The arrays and the pipelines hold test patterns afterwards. The last reads
of the test are still in a stage unit's pipeline when ``active`` falls, so
they write four words (addresses 252 to 255) of each lattice memory with pipeline
contents in the four clocks after the lane's edge 5641, after every flag is
final. A stopped test does the same with the reads that it leaves. You must reset
the block with ``rst_n`` before functional use. After a reset every
context's clear flag is set and the statistics valid bits are clear, so no
memory needs to be written first. The outcome at the ports, registers and
resets is given in the interface description.

ECO method
~~~~~~~~~~

The change is a patch in ``eco/memory_test/`` (RTL, testbench and the
constraints of the new ports) that make applies to a copy of the frozen
sources, and an ECO script that edits release 1.1's routed databases, the
lane first and then the top. The patched RTL is synthesized as before.
Registers are matched by name with the routed database (the scheduler's by
cone, because retiming renames them), and the change list holds the new
registers and the registers whose fan-in changed, with their fan-in cones.
Applied to the frozen synthesized netlist, the same change list gives the
ECO's synthesized netlist, which keeps every unchanged cone cell for cell
and is the reference for equivalence. Gates that drive nothing any more
are removed. Where a macro enable only gains ``scan_en``, one gate of two
inputs is put where the routed net leaves logic shared with other loads,
so the enable's drivers and hold cells stay.

New cells are placed beside what they connect to with every unchanged cell
held. Each new register is clocked from the net that clocks it in the
patched netlist, on a leaf that arrives near the median of the ten nearest
leaves: an existing leaf with fewer than 8 loads, else a new leaf of at
least sg13g2_buf_4 on a parent of the start's leaves. A leaf net or a new
leaf's net never feeds a new leaf. Each new lane port is buffered beside
its pin, and at the top each new net across a lane's edge gets a diode
beside the lane pin or the gate that the lane drives. New scan flops join
the chain of the nearest flop. Repair then works only on new cells and
changed nets, and holds every net from the macros' input pins back to
their registers. At the top it keeps a setup margin of 0.2 ns and runs
again on the routed wires while a changed path is under it. In the lane it
keeps a slew margin of 20% and runs again while a changed path misses.
Incremental routing, antenna repair, fill and GDS
follow in the same scripted stage, which writes its own database.

The ECO levels have their own build folders, synthesis, views, hand-off and
top flow configuration. The start databases are built only in release 1.1's
folders and must equal run 36's byte for byte. Each ECO level's sign-off
configuration has a [frozen] table that names its start database and keeps
the outline, every existing pin and the placement of every unchanged cell,
with a reason for each exception. The outline does not move, and the ECO's
added area must stay within 1% of the lane core.
