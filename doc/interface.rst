Mawenzi-ICF interface
=====================

This document gives what you see at the ports of the block and of a lane:
the ports, the word formats, the configuration commands, the tables that
the commands write and the outcome wherever two requests meet on one
address or resource. Widths are in bits and times in clocks of the named
clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
   * - ``clk``
     - 1
     - in
     -
     - north
   * - ``rst_n``
     - 1
     - in
     - asynchronous, active low
     - north
   * - ``eq0_valid`` to ``eq3_valid``
     - 1
     - in
     - ``clk``
     - north
   * - ``eq0_data`` to ``eq3_data``
     - 32
     - in
     - ``clk``
     - north
   * - ``dec0_valid`` to ``dec3_valid``
     - 1
     - out
     - ``clk``
     - south
   * - ``dec0_data`` to ``dec3_data``
     - 40
     - out
     - ``clk``
     - south
   * - ``cap_clk``
     - 1
     - in
     -
     - west
   * - ``cap_rst_n``
     - 1
     - in
     - asynchronous, active low
     - west
   * - ``cap_in``
     - 104
     - in
     - ``cap_clk``
     - west
   * - ``cap_out``
     - 104
     - out
     - ``cap_clk``
     - east
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static in ``func``
     - north
   * - ``scan_in``
     - 20
     - in
     - chain 19 on ``cap_clk``, others ``clk``
     - north (bit 19 west)
   * - ``scan_out``
     - 20
     - out
     - as ``scan_in``
     - south (bit 19 east)

The input streams have no ready signal. A valid word is taken in every clock
in which ``eqN_valid`` is high. The output streams have no ready signal
either. ``scan_en`` and ``test_mode`` are 0 in functional operation.

Input word
~~~~~~~~~~

.. list-table:: ``eqN_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind: 0 symbol, 1 configuration, 2 and 3 reserved
   * - 29:25
     - context
   * - 24
     - gap flag (symbol)
   * - 23:12
     - I, signed
   * - 11:0
     - Q, signed

The tag is ``{kind, context}``. A global context is ``{N, context}``, where N
is the input, 128 in all. Words of a reserved kind are dropped and counted.
A configuration word carries a command in bits 29:0.

Configuration commands
~~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a run of one or more configuration words on one
input. Each word is one command, decoded on its own.

.. list-table::
   :header-rows: 1

   * - Opcode (29:26)
     - Command
     - Fields
   * - 1
     - map
     - 25:19 global context g, 18 enable, 17:16 lane, 15:11 lane context
   * - 2
     - settings
     - 25:21 context of this input, 20:18 constellation, 17:15 step code,
       14 wide
   * - 3
     - clear
     - 25:21 context of this input
   * - 4
     - statistics
     - 25 switch now, 24 automatic intervals on, 23:20 interval code n
   * - other
     - none
     - dropped and counted

Settings and clears act on a context of the input that carries them, and
travel through the router in stream order with that context's symbols. A
settings word therefore applies to every later symbol of its context and to
none before it. A map command with enable 0 unmaps g alone, and its lane
fields are ignored. Fields not listed are ignored.

Map commands run one at a time, in arrival order. Up to four map commands
wait in a queue behind the one that runs. A map command that needs no drain
admits the new channel's words 13 clocks after its word is at the pins. A
drain adds the marker's round trip through the lane, which grows with the
words queued ahead of it. Commands from several inputs in one clock enter
the queue in input order. A map command that finds four commands waiting is
dropped and counted. A remap drains the old owner of the lane context
through a marker before the table changes, as the specification describes,
and the inputs keep running meanwhile.

Statistics commands act at once. A switch request during a read-out waits
until the read-out ends. Requests during one read-out give one switch when
it ends.

Decision word
~~~~~~~~~~~~~

.. list-table:: ``decN_data``, kind 0 (decision) and kind 3 (uncancelled decision)
   :header-rows: 1

   * - Bits
     - Field
   * - 39:38
     - kind: 0 decision, 1 statistics, 2 status, 3 uncancelled decision
   * - 37:31
     - global context
   * - 30
     - gap flag
   * - 29:26
     - I decision index
   * - 25:22
     - Q decision index
   * - 21:11
     - soft value I, ``sat(zI - dI, 11)``
   * - 10:0
     - soft value Q

.. list-table:: kind 1 (statistics)
   :header-rows: 1

   * - Bits
     - Field
   * - 37:31
     - global context
   * - 30:0
     - error power sum of the previous interval

.. list-table:: kind 2 (status)
   :header-rows: 1

   * - Bits
     - Field
   * - 37:36
     - input
   * - 35:32
     - 0
   * - 31:16
     - uncancelled decisions of lane N since the last status word,
       saturating
   * - 15:0
     - words dropped at this input since the last status word, saturating

``decN`` carries the decisions of lane N, and the statistics and status
words of the global contexts of input N. A decision of kind 3 is a symbol
that the lane sliced without a prediction and without training, because it
could not be cancelled beside the lane's wide channel (Specification, Issue
calendar). Its fields are those of kind 0, with the soft value taken from the
symbol itself. It adds nothing to the statistics, and the status word
counts it. With one stage unit, the release, a lane cancels one wide
channel or up to 8.64 Msym/s of narrow channels, and the block four wide
channels in all. A decision word leaves two clocks
after the lane's ``out_valid``, a fixed time after its symbol issues, so
statistics and status words go only into clocks without a decision.
``decN_data`` is zero in clocks with ``decN_valid`` low.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
   * - ``clk``, ``rst_n``
     - 1
     - in
     - north
   * - ``in_valid``
     - 1
     - in
     - north
   * - ``in_data``
     - 32
     - in
     - north
   * - ``in_ready``
     - 1
     - out
     - north
   * - ``out_valid``
     - 1
     - out
     - south
   * - ``out_data``
     - 40
     - out
     - south
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - north
   * - ``scan_in``
     - 4
     - in
     - north
   * - ``scan_out``
     - 4
     - out
     - south

A word is taken in a clock in which ``in_valid`` and ``in_ready`` are both
high. ``in_ready`` comes straight from a register and is low during reset.
``out_valid`` has no ready, and the top takes every word.

.. list-table:: ``in_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind: 0 symbol, 1 settings, 2 clear, 3 marker
   * - 29:25
     - lane context
   * - 24:0
     - symbol: gap, I, Q as in the input word; settings: 24:22
       constellation, 21:19 step code, 18 wide; clear and marker: 0

.. list-table:: ``out_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 39:38
     - kind: 0 decision, 1 uncancelled decision, 3 marker
   * - 37:36
     - 0
   * - 35:31
     - lane context
   * - 30:0
     - decision and uncancelled decision: as in the decision word; marker: 0

Each symbol gives one decision word, of kind 0 or 1, and each marker one
marker word.
Settings and clears give none.

Tables and registers
--------------------

.. list-table::
   :header-rows: 1

   * - Table
     - Where
     - Entries
     - Written by
     - Reset
   * - Routing table
     - router
     - 128 of {valid, lane, lane context}
     - map command
     - all unmapped
   * - Reverse table
     - merge
     - 4 x 32 of global context
     - map command
     - not reset, read only for mapped lane contexts
   * - Context settings
     - scheduler
     - 32 of {constellation, step, wide}
     - settings word
     - QPSK, step 0, narrow
   * - Clear flags
     - scheduler
     - 32
     - clear word, taken by the next symbol
     - all set
   * - Slot owners
     - scheduler
     - 1 of {valid, context} (3 with two stage units)
     - first wide symbol, release rule
     - all free
   * - Predictions
     - accumulator
     - 32 of 12-bit I and Q
     - each symbol
     - not reset
   * - Lattice state
     - lattice memory
     - 256 words of 64 bits
     - each symbol
     - not reset
   * - Statistics words
     - statistics macro
     - 2 x 128 of 31 bits, with valid bits
     - each burst decision
     - valid bits clear
   * - Drop counters
     - router
     - 4 of 16 bits
     - each dropped word
     - 0
   * - Uncancelled counters
     - top
     - 4 of 16 bits
     - each uncancelled decision of the lane
     - 0
   * - Statistics control
     - statistics unit
     - automatic flag, interval code
     - statistics command
     - off, code 0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Router FIFO of input i, lane l
     - a word of input i and a remap marker
     - the word is written first, the marker in the next clock the input
       leaves free
   * - Lane input
     - words in two or more of its FIFOs
     - round robin over the inputs, one word a clock; the order between
       FIFOs is free, the order within one is kept
   * - Lane context
     - symbols, settings and clears of one context
     - applied and answered in stream order
   * - Lattice memory word
     - read and write of one address in one clock
     - never happens, by the scheduler's 24-clock rule
   * - Stage unit
     - a slot's phase and a narrow head
     - the slot wins; a narrow start never falls within 15 clocks before an
       owned phase (7 with two stage units); with every slot owned the
       narrow head issues uncancelled in a clock without a slot issue
   * - Statistics word
     - updates in consecutive clocks to one context, from one or several
       lanes
     - each adds to the forwarded sum, none is lost
   * - Statistics macro read port
     - an update and a read-out word
     - the update goes first
   * - Output stream
     - a decision and a statistics or status word
     - the decision goes in its clock, the other waits for an idle clock
   * - Map queue
     - map commands from several inputs in one clock
     - queued in input order; a full queue drops and counts

Memory test (release 1.2)
-------------------------

The ECO levels ``mawenzi_icf_su2_mbist`` and ``icf_lane_su2_mbist`` add the
memory test of the specification (Memory test) and three ports at each
level. Every other port keeps its function and timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Outside delay
   * - Top
     - ``mbist_start``
     - 1
     - in
     - ``clk``
     - north
     - 3.25 ns
   * - Top
     - ``mbist_done``
     - 1
     - out
     - ``clk``
     - south
     - 2.9 ns
   * - Top
     - ``mbist_fail``
     - 5
     - out
     - ``clk``
     - south
     - 2.9 ns
   * - Lane
     - ``mbist_start``
     - 1
     - in
     - ``clk``
     - north
     - 4.0 ns
   * - Lane
     - ``mbist_done``
     - 1
     - out
     - ``clk``
     - south
     - 4.0 ns
   * - Lane
     - ``mbist_fail``
     - 1
     - out
     - ``clk``
     - south
     - 4.0 ns

``mbist_start`` is 0 in functional operation. Its minimum delays are 0 ns,
as for the other ports.

Normal test
~~~~~~~~~~~

You start the test by raising ``mbist_start`` and holding it high. The top's
start register takes it at the next edge (edge 0). ``mbist_done`` rises
after exactly 5,643 clocks and stays high while ``mbist_start`` stays high.
While ``mbist_done`` is high, ``mbist_fail[l]`` is 1 if a macro of lane l
failed and ``mbist_fail[4]`` is 1 if the statistics macro failed. The
per-macro flags can then be read by a scan unload, before any reset. A lane
behaves in the same way on its own ports, with ``mbist_done`` after 5,641
clocks counted from its own start register.

Once a level's start register has taken a 1, the level takes no functional
input and sends no word until the next reset. A lane holds ``in_ready`` low
from its edge 1 on. The top ignores every ``eq`` word presented at its edge
1 or later. It takes no lane word and offers no statistics or status word
from its edge 1 on, so ``dec0_valid`` to ``dec3_valid`` are low and
``dec0_data`` to ``dec3_data`` zero from its edge 2 on. When a level's start register takes a low ``mbist_start``, the level's
``mbist_done`` falls one clock later. At the top's port that is two clocks
after the top's start register, because the port is registered once more.
The flags and ``mbist_fail`` keep their values.

Afterwards you must drop ``mbist_start``, assert ``rst_n`` for at least its
minimum length and configure the block again as after power-up. The reset
clears the flags, ``mbist_fail`` and the hold on the function.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``mbist_start`` high during reset
     - Ignored while the reset lasts, because the start register is held
       at 0. If ``mbist_start`` is still high at the first edge after the
       level's synchronized reset ends, the start register takes it there
       and the test starts from that edge as edge 0.
   * - ``mbist_start`` rising in the first cycle after reset
     - A normal start.
   * - Start during traffic
     - Every word accepted by a lane at or before its edge 1, and every
       ``eq`` word taken by the top before its edge 1, is lost. Decisions,
       statistics and status words not sent by the top's edge 1 are not
       sent. The FIFOs,
       counters, tables and statistics keep what they hold, and the reset
       that must follow the test clears them.
   * - ``mbist_start`` falling during the test
     - The test stops. ``active`` is low one clock after the start register
       falls, no flag changes after that edge, and ``mbist_done`` stays low.
       The function stays held off until a reset.
   * - ``mbist_start`` rising again during the test
     - After a fall of at least one clock, the new rise restarts the test
       from access 0 with the flags cleared, and ``mbist_done`` rises 5,643
       clocks after the new edge 0.
   * - ``rst_n`` asserted during the test
     - Every test register clears at once with the level's reset, and the
       block is in reset as usual. After the reset the function runs
       normally, and the arrays' test patterns need no clearing.
