Revision B
==========

Revision B places revision A's stitched netlist (``santee_pcd.scan.v``, with
its chain order) in the shorter outline, with no RTL change and no second
stitching. Both outlines are frozen with the RTL. The core keeps revision
A's width of 3263.24 um. Its height, 1827.84 um (672 rows), comes from the
routed cell and tap area of revision A with the taps scaled to B's free
area. The strip given up along the north edge is 212.16 um.

Run B1 derived B's width again from the stitched netlist and came out
45 um wider than revision A (die 3328.56 um), which would have moved every
east pin. The outline was then frozen in the flow settings, and run B2
routed with:

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization
     - setup WNS ss (ns)
     - hold WNS ff (ns)
     - clk insertion (ns)
   * - B2
     - 3283.48 x 1849.60
     - 48.23%
     - +1.447
     - +0.155
     - 2.935

Timing figures come from the flow's own extraction, and the insertion from
the project's clock script with wires estimated from placement. The pin
comparison (``make compare-pins``) found all 206 west, east and south pins
of revision A in place and the 18 north pins moved together by 212.16 um,
and it fails on a layout with a west pin moved to the east edge. Not run
for revision B: the sign-off command, its own configuration with the
``[frozen]`` table, and the equivalence of its final netlist with revision
A's. B2 used the clock gate groups of run C2, so it carries the same
clock-pin slew fault until it is rebuilt.
