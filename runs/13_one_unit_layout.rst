13 Layout with one stage unit and each corner's wires
=====================================================

Both levels were laid out from the netlists of run 12 with::

   make -f flow.mk flow-lane THREADS=8
   make -f flow.mk routed handoff THREADS=8

and compared against sign-off with ``signoff run CONFIG --only
slack,electrical``. A second build of the same commits gave DEFs equal byte
for byte. The later RTL commits ded326a and cef2431 (the variant's slot
queues and an assertion) synthesize to the same lane netlist, byte for
byte, so the layout stands for the frozen RTL.

Three changes of the flow came with it. Each corner's wire capacitance is
now priced in placement, tree, global route, the final report and the lane's
timing views (slow at maximum RC, 12% above nominal, fast at minimum RC, 12%
below), as sign-off reads them. The SRAM read registers are fixed at the
macros' pins before the first global placement, with their nets kept
unbuffered. The skew ECO reads the lane's tree delay from the lane's slow
view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-unit block (runs 06 and 11)
     - Run 13
   * - Lane die
     - 1113.60 x 1855.98 um
     - 1005.12 x 1598.94 um
   * - Block die, strips
     - 4593.12 x 2296.56 um, 193 and 223 um
     - 4159.20 x 2079.60 um, 212 and 246 um
   * - Setup and hold margins, lane
     - 0.15 and 0.1 ns
     - 0 and 0.1 ns
   * - Setup and hold margins, top
     - 0.5 and 0.35 ns
     - 0.1 and 0.15 ns
   * - Hold buffers, lane and top
     - 386 and 6,956
     - 129 and 708
   * - Read registers at the pins, lane and top
     - 66 of 128 and 5 of 32
     - 128 of 128 and 32 of 32
   * - Lane setup and hold at sign-off
     - +0.355 and +0.039 ns
     - +0.150 and +0.082 ns
   * - Top setup and hold at sign-off
     - +0.474 and +0.161 ns
     - +0.713 and +0.052 ns
   * - Flat clock spread slow and fast, insertion
     - 0.401 and 0.156 ns, 2.346 ns
     - 0.433 and 0.215 ns, 2.323 ns

Flow report lines of the lane and the top::

   [INFO FLW-0981] final: slow corner worst setup slack 0.129 ns, TNS 0.000 ns, worst hold slack 0.291 ns
   [INFO FLW-0981] final: fast corner worst setup slack 2.041 ns, TNS 0.000 ns, worst hold slack 0.009 ns
   [INFO FLW-0973] SRAM registers: 128 of 128 read registers at the pins of 4 macros, routed (within 25 um, no cell between)
   [INFO FLW-0981] final: slow corner worst setup slack 0.661 ns, TNS 0.000 ns, worst hold slack 0.251 ns
   [INFO FLW-0982] final: 708 hold buffers
   [INFO FLW-0973] SRAM registers: 32 of 32 read registers at the pins of 1 macros, routed (within 25 um, no cell between)

Four problems were met on the way and fixed at their cause.

* With strips of 416 um in all, as on the two-unit block, the narrower die
  pushed 832 router cells and 189 statistics cells into the other strip,
  and global routing overflowed beside the statistics macro and between
  lanes 2 and 3 (34,266 congested edges). The strips were widened to 458 um.
* The read registers, fixed at the pins, drive long wires to the datapath.
  One such net reached 346 fF against the 300 fF limit at sign-off. The lane
  now keeps a capacitance margin of 20% and repairs once more after global
  routing.
* The write data into the SRAMs read up to 0.13 ns slower at the fast corner
  on global routes than once routed, and hold ended at -0.003 and
  -0.006 ns. A hold margin of 0.25 ns for the whole lane cost 3,227 buffers,
  so the lane's flow constraints add 0.15 ns of hold uncertainty at the
  macros' write clock pins only, in layout.
* Flat timing found a clock spread of 0.520 ns, with the lanes' macros
  earliest and the router latest. The skew ECO now also delays the four lane
  clock pins by one buffer each, which took the spread to 0.433 ns.

The same flow on the two-unit RTL, before the RTL change, cut the top's hold
buffers from 6,956 to 165, and run 08's failing path then had +1.17 ns at
sign-off's slow corner: repair now sizes the router's long nets at the slow
corner's capacitance.

The lane's grid stays as it was, with Metal5 straps over the macros only
and the Metal1 rails joined straight to the TopMetal1 straps elsewhere.
Metal5 runs east-west in this kit, parallel to the Metal1 rails, so a Metal5
strap over the logic would join only the rail beneath it, and the grid
generator could not close such a grid. The sign-off command's static drop on
this layout is 0.041% (VSS) and 0.036% (VDD) against the lane's 2%, and
global routing uses 19% of Metal5, so the grid needs no more metal.

The sign-off command's groups that need no bench (DRC and LVS included)
passed on both levels of this layout before the whole runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Result
   * - Lane
     - 23 groups, DRC with the extra rules (862 rules, 0 markers, 1,533 s)
     - every group passed; setup +0.150 ns, hold +0.082 ns
   * - Top
     - 23 groups, DRC with the main rules
     - every group passed but levels, which waits for a whole run of the
       lane; setup +0.713 ns, hold +0.052 ns, IR 0.039%, DRC 0 markers in
       590 rules
