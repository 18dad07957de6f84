29 Strict antenna reading of the released tops
==============================================

The sign-off command reads each top with its lanes as abstracts, so a net
that crosses a lane's edge is judged without the gates behind the edge. The
kit's antenna deck also counts a diode that a gate reaches only through a
higher metal, which the routed top can break on the lower layers. The
layout flow places an antenna diode beside every lane input and every top
gate that a lane drives before global routing (flow/mawenzi_icf/pre_route.tcl),
and this run checks the result on each released top's merged GDS with a
stricter copy of the deck, generated at run time from the installed deck,
in which a diode counts only where the gate reaches it without a higher
metal::

   make check-antenna-strict ANTENNA_STRICT_GDS=<release 1.0 top's final.gds>
   make check-antenna-strict STAGE_UNITS=2 ANTENNA_STRICT_GDS=<release 1.1 top's final.gds>

Each GDS is the merged ``final.gds`` of the clean clone's build of 539c00f
that the release runs signed off: run 26 for release 1.0 (SHA-256
d00daee6...) and run 25 for release 1.1. Both hold the lanes and macros with
their full contents, which the check confirms before the long run. The two
readings ran side by side on one core each, beside the extra DRC run of
release 1.0's top (run 28).

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Release 1.0 (run 26)
     - Release 1.1 (run 25)
   * - Ant.b Metal1
     - 200
     - 47.37
     - 47.37
   * - Ant.b Metal2
     - 200
     - 170.38
     - 190.26
   * - Ant.b Metal3
     - 200
     - 198.17
     - 195.37
   * - Ant.b Metal4
     - 200
     - 199.37
     - 199.60
   * - Ant.b Metal5, TopMetal1, TopMetal2
     - 200
     - 199.37
     - 199.85
   * - Ant.d Via1 to Via4
     - 20
     - 1.32
     - 1.60
   * - Ant.d TopVia1, TopVia2
     - 20
     - 3.16
     - 2.94
   * - Nets over 200 (over 220)
     -
     - 0 (0)
     - 0 (0)
   * - Run time, peak memory
     -
     - 21.6 min, 3.74 GB
     - 30.1 min, 4.69 GB

The largest ratio is that of the whole net up to each layer, over every
gate of the GDS, including the nets that pass. No net of either top is over
its limit, so none stands between 200 and 220, and no violation is left to
fix or to list. Both tops come close to 200 on the upper layers, on top
input buffers (``input5057`` in release 1.1, a ``rebuffer`` inverter in
release 1.0) whose nets the router's antenna repair brought just under the
limit. In release 1.1 the largest Metal2 and Metal3 ratios are those of a
lane input buffer (``u_lane3/input4657``), on a net that crosses the lane's
edge, at 190 and 195. The poly, contact and diode rules (Ant.a, Ant.c,
Ant.g to Ant.i) carry no ratio, and had no marker.

The target fails on a bad input. Its self-test (``make
check-antenna-strict-selftest``) builds a small GDS with a 0.5 um2 gate on a
long Metal2 wire and no diode, the same gate joined to a diode only through
Metal3, a net inside a cell placed twice, a standing net at 210 and a gate
with a diode on Metal1. The check exits 1 with 18 markers over 220 in three
nets (ratio 1000.40 on Metal2 and up for the first two, 300.40 for the
third), lists the 210 net as standing and passes the Metal1 diode. The
kit's own deck gives no marker on the diode that only Metal3 reaches,
which is the case the strict reading exists for.

Not checked: via rules are allowed 1.1 times their limit (22 against 20),
as the metal rules are, which is the project's own reading. Markers are
grouped into nets by equal values within one cell, so two nets with exactly
equal ratios would count as one.
