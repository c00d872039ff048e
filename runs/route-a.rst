Routing, revision A
===================

Run R1 took revision A from the stitched placement through the clock tree,
global and detailed routing, antenna repair, decap, fill and the GDS merge in
4 min 45 s on four threads. The router finished with 0 violations at its
fifth iteration, and antennas went from 397 after the first detailed route
to 0, with 29 diodes.

Every failing figure of R1 was one endpoint::

    slow  setup wns_ns   -4.976  tns_ns     -4.976
    fast  hold  wns_ns   -0.308  tns_ns     -0.308

That endpoint is ``scan_out[7]``. Chain 7 ends on the ring-domain flops
behind its lockup latch, but the port's output delay counted from ``clk``,
so the path crossed clocks with a budget meant for one. Repair cannot mend a
constraint, so the SDCs now give ``scan_out[7]`` its budget on
``ring_clk``. The next worst endpoint in R1 was already met by 1.36 ns.

Run R2 is the same flow with that constraint:

.. list-table::
   :header-rows: 1

   * - run
     - slow setup WNS (ns)
     - fast hold WNS (ns)
     - utilization
     - wire length (um)
     - router violations
   * - R1
     - -4.976
     - -0.308
     - 43.05%
     - 2,906,474
     - 0
   * - R2
     - +1.052
     - +0.126
     - 42.95%
     - 2,941,721
     - 0

These figures come from the flow's own extraction, not sign-off's. Global
routing still reports 111 tracks over the adjusted capacity on 110 gcell
edges, at most three per edge, all with free raw tracks and all in the
component-table cluster in the middle of the spine. A placement density of
0.42 (117 tracks) and clock wiring on met2 to met4 (111) did not move it,
and the detailed router cleared it. The hold repair could not keep its
0.15 ns margin on some scan-input paths, which end at +0.126 ns at ff.

R1 and R2 use the tree builder's own tree from the clock port (plain tree,
see the clock record): ``clk`` insertion 2.54 to 3.25 ns at ss, skew
0.71 ns, ``ring_clk`` 0.81 to 0.91 ns, from the timer's clock latency
report on the routed layout.
