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
