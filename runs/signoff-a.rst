Sign-off, revision A
====================

Sign-off run S-A1 took the routed layout R2 (tree builder alone) through
every check of the sign-off command in 60 minutes on ten cores, the DRC deck
taking most of it::

    PASS  slack        45 of 45 items passed, 794 s
    PASS  drc          3 of 3 items passed, 3583 s
    PASS  lvs          10 of 10 items passed, 2079 s
    FAIL  structure    6 of 7 items passed, 68 s
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": event0_data[10], ...
    FAIL  electrical   18 of 19 items passed, 787 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: event1_valid
    SIGNOFF FAIL santee_pcd-a (not signed off): 28 passed; failed: structure, electrical, record

The unread inputs are the event flag bits 15:10, which the specification
ignores, and they are now listed with that reason. ``event1_valid`` had lost
its port buffer to timing repair, which had rebuffered the net and left an
``and2_4`` on the pin, so the hook after the tree now restores any missing
input buffer and holds every port buffer. The record check failed because
no figures had been recorded yet.

S-A1 figures (slow corner with max RC, fast with min RC, extracted by the
sign-off command):

.. list-table::
   :header-rows: 1

   * - figure
     - S-A1
   * - setup slack, func, ss / tt / ff (ns)
     - +1.159 / +4.059 / +4.605
   * - hold slack, func, ss / tt / ff (ns)
     - +0.554 / +0.236 / +0.112
   * - setup slack, shift, ss (ns)
     - +2.214
   * - clock arrival at registers, clk / ring_clk, ss (ns)
     - 3.236 / 1.005
   * - utilization
     - 42.95%
   * - power, workload (mW)
     - 92.3, of which 68.5 in the SRAMs (estimate)
   * - static IR drop, worst rail
     - 0.145% (2.61 mV)
   * - router violations, DRC markers
     - 0, 0
   * - lines, branches covered
     - 99.2%, 98.6%
   * - mutants caught, all / control
     - 90%, 80%

The command's clock figure counts registers only. The project's clock
script, which also counts the SRAM clock pins and the driving cell, gave
3.70 ns on R2, over the cap, which is why the designed trunk (run C2)
replaced the plain tree before the next sign-off run. The SRAM timing and
power rest on its typical-only view and are estimates.

Sign-off run S-A2 took the routed layout C2 (designed trunk, gate copies of
up to 20 flops) through every check in 57 minutes on eight cores. Every
check passed but one::

    PASS  slack        45 of 45 items passed, 1008 s
    PASS  electrical   19 of 19 items passed, 908 s
    PASS  drc          3 of 3 items passed, 3426 s
    PASS  lvs          10 of 10 items passed, 2054 s
    FAIL  clocks       14 of 16 items passed, 1194 s
            fail slew/func/tt_025C_1v80: 327.98 ps (at most 150), u_grower.u_components0.g_entry[18].span_q[6]$_DFF_PP0_/CLK; 3525 of 9007 pins over
    SIGNOFF FAIL santee_pcd-a (not signed off): 29 passed; failed: clocks

The clock record gives the cause and the smaller gate groups that followed.
Its figures were recorded in ``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - S-A1 (R2)
     - S-A2 (C2)
   * - setup slack, func / shift, ss (ns)
     - +1.159 / +2.214
     - +1.901 / +2.606
   * - hold slack, func, ff (ns)
     - +0.112
     - +0.142
   * - clock arrival at registers, clk / ring_clk, ss (ns)
     - 3.236 / 1.005
     - 2.677 / 1.482
   * - clock skew, port skew (ns)
     -
     - 0.419, 0.195
   * - clock-pin slew at tt (ps)
     -
     - 328 (limit 150)
   * - utilization
     - 42.95%
     - 43.21%
   * - power, workload (mW)
     - 92.3
     - 98.6, of which 68.5 in the SRAMs (estimate)
   * - static IR drop, worst rail
     - 0.145%
     - 0.145% (2.61 mV)
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean

With the extracted parasitics of S-A2, the project's clock script gave
3.222 ns on C2 with wires estimated from placement. Its figure with the
extracted SPEF was not taken on C2, because the layout folder had already
moved on to C4 when the SPEF was read.

Run S-A3 held layout C4 (gate groups of at most 8 flops) to the sign-off
command's timing group, which now passes whole::

    PASS  electrical   19 of 19 items passed, 562 s
    PASS  slack        45 of 45 items passed, 563 s
    PASS  clocks       16 of 16 items passed, 754 s
    SIGNOFF PARTIAL santee_pcd-a (not signed off): 8 passed

.. list-table::
   :header-rows: 1

   * - figure
     - S-A3 (C4)
   * - setup slack, func, ss / tt / ff (ns)
     - +1.379 / +4.124 / +4.561
   * - hold slack, func, ss / tt / ff (ns)
     - +0.559 / +0.265 / +0.138
   * - clock-pin slew at tt (ps)
     - 120
   * - register clock skew, port skew (ns)
     - 0.421, 0.203

The other checks (function, logic, layout, DRC and LVS) were not run on C4.
C4 differs from C2 only in the clock tree and the repairs after it, so the
whole run that closes this item is the next one to make.
