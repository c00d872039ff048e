Santee-PCD integration notes
============================

Santee-PCD is a hard block of one strong/weak beam pair, and the processor
places three of them beside the time-tagger. It is delivered in two outlines
from one netlist: revision A keeps the full outline, and revision B gives up a
strip along the north edge. Both have the same pins, views and targets, and
the chip can take either. Ports, records, registers and resets are defined in
*Santee-PCD interface*.

Hand-off views
--------------

Each revision is handed off with the views below, built from a clean checkout
by the Makefile.

===========  ===============================================================
view         contents
===========  ===============================================================
GDS          routed block with the eight SRAM macros merged in, pin shapes
             on the pin datatype as well as the drawing datatype
LEF          outline, pins, met5 power straps, obstructions on met1 to met4
Liberty      one file per corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
netlist      routed Verilog with the scan chains stitched
SPEF         one file per RC corner (max, nominal, min)
SDC          one file per mode (``func``, ``shift``)
===========  ===============================================================

Revision B's netlist is revision A's netlist after scan stitching, and the
equivalence checker proves the two routed netlists equal with ``scan_en``
free. A netlist for one revision therefore serves both in chip-level
simulation.

Outline and pins
----------------

==========  ===============  ===============
            revision A       revision B
==========  ===============  ===============
core (um)   3,220 x 2,020    3,220 x 1,800.6
aspect      1.59:1           1.79:1
==========  ===============  ===============

The frozen outline is set at RTL freeze from the first full pass, and the LEF
gives the die size.

=========  ==========================================================
edge       pins
=========  ==========================================================
west       ``event0_*``, ``event1_*``
east       ``label0_*``, ``label1_*``
south      ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
           ``ring_out_*``
north      ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=========  ==========================================================

West, east and south pins have the same coordinates in both revisions, and
every west and east pin lies below 1,750 um from the core's south edge. In
revision B the north pins keep their order and spacing and move 219.4 um
south with the edge. ``clk`` enters the south edge between the second and
third macro columns (core x 1,656.2 to 1,716.2 um). Signals inside the block
use met1 to met4, so the top must not route over it below met5.

Power
-----

The block is powered through met5 horizontal straps 3.2 um wide. Each net
repeats every 150 um, counted from the die's south edge, with VDD and VSS
75 um apart. This matches the top's pitch, so the block must be placed with
its south edge on the top's strap grid. The feed points are the ends of the
met5 straps on the west and east edges, where the top's straps meet the
block, and the top must join every strap there.

The block's static drop budget is 3% per rail from those feed points, with
4 mW per SRAM. The top's drop up to the feed points adds to it, so the top
must hold its own share of the chip's budget with the block's 3% taken out.
The SRAM power is an estimate.

Clock
-----

The insertion delay from the ``clk`` pin, driving cell included, to every
register and SRAM clock pin is at most 3.5 ns at ss with OCV, on both
revisions. The top balances the three slices and the time-tagger on one tree
against this figure. The same cap holds on ``ring_clk``. The figure for each
routed revision comes from the project's clock script, not from the sign-off
command's register-only latency. The block's timing assumes a
``sky130_fd_sc_hd__clkbuf_8`` driving each clock pin.

=============================  =====================================
ports                          outside budget, from mean clock arrival
=============================  =====================================
``event{b}_*``                 5.5 ns of ``clk``
``label{b}_*``                 4.9 ns of ``clk``
``ring_in_*``, ``ring_out_*``  20 ns of ``ring_clk``
``scan_*``                     40% of the 50 ns shift period
=============================  =====================================

Labeled-bin streams
-------------------

The two labeled-bin streams must be drained independently. A consumer that
holds ``label0_ready`` while it waits for a record of stream 1, or the
reverse, can deadlock the block, because one stream's backpressure delays the
other beam's queued sweep (*Santee-PCD interface*, section "Output records").
Full event rate also needs the columns of *Santee-PCD interface*, section
"Minimum column length", with both streams ready.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are synchronized inside
the block. Their minimum lengths, their order and the effect of each alone
are given in *Santee-PCD interface*, section "Resets". ``test_mode`` bypasses
both reset synchronizers and must be held low in functional operation.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
with lengths within 5% of each other. Shift runs at 20 MHz with ``test_mode``
and ``scan_en`` high, and both ``clk`` and ``ring_clk`` must be pulsed at the
50 ns shift period. One chain ends with the ring-domain flops behind a lockup
latch. Clock gates take their test enable from ``scan_en``.

SRAM models
-----------

The sky130 SRAM macros have a typical Liberty view only. The block's Liberty
views at ss and ff use its arcs with a 10% derate, so every timing and power
figure that involves an SRAM is an estimate, the insertion delay at the SRAM
clock pins and the static drop included. Port paths do not pass through an
SRAM, because every port is registered next to its pin.
