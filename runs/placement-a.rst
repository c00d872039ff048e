Placement, revision A
=====================

Run P1 placed the depth-32 netlist, and run P2 the depth-48 netlist, on the
same scripts. The outline is derived from the netlist at 43% (core 3263.24 x
2040.00 um for P2), with the macros of the plan and a 1.20 growth allowance
for repair and the clock tree.

P2 reached detailed placement with 42.73% utilization and +1.047 ns of setup
slack at the slow corner, with ideal clocks::

    Endpoint: u_sweep.u_sums.u_macro
              10.700   data arrival time
               1.047   slack (MET)

The worst path runs from the sweep's beam register into the sums macro's
write pins. The recovery path of the core reset, from the reset synchronizer
through a chain of repair buffers to about 9,000 flops, is the next longest
and needs a planned buffer tree before the clock tree.

Global routing on the placed design reports 9 gcell edges over the adjusted
capacity by one track each, all in the component-table cluster in the middle
of the spine, and every one has free physical tracks, so real overflow is 0.

.. list-table::
   :header-rows: 1

   * - run
     - utilization
     - WNS (ns)
     - TNS (ns)
     - over-capacity edges
   * - P1 (depth 32)
     - 42.69%
     - +0.825
     - 0
     - 1
   * - P2 (depth 48)
     - 42.73%
     - +1.047
     - 0
     - 9

Checked on P2: the floorplan check (utilization, keep-outs, macro
orientation and grid, pin sides, routing layer, a VDD/VSS met4 pair in every
row region), the placed-design check (no unconstrained endpoint, no
constraint that matches nothing, legal macros, every supply pin connected),
the equivalence of the placed netlist with the RTL with ``scan_en`` at 0, and
the early sign-off (lock, sdc, constrained, exceptions and taps, PARTIAL with
every judged item passing). Not run yet: the clock tree, scan stitching,
routing and hold.

The logic packs into the middle of the spine and leaves the west spine and
both channels nearly empty at a placement density of 0.50.
