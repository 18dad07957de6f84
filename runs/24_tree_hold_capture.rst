24 The top's clock tree, hold cells and capture clock
=====================================================

Run 22 left the derivative top's flat ``clk`` spread at 0.490 ns of 0.5 ns,
reached only after the ECO delayed early branches and the lanes' clock pins,
with 1,334 hold cells in the top and 376 in the lane. Release 1.0's
``cap_clk`` insertion had risen from 0.57 ns (run 16) to 1.33 ns (run 21).
This run traced each to its cause on the routed databases of runs 21 and 22,
tried each fix on their placements, and took three fixes into both
configurations (commits 003c023, 4224b0a and 273159c). The lane's layout
does not change in either configuration. The figures after the fixes come
from the build at commit 273159c, which run 25 (derivative) and run 26
(release 1.0) rebuilt byte for byte from clean clones.

Clock tree of the top
---------------------

The top's tree builder balanced the two strips on the placement estimate.
Timed again on the routed and extracted run 22 top before its ECO, the
registers split by strip:

.. list-table::
   :header-rows: 1

   * - Sinks at the slow corner
     - Clock tree stage, placement estimate
     - Routed, extracted
   * - North strip, 3,759 registers
     - 1.727 to 2.094 ns, mean 2.025
     - 1.967 to 2.294 ns, mean 2.143
   * - South strip, 2,299 registers
     - 1.953 to 2.134 ns, mean 2.038
     - 1.679 to 1.985 ns, mean 1.808
   * - Lanes' clock pins (the lanes' trees add 1.27 ns)
     - 0.616 to 0.776 ns
     - 0.635 to 0.716 ns

The south strip lost 0.23 ns on the way. Its trunk leaves the root at the
north end of the middle channel and runs 1.9 mm down the channel. The
placement estimate priced that wire at 0.26 ns, and the router built it at
0.02 ns on the upper layers. The north strip's wires came out 0.1 to
0.2 ns slower than estimated, from their detours in the crowded strip. The
tool's estimate from the extraction rules matches the routed trunk:

.. list-table::
   :header-rows: 1

   * - Arrival at slow, run 22's routed tree
     - Placement estimate
     - Estimate from the rules
     - Extracted
   * - ``clkbuf_2_1_0_clk``, end of the south trunk
     - 1.016 ns
     - 0.705 ns
     - 0.705 ns
   * - ``clkbuf_3_3__f_clk``, south strip
     - 1.173 ns
     - 0.856 ns
     - 0.858 ns
   * - ``clkbuf_2_0_0_clk``, north strip
     - 0.788 ns
     - 0.748 ns
     - 0.878 ns
   * - ``clkbuf_4_1__f_clk``, north strip
     - 1.367 ns
     - 1.327 ns
     - 1.545 ns

The clock tree stage now builds the top's tree on wires estimated from the
extraction rules and goes back to each corner's layer values for the repair
after it (``TREE_ON_EXTRACTION``). Built so on run 22's placement, the
routed strips landed at 1.818 to 2.113 ns (north) and 1.798 to 2.036 ns
(south), and the ECO found no early branch. The clustering, the lanes'
insertion from their views and the buffer distance were not at fault: the
lanes' pins sat where the tree put them, and the same tree on the rule-based
wires met the strips within 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Derivative top
     - Run 22
     - Build at 273159c
   * - Top registers before the ECO, slow
     - 1.679 to 2.294 ns (0.615)
     - 1.813 to 2.100 ns (0.287)
   * - Branches delayed by the ECO
     - 1 (2,293 registers)
     - none
   * - ECO buffers at the lanes' pins, ECO hold cells
     - 4, 407
     - 4, 32
   * - Flat spread, slow, typical, fast
     - 0.490, 0.301, 0.221 ns
     - 0.346, 0.268, 0.215 ns
   * - Flat insertion, slow, typical, fast
     - 2.296, 1.396, 0.919 ns
     - 2.159, 1.350, 0.893 ns
   * - Flat setup, hold
     - +0.097 ns, +0.075 ns
     - +0.097 ns, +0.056 ns

Release 1.0's top takes the same tree. Its ECO delayed one branch in run 21
and none now, with 13 hold cells against 41, and its flat spread at slow
went from 0.464 to 0.417 ns.

Hold cells
----------

``make -f flow.mk hold-cells`` times each hold cell's worst path at the fast
and slow corners on the routed level, with sign-off's uncertainty at the
SRAM write clocks, and puts it in the class of that path and down to the
step that placed it. The class order is scan, memory pins, ports, the ECO's
delayed sinks, other. Its last columns count the cells that could go
together with no hold slack kept, which is what the flow's margins keep.

.. list-table::
   :header-rows: 1

   * - Derivative, class
     - Run 22 cells, largest delay on a path
     - 273159c cells, largest delay
     - Cause
   * - Lane, SRAM pins
     - 372, 0.574 ns
     - 372, 0.574 ns
     - the macros' hold time of 0.32 to 0.38 ns at fast, with each unit's
       registers beside its own banks, and the flow's margins
   * - Lane, scan inputs
     - 4, 0.094 ns
     - 4, 0.094 ns
     - ``scan_in`` with no minimum input delay
   * - Top, inputs (``eq*``, ``cap_in``)
     - 342, 0.319 ns
     - 174, 0.518 ns
     - the budgets' minimum input delay of 0 against the mean arrival
   * - Top, outputs (``dec*``)
     - 27, 0.299 ns
     - 38, 0.099 ns
     - the budgets, and 32 cells of the ECO's hold repair
   * - Top, SRAM pins
     - 51, 0.383 ns
     - 39, 0.336 ns
     - the statistics macro's hold time
   * - Top, scan
     - 884, 0.296 ns
     - 102, 0.481 ns
     - the flow's hold margin
   * - Top, paths from sinks that the ECO delays
     - 3, 0.128 ns
     - 2, 0.049 ns
     - the ECO's delays
   * - Top, other
     - 27, 0.133 ns
     - 75, 0.321 ns
     - repair on global routes, in the router and the statistics unit
   * - Lane, top in all
     - 376, 1,334
     - 376, 430
     -

Two causes came from the flow. The ECO's hold repair added 407 cells in
run 22, 279 of them on the ``eq*`` inputs, where its single corner and the
tree's early south strip made it over-fix. With the tree fixed it adds 32.
The top's hold margin of 0.15 ns was set for the port paths, whose budgets
flat timing counts from a mean 0.05 ns earlier, but it applied to every
endpoint, and the scan paths took 884 cells for it. The top now keeps
0.1 ns (``HOLD_SLACK_MARGIN``) and gives every port path 0.05 ns more by
minimum delays beyond its budget that only the layout flow reads. The
scan class fell to 102 cells, and sign-off's hold at the top read
+0.096 ns.

The lane's cells are the SRAM pins' own. Dropping the lane's extra 0.15 ns
at the write clocks (a layout-only uncertainty that release 1.0 needs for
its long write wires) removed only 14 of 376 cells and left 0.034 ns of
hold at fast in the flow, so it was not taken. The 0.1 ns margin stays at
both levels because sign-off's extraction has read up to 0.04 ns worse
than the flow's. No over-fix on global routes was found: the slack that
each repair saw differed from the routed slack by -0.06 to +0.03 ns.

Capture clock
-------------

The capture pipe's 210 registers were never placed by the flow. In run 16
they sat in one group at the west end of the south strip, and the tree had
five levels (0.57 ns). Run 21's re-layout moved the capture pins up above
the statistics macro, and the placer pulled the registers into two groups
at 1.1 and 2.9 to 3.2 mm from the west edge, with first and second
registers mixed. The tree then took nine levels and a 2.6 mm trunk
(1.33 ns). Neither layout had the first register at the west edge and the
second at the east edge, as the floorplan has them.

The top's macro placement now puts each group in a region 200 um wide at
its end of the south strip (``TOP_CAPTURE_REACH``), in both configurations.
The tree then spans the die from the west port to the east registers, so
its insertion follows from the floorplan:

.. list-table::
   :header-rows: 1

   * - ``cap_clk`` at the registers, mean and spread
     - Slow
     - Typical
     - Fast
   * - Release, run 16
     - 0.571, 0.024 ns
     - 0.363, 0.012 ns
     - 0.248, 0.009 ns
   * - Release, run 21
     - 1.333, 0.036 ns
     - 0.826, 0.019 ns
     - 0.537, 0.009 ns
   * - Release, 273159c
     - 0.996, 0.014 ns
     - 0.674, 0.011 ns
     - 0.479, 0.010 ns
   * - Derivative, run 22
     - 1.065, 0.020 ns
     - 0.664, 0.008 ns
     - 0.436, 0.004 ns
   * - Derivative, 273159c
     - 1.093, 0.018 ns
     - 0.729, 0.011 ns
     - 0.519, 0.007 ns

The capture pins follow their registers, on the west and east edges between
10 and 142 um from the south corner.

Not taken
---------

On run 21's placement and the placement estimate, building ``cap_clk``
alone after ``clk`` gave a shallower tree (0.88 ns against 1.33 ns), and
all 210 capture registers in one group at the west end gave 0.41 ns, with
the second register 4.1 mm from ``cap_out``. Both leave the registers away
from one of their pins, so neither was taken.
