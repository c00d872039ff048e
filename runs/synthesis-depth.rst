Synthesis and component depth
=============================

The first synthesis of the full RTL, at ``COMPONENT_DEPTH`` = 32 (run S1),
gave 24,740 cells with 7,086 registers and 69 clock gates, macros apart. The
plan expects about 37,000. The component tables are the part that scales, so
the depth was raised to the top of its accepted range, 48 (run S2): 30,243
cells, 9,006 registers and 101 clock gates. That is the nearest the legal
range comes to 37,000, and no logic is added to reach the size.

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - cells
     - logic cells
     - registers
     - clock gates
   * - S1
     - 32
     - 24,740
     - 24,730
     - 7,086
     - 69
   * - S2
     - 48
     - 30,243
     - 30,233
     - 9,006
     - 101

Synthesis estimates the layout and meets 12.2 ns at the slow corner in both
runs, by 0.03 ns (S1) and 0.05 ns (S2), with 5% derate added for the scan
muxes. Its ideal-clock report before buffering shows -10.8 ns at depth 48,
all on unbuffered high-fanout nets from the grower into every table entry.
The placed run P2 settles that (see the placement record).

The minimum column length was derived at depth 48 from the start, so the
throughput figures do not move. The bench was moved to 48 entries for its
exhaustion, overflow and full-closure runs.
