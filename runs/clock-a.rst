Clock tree, revision A
======================

The plan asks for at most 3.5 ns from the ``clk`` pin, driving cell
included, to every register and SRAM clock pin at ss with OCV. The
project's clock script (``make clock-check``) measures exactly that, and
also ``ring_clk``. Figures here are on the routed layouts with wires
estimated from placement. Extracted wires come with the sign-off run.

Run C1 was the first designed trunk: a root buffer at the port between
macro columns 2 and 3, a hub at the spine, arms to six spine taps and a
branch through each macro gap, with the tree builder on the tap nets and on
the 101 gated nets. It missed the cap by 2.3 ns::

    clk: insertion max 5.823 ns at u_grower.u_components1.g_entry[46].survivor_q[5]
    clk: skew 3.369 ns

The worst path spent 1.96 ns from the port to the arms, 1.2 ns in three
tree levels ahead of the gate and 1.5 ns in three levels behind it. The
cause was placement: the flops of one component-table entry spread over
about 450 x 500 um, because the shared write buses and read multiplexers
pull them apart, so each gate needed a deep tree of its own.

Run R2 used the tree builder alone from the port as a reference. The
timer's latency report gave 3.25 ns, but the project's script, which adds
the 5% late derate and the driving cell, gave 3.70 ns, still over the cap.

Run C2 fixed the cause. Before the tree, each gate whose flops spread wider
than 150 um is copied once for every group of at most 20 nearby flops, and
the copy is placed at the group's centre (704 copies of the 101 gates, each
with the original's enable and test enable). The trunk was shortened to
inverting stages of ``clkinv_16``, taps are placed by equal sink count
rather than equal pitch, and a balance step after the tree delays early
taps, because the tree builder balances each tap net on its own.

.. list-table::
   :header-rows: 1

   * - run
     - clk max (ns)
     - clk min (ns)
     - clk skew (ns)
     - ring_clk max (ns)
     - setup WNS ss (ns)
     - hold WNS ff (ns)
   * - C1 (placed)
     - 5.823
     - 2.454
     - 3.369
     - 1.499
     - -0.03
     - 
   * - R2 (plain tree, routed)
     - 3.702
     - 3.433
     - 0.268
     - 1.162
     - +1.052
     - +0.126
   * - C2 (routed)
     - 3.222
     - 2.811
     - 0.410
     - 1.785
     - +1.356
     - +0.149

C2 is the flow's tree from now on. Its gate copies make the stand-alone
equivalence check of the routed netlist inconclusive, because that checker
pairs no copy with a register of the RTL. The placed netlist, before the
copies, proves equivalent, and the sign-off command's own equivalence
check compares clock gates as enables. The clock script failed once on a
layout with every clock buffer at its smallest size (``make
clock-check-bad``: ``clk`` 25.8 ns, ``ring_clk`` 6.0 ns).

The whole sign-off run S-A2 on C2 then failed the command's clock-pin slew
limit at the typical corner (150 ps)::

    fail slew/func/tt_025C_1v80: 327.98 ps (at most 150), u_grower.u_components0.g_entry[18].span_q[6]$_DFF_PP0_/CLK; 3525 of 9007 pins over

A gate copy drove its up to 20 flops directly over up to 150 um, which is
more than an ``sdlclkp_4`` drives within 150 ps. Smaller groups lower the
load of each copy. Groups of at most 10 flops within 80 um (run C3) left 54
pins at up to 172 ps, and groups of at most 8 within 60 um (run C4) are the
flow's setting now.

.. list-table::
   :header-rows: 1

   * - run
     - group limit
     - clk max (ns)
     - clk skew (ns)
     - tt clock-pin slew, worst (ps)
     - pins over 150 ps
   * - C2
     - 20 within 150 um
     - 3.222
     - 0.410
     - 328
     - 3,525
   * - C3
     - 10 within 80 um
     - 3.168
     - 0.469
     - 172
     - 54
   * - C4
     - 8 within 60 um
     - 3.068
     - 0.506
     - 120
     - 0

C4 passed the command's clock checks on their own (16 of 16 items,
clock-pin slew 120 ps at tt, register clock skew 0.421 ns, port skew
0.203 ns). With the parasitics that this run extracted, the project's clock
script gives::

    clk: insertion max 2.794 ns at u_grower.u_components1.g_entry[21].low_q[5]$_DFF_PP0_/CLK
    clk: skew 0.443 ns
    PASS clk: insertion 2.794 ns within the cap of 3.50 ns
    PASS ring_clk: insertion 1.653 ns within the cap of 3.50 ns

C4 has 2,797 clock cells on ``clk`` (trunk, gate copies, tree and balance
delays) against 1,525 in C2. Its timing from the flow's extraction is
setup +1.301 ns at ss and hold +0.148 ns at ff. No whole sign-off run has
been made on C4 yet.

Groups of eight within 60 um left most copies driving one to three
registers: revision B's routed netlist held 2,240 clock gates (48,900 um2),
and its utilization came out at 48.60%, over the floorplan check's bound
of 48.5%. Wider groups were tried on both revisions, each judged by the
sign-off command's clock and slack checks with extracted wires:

.. list-table::
   :header-rows: 1

   * - run
     - group limit
     - gates, B
     - utilization A / B
     - tt clock-pin slew, worst A / B (ps)
     - setup ss A / B (ns)
     - hold ff A / B (ns)
   * - C5, B4
     - 8 within 60 um
     - 2,240
     - 43.48% / 48.60%
     - 120 / 120
     - +1.379 / +1.284
     - +0.138 / +0.133
   * - X1
     - 8 within 90 um
     - 1,630
     - not run / 48.25%
     - not run / 151
     - not run / +1.225
     - not run / +0.129
   * - X2
     - 8 within 80 um
     - 1,747
     - 43.39% / 48.28%
     - 163 / 143
     - +1.560 / +1.053
     - +0.123 / +0.123
   * - C6, B5
     - 6 within 90 um
     - 1,943
     - 43.40% / 48.35%
     - 136 / 139
     - +1.586 / +1.173
     - +0.134 / +0.138

Six registers within 90 um (C6 and B5) is the flow's setting now. The gate
counts include the 101 gates of the netlist.
