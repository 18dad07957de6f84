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
     - run 01 (first synthesis); the size check of a whole sign-off run,
       not yet made
   * - R4
     - One stage unit can't meet the figure limits
     - minor
     - Two stage units, the value the locked figure limits need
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
     - hold slack at both corners of the routed runs, not yet made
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
