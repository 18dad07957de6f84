Design review
=============

The plan was reviewed before design work, by reviewers who had no part in
it and who had only the requirements and the plan. Each row gives the failing
case they showed, its severity, the fix now in the specification, and the
bench run or layout run that covers it. Bench runs are named by their
``+test`` argument. A second review of the plan added cases S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Issue on an 8-clock grid: a wide channel arriving every 27 clocks is
       issued at 0, 32, 56, 88, so three loops in eight are 31, and phases
       0, 1 and 26 give 33
     - serious
     - Stage unit 0 starts on any clock eight after its previous start; wide
       contexts issue from fixed slots of a 27-clock calendar with a
       constant wait (Issue calendar)
     - ``wide_phases`` (random phases, phases 0, 1 and 26, all arriving
       together), ``wide_late`` (a third channel started beside two
       running), ``wide_narrow``
   * - R2
     - A reserved configuration tag leaves 127 codes for 128 contexts
     - serious
     - The tag is a 2-bit kind and a 5-bit context, and configuration is a
       kind
     - ``config``
   * - R3
     - Five complex products a stage unit may put the lane at 25,000 to
       37,000 instances
     - serious
     - Multipliers listed per stage unit, step normalized by a shift; the
       first synthesis counts cells per unit and sets the planned size
     - run 01 (first synthesis), run 12 (cells per unit at one stage unit),
       the size check of the release sign-off, run 16
   * - R4
     - One stage unit can't meet the figure limits
     - minor
     - Two stage units at first. The release now builds one, which the
       figure limits accept at 8,640 ksym/s a lane (rows D1 to D5)
     - ``wide_phases``, ``workload``
   * - R5
     - A settings change on a separate bus lands before a waiting symbol of
       the same context
     - minor
     - Settings and clears travel in stream order as lane words and are
       captured by each symbol at arrival
     - ``wide_narrow`` (settings and clears right behind a symbol)
   * - R6
     - Statistics updates one or two clocks apart lose a sum or read a word
       while it is written
     - minor
     - Forwarding of sums in flight, read-out two clocks after the switch
     - ``stats``
   * - R7
     - The updated coefficient in the prediction puts the loop beyond 27
     - minor
     - Prediction terms use k as read
     - bit-exact comparison in every run, ``wide_phases``
   * - R8
     - Hold into the macros' data pins is 1.03 ns at the slow corner, not
       0.85 ns
     - minor
     - Bit masks tied high, hold margin planned at both corners
     - hold slack at the fast corner in the release sign-off, run 16, with
       the worst hold paths of each level in its record
   * - R9
     - The loop of a channel's first symbol is not defined
     - minor
     - The loop figure is taken from each wide channel's second symbol on
     - ``wide_phases``
   * - S1
     - Wide channel B taking a phase 12 to 15 clocks after A leaves no
       phase eight clocks from both for C, so C never issues
     - serious
     - Slots only at phases 0, 9 and 18
     - ``wide_phases`` (B 11 to 15 clocks after A, the third added later)
   * - S2
     - A clear that needs its own start never finds a 16-clock gap while
       three wide channels run, so the context, then the lane, stops
     - serious
     - A clear is a flag taken by the context's next symbol, which reads
       zero state
     - ``wide_late`` (a clear of a wide context every 37 frames)
   * - S3
     - Two symbols of one narrow context start eight clocks apart, so the
       second uses an old prediction and reads lattice words before their
       update
     - serious
     - A context issues no earlier than 24 clocks after its previous issue
     - ``wide_narrow`` (two symbols of one context close together behind
       others), assertions in the scheduler
   * - S4
     - A wide symbol served last by the router's round robin arrives after
       its phase and waits a whole frame
     - serious
     - The first symbol of a slot waits at least 12 clocks, so later
       symbols may arrive up to 10 clocks late
     - ``wide_narrow`` (words on the other three inputs in the wide word's
       clock)
   * - S5
     - A remap of a lane context gives decisions in flight the new
       channel's tag, and the new settings overtake old symbols
     - serious
     - Remaps drain the lane context by a marker before the tables change
     - ``config`` (two remaps with old words held in the router)

One stage unit
--------------

The first synthesis counted 50,435 cells in a lane with two stage units,
against an estimate of 19,000, so the release builds one stage unit, the
value of ``STAGE_UNITS`` nearest the estimate, and keeps two as a tested
variant. A review of that change by a reviewer without a part in it found
cases D1 to D5. It also worked through the pass memories (at most one read
and one write a clock each at any start spacing of 16 or more), the 21-clock
compute path inside the 26-clock loop, the accumulator and the narrow start
window, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One stage unit starts at most once in 16 clocks, so 8,640 ksym/s is
       both the ceiling and the limit. A rate counted from the first symbol
       loses every idle clock before the queues fill
     - minor
     - The lane rate is counted over a window in which every lane holds a
       backlog
     - ``workload`` at both values of ``STAGE_UNITS`` (8,640 and 17,280
       ksym/s)
   * - D2
     - A wide channel moved to another lane keeps its old slot owned, so the
       next wide channel of that lane is never cancelled and narrow traffic
       gets only the clocks the stale slot leaves
     - serious
     - A slot is freed when its owner is marked narrow or cleared, and a
       remap sends the drained lane context a narrow settings word ahead of
       its marker (Issue calendar, Remap)
     - ``handover`` (narrow to wide, wide to narrow, two wide channels
       swapped between lanes in mid-traffic), ``wide_narrow`` (release by
       a clear and by narrow settings), ``order`` (remaps that displace a
       running wide owner); unit benches of the scheduler and the remap
   * - D3
     - With a wide channel owning the only slot, a symbol of any other
       context in that lane can never start, so its decisions are lost
     - serious
     - Such a symbol issues uncancelled (p = 0, no training) in stream order,
       leaves as decision kind 3 and is counted in the status word, and
       ``in_ready`` stays high. The block cancels four wide channels in all
     - ``wide_narrow`` (narrow traffic and a second wide context beside a
       running channel: kind 3 in order, the count, ``in_ready`` high, the
       loop), ``stats`` and ``overflow`` (statistics and count); unit
       benches of the scheduler, slicer, merge and statistics unit
   * - D4
     - Reusing a lane context across inputs lets the new owner's settings
       overtake the old owner's queued symbols, which with one stage unit
       wait about twice as long
     - serious, already fixed
     - The remap drains the lane context by a marker before the tables
       change (S5)
     - ``config``, ``order`` and ``resets`` at one stage unit
   * - D5
     - A variant that only the release value exercises breaks unseen, and
       its lane of about 50,000 cells is over the 38,000 ceiling
     - minor
     - The testbench runs at both values in ``make bench`` and in the landing
       checks; only the release value is laid out and signed off
     - ``tb/run.sh`` at ``STAGE_UNITS`` = 2 (seven runs), the unit benches
       at both values

The derivative builds the frozen RTL with two stage units as levels of its
own (``icf_lane_su2`` and ``mawenzi_icf_su2``). A reviewer without a part in
it read the requirements, the plan with the derivative and its limits, and
found cases V1 to V4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan took the two-unit lane core of runs 03 and 06, sized before
       scan insertion and on older RTL. About 4,900 flops add about
       72,000 um2 of scan area, so that core comes out near 56% and fails
       the layout targets check
     - serious
     - The lane core is sized at 54% from the synthesis of the frozen RTL at
       two units, scan twins and macros included, by the release's outline
       script; the strips start from the release's
     - Run 18 (cells by unit and the outline), the layout targets check on
       the derivative (runs 22 and 25)
   * - V2
     - With no die-area goal the derivative signs off at any utilization,
       and the loop is bound only in the run that prints it first
     - serious
     - The lane and block dies of run 18 become die-area goals of the locked
       limits before the derivative closes; ``bench_max_loop_clocks`` at
       most 27 binds the loop over every run
     - The ``goals`` check of both derivative levels with the die-area goals
       in the locked limits (run 25)
   * - V3
     - Fed at their east and west ends only, the top's TopMetal2 straps drop
       about 0.66% at the release's 241 mW. A derivative lane draws more,
       which brings the drop near the top's 1%, while the top's own drop
       check feeds the straps along their length
     - serious
     - The limits stay counted from the TopMetal2 straps; the derivative's
       feed pitch for the chip is derived from its own workload power and
       vectorless current (specification, Derivative with two stage units)
     - The derivative's power run and the supply feed check's count
       (runs 22 and 25)
   * - V4
     - Unit 0 in the north half and unit 1 in the south half of an 1,880 um
       lane put some 900 um of wire on the stage-8 hand-off, which has no
       spare register, beyond the release's setup margin
     - serious
     - Both units meet at the hand-off in the middle; the first placement
       reports the hand-off and issue paths with their wire, and the
       arrangement of runs 03 and 06 is the fallback. The whole pairs left
       the hand-off as the worst placed path and did not route, so the
       derivative takes the fallback
     - Run 19 (both arrangements placed and globally routed), the sign-off
       worst paths (runs 22 and 25)

Memory test
-----------

The memory test of release 1.2 was first planned as a change of the frozen
RTL with the whole derivative laid out again, and that plan was reviewed
against the requirements, the plan with its memory test, the released RTL
and constraints and the macro's models (M1 to M5). It then became a
functional ECO on release 1.1's routed lane and top, which was reviewed
against the requirements, the plan, the released derivative's flow,
configurations and run records and the sign-off command's notes on ECOs
(E1 to E5). M1 to M5 hold for the ECO as well.
Runs named with ``memory_`` are those of the patched testbench
(``make eco-bench`` on the patched RTL, ``make eco-bench-gate`` on the ECO'd
routed netlists), and ``+mbist`` is the lane-port bench's memory test run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With no traffic, the stage unit's pipeline gate and the statistics
       unit's datapath gate never open, so every compare sees a stale word
     - serious
     - Each clock gate in front of a read register or a pin register also
       opens on the test's ``active``
     - ``memory_pass`` with no traffic before it, on the RTL and the ECO'd
       netlists, the lane's ``+mbist`` run, every fault run, and the
       sign-off benches and gate runs of both ECO levels (run 33)
   * - M2
     - The macro's own BIST multiplexer would leave the functional address,
       enable and data pin nets untested, and scan does not reach them
     - serious
     - The test drives the functional pins through test multiplexers one
       register before the pin registers; the BIST inputs stay tied
     - ``memory_faults`` with a stuck bit on a write-data pin net, a read
       and a write address pin net and the read data of each of the 17
       macros (runs 30 and 33), and the access counts of every macro in
       the sign-off benches (run 33)
   * - M3
     - The function reads and writes a macro in the same clock, which March
       C- never does
     - serious
     - One more element a background reads port A and writes port B at
       another address in the same clock, and the next element checks
       every word written
     - ``memory_faults +fault=coupling`` on each macro (runs 30 and 33)
   * - M4
     - BIST_EN has no timing arc, and its switch could corrupt the last read
     - serious
     - Removed with M2: BIST_EN stays tied low
     - The memory table check and the sign-off macro check of both ECO
       levels, whose netlists keep every BIST input tied (run 33)
   * - M5
     - Nets from one controller to the BIST clock pins of four macros would
       miss hold without a layout margin
     - serious
     - Removed with M2: no BIST pin is used, and the test reuses the
       functional pins' registers, nets and hold cells
     - The hold cells by class of the ECO levels, whose SRAM-pin class keeps
       release 1.1's cells name for name, 372 in the lane and 39 at the top
       (run 33)
   * - E1
     - A new register joined to the nearest clock leaf lands on a gated
       clock and is never cleared
     - serious
     - Each new register is clocked from the net that clocks it in the
       patched netlist, and its source is checked before routing
     - The ECO stages' clock-source checks, equivalence with the ECO's
       synthesized netlist, the memory test runs on the ECO'd netlists, and
       the clocks and flat timing of both ECO levels (runs 32 and 33)
   * - E2
     - A test multiplexer after the write stage's arithmetic copies eight
       multipliers a unit into the densest part of the lane
     - serious
     - Test words enter at the stage-7 coefficient, backward-error and
       power registers with the forward errors held at zero; each
       multiplexer is a kept cell at an existing register's D pin
     - The lane's change list (264 multiplexers inserted, 10 small cones
       copied, no arithmetic cone), its [frozen] exceptions and the ECO
       lane's worst paths against run 25 (run 33)
   * - E3
     - The ECO's added area fails the lane's 54% utilization band
     - serious
     - The outline stays; the ECO's own target bounds the added area at 1%
       of the lane core
     - The [frozen] outline item and the lane's ``eco_added_area_um2`` goal,
       0.741% of the lane core (run 33)
   * - E4
     - The ECO shares release 1.1's build folders and lane views, so
       release 1.1 no longer rebuilds, or the top's GDS merges the old lane
     - serious
     - The ECO levels have their own folders, synthesis, views and top
       flow configuration; the start databases are checked against run 25
       by checksum
     - ``make signoff STAGE_UNITS=2`` of release 1.1 from a clean clone
       (run 31), the merged GDS check of the ECO'd top, and its LVS (run 33)
   * - E5
     - The top's ECO leaves the new lane-edge nets without the diodes that
       the release's flow places before global routing
     - serious
     - The top's ECO places the same diodes on every new lane-pin net; the
       ECO'd lane's abstract states its pins' antenna areas
     - The strict antenna reading of the ECO'd top's merged GDS, and the
       sign-off antenna check with the new abstract (run 33)
