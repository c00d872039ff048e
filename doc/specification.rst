Santee-PCD design specification
===============================

Santee-PCD denoises the photon-event point cloud of one strong/weak beam pair
of the altimeter processor, which carries three such slices. Each beam's
photon events are binned into 8-bit voxel counts over 512 height bins and a
ring of 12 along-track columns. When a column closes, one shared sweep engine
adds it to a 10-column running sum, removes the column that leaves the window,
forms a 10 x 7 neighborhood density for every height bin and compares it with
the beam's tracked background threshold. Bins above threshold are grown into
connected components against the previous column's labels and leave on the
beam's labeled-bin stream. A register ring on its own clock sets thresholds
and window offsets and reads the background state back.

The block is one flat level, ``santee_pcd``, on sky130hd at 82 MHz. It holds
eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The plan estimated about
37,000 cells at ``COMPONENT_DEPTH`` = 32. Synthesis gave 24,740 cells there,
so the depth was set to 48, the top of its accepted range, which gives 30,243
(runs S1 and S2).
Two outlines are built from one frozen netlist: revision A at 43% utilization
and revision B at 48%, with a strip given up along the north edge.

Ports, event and record formats, registers and reset behaviour are defined in
*Santee-PCD interface* and are not repeated here. Where this document and the
interface document differ, the interface document is right.

Data flow
---------

Events enter at the west edge. Each beam's binner adds the window offset to
the height bin and increments one byte of its count plane. A close word ends
the filling column and posts a sweep request once every write of that column
has reached the memory.

The sweep engine serves the two beams first come first served, with beam 0
first on a tie. For each height bin it reads the new column, the retiring
column and the running sum, writes the updated sum and clears the retiring
column. The density window feeds the background tracker and the label grower.
The grower decides each bin from the bin below it and the previous column's
labels, updates the component table and pushes signal-bin records into the
beam's output buffer. After bin 511 the closure phase emits merge records,
component summaries and the column-end record (*Santee-PCD interface*,
section "Component labeling"). Records leave at the east edge. Binning of the
next column overlaps the sweep, so the block takes one event per cycle per
beam on columns no shorter than the minimum derived below.

Units
-----

The top ``santee_pcd`` only connects units. ``COMPONENT_DEPTH`` (48, legal 16
to 48) is a default in the RTL and is never overridden.

=======================  ==================================  ===================================
module                   instances                           function
=======================  ==================================  ===================================
``pcd_binner``           ``u_binner0``, ``u_binner1``        event intake, window offset,
                                                             read-increment-write with
                                                             forwarding, column close
``pcd_count_plane``      ``u_count_plane0``, ``1``           three banks per beam, port
                                                             steering between binner, sweep
                                                             and reset clear
``pcd_sweep``            ``u_sweep``                         arbitration, running sums
                                                             (``u_sums``), retiring-column
                                                             clear, density window, credits
``pcd_background``       ``u_background0``, ``1``            sub-threshold mean, threshold
``pcd_sqrt_table``       ``u_sqrt`` in each tracker          64-entry square-root table
``pcd_label_grower``     ``u_grower``                        decision, alias resolution, label
                                                             plane (``u_labels``), closure
``pcd_component_table``  ``u_components0``, ``1``            ``COMPONENT_DEPTH`` entries
``pcd_label_out``        ``u_label_out0``, ``1``             16-record output buffer
``pcd_register_ring``    ``u_ring``                          ring node, register file, both
                                                             clock-domain crossings
``pcd_reset_sync``       ``u_core_reset_sync``,              reset synchronizers, bypassed
                         ``u_ring_reset_sync``,              by ``test_mode``
                         ``u_ring_core_reset_sync``
``pcd_sram_512x32``      in the units                        macro wrapper
``pcd_clock_gate``       in the units                        ``sdlclkp`` wrapper
``pcd_sync``             in the units                        two-flop synchronizer
=======================  ==================================  ===================================

The component tables sit inside ``u_grower``. Only the three wrappers name kit
cells or macros. Every state bit reaches an output or the ring, which is why
component state is emitted in summary records when a component closes.

Memories
--------

Each ``pcd_sram_512x32`` wraps one macro (``u_macro``). Port 0 only writes,
with a byte mask, and port 1 only reads. The address is always the height bin.
A read presented in cycle t returns data from cycle t+2, because the macro
gives read data after the falling edge and the wrapper captures it. The
capture register loads only for a read and holds its word until the next
read's data arrives. A write presented in cycle t is seen by any read presented
in cycle t+1 or later. A read and a write of one address in the same cycle are
not allowed, and an assertion checks this.

====================================  ===================================================
instance                              word at address h
====================================  ===================================================
``u_count_plane{0,1}.u_bank{0,1,2}``  four 8-bit counts. Column k (0 to 11) is in bank
                                      k mod 3, byte lane k div 3.
``u_sweep.u_sums``                    beam 0 sum in bits 11:0 (mask 0011), beam 1 sum in
                                      bits 27:16 (mask 1100)
``u_grower.u_labels``                 beam 0 label in bits 5:0 (mask 0011), beam 1
                                      label in bits 21:16 (mask 1100)
====================================  ===================================================

Unused bits are written as 0. A running sum is at most 10 x 255 = 2,550, so
12 bits hold it. The density is at most 7 x 2,550 = 17,850, so 15 bits hold
it.

With column c just closed, the filling column is c+1 and the retiring column
is c+2 modulo 12. Consecutive columns lie in consecutive banks, so the three
columns are in three different banks. The binner reads and writes bank
(c+1) mod 3, and the sweep reads bank c mod 3 and reads and clears bank
(c+2) mod 3, so no port is ever shared. An assertion in the count plane checks
it. The sweep and the grower always read ahead of their writes, so one address
is never read and written in one cycle.

After every core reset all eight memories are cleared in parallel, which takes
512 cycles. Nothing else uses them during the clear.

Memory clocks
~~~~~~~~~~~~~

Each port of each macro has its own ``pcd_clock_gate``, so a port's clock pin
toggles only in cycles in which that port may be selected. The macro view
charges about 13.8 pJ on every clock edge whether or not the port is selected,
so an idle port costs as much as a busy one unless its clock stops. The
wrapper takes, beside each port's select (``rd_en``, ``wr_en``), the select
that the port will have in the next cycle (``rd_en_next``, ``wr_en_next``), and
registers it. The gate's enable is that register alone, so it is glitch free
and has a whole cycle to reach the gate. Both registers are set by reset,
because every memory is written from the first cycle after reset.

The announcement may be wider than the select but never narrower, and an
assertion in the wrapper checks that every read and every write finds its
port's enable set. Each user forms the announcement from the inputs of the
registers that make the select:

=======================  =========================================================
port                     announcement for cycle t+1, formed in cycle t
=======================  =========================================================
count bank b, read       an event leaving the binner's input stage to be counted
                         into bank b (stage 1's inputs), or a sweep read of the
                         beam in t+1 with bank b holding its new or retiring
                         column in t+1
count bank b, write      the reset clear still running in t+1, stage 2 of the
                         binner counting into bank b, or a real bin arriving at
                         the sweep in t+1 with bank b holding the retiring column
running sums, read       a sweep in ``RUN`` in t+1 with a real bin left to issue
running sums, write      the reset clear still running in t+1, or a real bin
                         arriving in t+1
label plane, read        as the running sums' read
label plane, write       the reset clear still running in t+1, or a decided bin
                         in t (written in t+1)
=======================  =========================================================

Two announcements are wider than the select. A voxel that the binner
forwards from stage 2 or 3 is not read, and a sweep read waits for credit,
and in both cases the port's clock still runs for that cycle.

A gate passes the rising edge that ends cycle t when its enable register is
set during t, so the register is loaded at the start of t with the
announcement formed in t-1. The macro samples a read presented in cycle t at
that edge, gives its data after the falling edge of the same pulse and drives
it until 1 ns after the port's next pulse. The read capture register and
``rd_pending`` stay on the free clock and capture the data at the edge that
ends t+1, whether or not the read port's gate passes that edge. They are
never behind the port's gate, which stays closed in t+1 when no read follows.

Binner
------

The event word is registered at the west pins, behind a one-entry skid buffer
that takes the word accepted in the cycle in which the registered
``event{b}_ready`` falls. The next stage presents the read of the filling
column's bank. Two cycles later the byte lane is selected, incremented with
saturation and written back through port 0 with a one-lane mask.

A voxel is the column (bank and lane) and the height bin. Each counting event
is compared against every counting write still in flight, newest first. On a
match the read is not issued and the count comes from the forward path, so
runs on one voxel keep one event per cycle. Discarded events and close words
never match. The increment and its forward mux form one of the slowest loops
in the block.

A close word counts nothing. It is held in the input stage while the beam's
previous sweep has not finished clearing the next filling column, and the
sweep request is posted when it leaves the last stage. The window offset is
taken when a close word is accepted and when ``event{b}_ready`` first rises
after a core reset.

Sweep pipeline
--------------

One engine serves both beams. A sweep issues bins 0 to 511 and then pushes
three zero bins (512 to 514) through the density window without reads. The
planned schedule for bin h issued in cycle t, with the stream ready, is:

==========  ==================================================================
cycle       step
==========  ==================================================================
t           address h presented to the new column, the retiring column,
            ``u_sums`` and ``u_labels``
t+1         macro access, read data captured at the macro
t+2         S'(h) = S + new - retired, written to the beam's half of
            ``u_sums``, zero written to the retiring lane
t+3 to t+5  S'(h+1) to S'(h+3) enter the 7-deep window
t+6         D(h) = S'(h-3) + ... + S'(h+3)
t+7         compare with the beam's threshold
t+8         grower decision, label written to ``u_labels``
t+9         record in the beam's output register
==========  ==================================================================

The record of bin h must be offered on ``label{b}_valid`` no later than 12
cycles after bin h was issued, with the stream ready and its buffer empty. The
schedule reaches it at t+9 and keeps three cycles in hand. A bound check,
bound into the design in the simulator (``make latency``), measures every
signal-bin record of every bench run from the cycle its bin was issued to
the cycle it left, and fails above 12 cycles. A record counts only if its
stream held no record from its last empty cycle before the issue until it
left. The worst latency over all eleven runs is 10 cycles on both beams, with
the memory's two read cycles included.

The pipeline advances on read-data arrival, and issue is the only stage that
stalls. The issue pulse, delayed by the read latency, moves the capture stage,
the S' window and every later stage, and the three zero bins are pushed by the
same delayed pulse. A pause therefore never loses a bin that was already read,
and a density is never formed from a partial window.

A bin is issued only while the bins in flight (issued and not yet retired by
the grower) are fewer than the free entries of its beam's output buffer. A bin
waiting in the window for S'(h+3) counts as in flight. Closure records also
wait for a free entry. One beam's backpressure delays the other beam's queued
sweep, which is why the two streams must be drained independently
(*Santee-PCD interface*, section "Output records").

The previous column's labels are read with the bin and wait in a look-ahead
queue aligned with the bins. The label prev(h+1) is resolved through the alias
map one cycle before bin h is decided. The grower's one-bin-per-cycle decision
is the other slow loop and cannot be pipelined.

Background tracker
------------------

Each tracker keeps the mean M (16 integer and 6 fraction bits) and computes
the threshold at the start of its beam's sweep from the ``K`` and ``FLOOR``
taken at that moment. The square root comes from ``pcd_sqrt_table``, indexed
by the mean's six leading bits after an even exponent shift, with 7-bit
entries. The product is pipelined over two cycles without a multicycle
exception. The threshold is ready four cycles after the sweep starts, before
the first compare, and stays constant for the sweep.

During the sweep the mean is updated with a shift, only for bins with
D(h) <= T. A counter records how many bins qualified, and if fewer than 256
did, the mean is raised once toward T + 1 at the column end, rounded up, so
the threshold climbs even with ``K`` and ``FLOOR`` at 0. A broad return that
is clipped at the threshold therefore never enters the mean. The arithmetic
is given in *Santee-PCD interface*, section "Background threshold".

Label grower and component table
--------------------------------

A label is 6 bits: 0 for none, i+1 for entry i and 63 for overflow. The
overflow label counts as no component. It is never inherited by a neighbor and
never merged.

On a merge the loser is replaced by the survivor in the held previous labels,
in the look-ahead queue and in every alias entry that points at the loser, by
a parallel compare over all entries. One lookup is therefore always final, and
a merge is never counted twice. Adjacent bins of one column already share a
label, so at most one merge occurs per bin. Assertions check that no alias
entry points at another alias and that at most one merge occurs per bin. The
table's extent and count update one cycle after the decision.

The look-ahead queue holds 7 labels. Because issue is the only stage that
stalls, bin h is decided exactly five cycles after bin h+3 is issued, and a
label arrives two cycles after its read. When bin h is decided, the queue
therefore holds prev(h-1) at its head, prev(h) to prev(h+3), and at most
prev(h+4) and prev(h+5) from the two cycles that follow the issue of bin
h+3. Issue in every cycle reaches all 7. A credit stall delays every later
stage alike and can only lower the count, so the 16 bins of the credit never
enter the bound. The head left by a decision is read only when the decided
bin has no label, and the last slot is refilled by an arrival or lies past
the tail, so a merge renames neither. An assertion fails on an arrival that
would make an eighth entry, and ``make lookahead`` proves it by induction on
the sweep and the grower with free memory read data.

Two allocations are never one cycle apart. A new label at bin h is found
below bin h+1, which then inherits or merges, and consecutive decisions are
always consecutive bins of one sweep, because a new sweep starts only after
the closure and each beam has its own table. The lowest free entry is
registered without excluding the entry being taken. It is offered again in
the cycle after an allocation, when no allocation can follow, and is correct
from the next cycle on. Assertions check that allocations are never
consecutive and that every allocation takes a free entry.

=======================  ========  =====================================
entry field              bits      note
=======================  ========  =====================================
valid                    1
alias                    1 + 6     flag and survivor label
lowest and highest bin   9 + 9
column span              10        saturates at 1,023
photon count             20        saturates at 1,048,575, merges
                                   included
=======================  ========  =====================================

A steady surface is extended in every column and collects up to 255 photons
per voxel, so narrower fields would wrap in normal operation. A merged entry
stays an alias until the end of the beam's next sweep, because the label plane
may still name it.

Register ring and crossings
---------------------------

The ring node, the register file and the ring side of both crossings run on
``ring_clk``. Configuration crosses to the core, and status to the ring,
through two free-running toggle handshakes. Each side's bundle register loads
only in the edge that toggles its request, so it is stable whenever the far
side can take the request, and a crossing is a two-flop ``pcd_sync`` on the
toggle with data qualified by it. The frame format, the register map and the
follow time are in *Santee-PCD interface*, section "Registers".

Both handshakes belong to the core reset. ``u_core_reset_sync`` clears the core
side, and ``u_ring_core_reset_sync``, which takes the core reset from it and
releases it on ``ring_clk``, clears the ring side and the ring's copies of the
read-only registers. Request and acknowledge are then 0 on both sides, so no
reset ever makes a request. ``ring_rst_n`` resets only the ring node and the RW
registers. While it is low both handshakes keep running, so the configuration
bundle carries the reset values to the core, and the status copies keep
following the core and are current when the first frame after the release is
handled. A core reset inside a ring reset ends with a copy of the reset values,
so ``event{b}_ready`` rises within its usual bound.

A reset is asserted asynchronously. If ``ring_rst_n`` falls within the setup
and hold window of the ``ring_clk`` edge at which the configuration bundle
loads, that one bundle can take a mix of old and reset bits. Its flops settle
long before the core loads it, at least two ``clk`` edges later, and the next
copy carries the reset values within the follow time. A read taken at the
``ring_clk`` edge at which the core reset reaches the ring side can likewise
return a mix of the old value and 0.

Minimum column length
---------------------

A sweep takes at most 515 + 12 + (2N + 1) + 4 cycles with its stream ready.
That is 515 bin slots, 12 cycles of pipeline, a closure phase of at most two
records per entry plus the column-end record, and 4 cycles to start. In the
worst case both beams close in the same cycle, beam 1's sweep runs after beam
0's, and both must finish before the next close arrives.

==========  ==================  ===================
N           one sweep (cycles)  two sweeps (cycles)
==========  ==================  ===================
16          564                 1,128
32          596                 1,192
48          628                 1,256
==========  ==================  ===================

The minimum is set at the largest depth. A column of 1,300 words, the close
word included, leaves 44 cycles over 1,256 for the binner's pipeline and the
request, so no close word is held at any depth from 16 to 48 and throughput
does not depend on the depth. The figure is the one given in *Santee-PCD
interface*, section "Minimum column length". The workload's columns are
longer, and one bench run uses columns of exactly this length.

Clocks, resets and modes
------------------------

============  ================  =======  ==========================================
clock         func              shift    loads
============  ================  =======  ==========================================
``clk``       12.2 ns (82 MHz)  50 ns    core domain and every SRAM
``ring_clk``  50 ns (20 MHz)    50 ns    ring node, register file, ring side of the
                                         crossings
============  ================  =======  ==========================================

``ring_clk`` is asynchronous to ``clk``. Each domain has a ``pcd_reset_sync``
that asserts asynchronously and releases on its own clock, and a third
releases the core reset on ``ring_clk`` for the ring side of the crossings. With ``test_mode``
high the synchronizer is bypassed, so the reset pin drives the flops directly.
Reset lengths, and what a reset of one domain does to the other, are given in
*Santee-PCD interface*, section "Resets".

There are two modes, each with its own SDC. In ``func``, ``test_mode`` and
``scan_en`` are 0 by case analysis. In ``shift``, ``test_mode`` is 1 by case
analysis and ``scan_en`` is left free, so that its net from the port to every
scan select pin and clock gate is timed, and both clocks run at 50 ns. In
``func`` the paths between ``clk`` and ``ring_clk`` are bounded by
``set_max_delay -ignore_clock_latency`` at no more than 12.2 ns, with the hold
check removed. In ``shift`` both clocks come from the tester's
shift clock, so the paths between them are timed as synchronous with
propagated clocks, and only the 68 D pins where the register ring's
functional crossings enter ``clk`` registers keep a hold exception. Each such
line carries its reason in the SDC. No path is cut by a clock group or a full
false path.

Timing corners and margins
--------------------------

==================  ==============  =======  ===============================
check               corner          RC       margin
==================  ==============  =======  ===============================
setup               ss_100C_1v60    max      5% OCV, uncertainty 0.35 ns
hold                ff_n40C_1v95    min      5% OCV, uncertainty 0.05 ns
power, static drop  tt_025C_1v80    nominal
==================  ==============  =======  ===============================

The SRAM macros have a typical Liberty view only. Their arcs are used at every
corner with a 10% derate, late at ss and early at ff, and every figure that
involves an SRAM is an estimate. Read data has the half cycle after the
falling edge (6.1 ns, less uncertainty) to reach its capture register, and is
estimated at about 4.5 ns at ss. Placed timing before the clock tree is
expected within about 5% of the 12.2 ns period, with scan flops, clock gates,
OCV and uncertainty included.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, and every input
and output is registered next to its pin. The inside time is the period less
the outside budget and the setup uncertainty.

==================================  =====  =====  ============  =========
ports                               edge   mode   outside       inside
==================================  =====  =====  ============  =========
``event{b}_*``                      west   func   5.5 ns        6.35 ns
``label{b}_*``                      east   func   4.9 ns        6.95 ns
``ring_in_*``, ``ring_out_*``       south  func   20 ns         29.65 ns
``scan_*``                          north  shift  20 ns (40%)   29.65 ns
``clk``, ``ring_clk``               south
``rst_n``, ``ring_rst_n``           south         asynchronous
==================================  =====  =====  ============  =========

Clocks are driven by ``sky130_fd_sc_hd__clkbuf_8`` and other inputs by
``sky130_fd_sc_hd__buf_2``. Every output drives 20 fF.

Floorplan, revision A
---------------------

Coordinates are core coordinates in um from the south-west corner.
Utilization counts standard cells and taps (no fill or decap) plus macros over
the core area, on the routed layout.

The eight macros are 683.1 x 416.54 um each, 2.276 mm2 in all. The logic is
planned at 0.52 mm2 after repair and the clock tree, taps included. At 43%,
(2.276 + 0.52) / 0.43 gives a core of 6.50 mm2, which at about 1.6:1 is
3,226 x 2,016 um. It is taken as 3,220 x 2,020 um (6.504 mm2, 1.59:1,
42.99%). The logic figure is replaced by the first full pass's cell and tap
area, and the outline is frozen at RTL freeze.

Each macro row holds four macros, 4 x 683.1 + 3 x 60 = 2,912.4 um with 60 um
gaps. Starting 230 um from the west edge leaves 77.6 um on the east, and the
west strip holds the binners' input registers between the pins and bank 0.
The macro columns therefore start at x = 230, 973.1, 1,716.2 and 2,459.3 um.
The two rows take 833.1 um of the height, and the rest forms two channels and
the spine.

=====================  =========================================================
y (um)                 contents
=====================  =========================================================
0 to 190               south channel: beam 0 write side, ring node, reset
                       synchronizers, clock entry
190 to 606.5           south row (R0): beam 0 banks 0, 1 and 2, then ``u_sums``
606.5 to 1,413.5       spine (806.9 um): binners (west), sweep and trackers
                       (middle), grower and tables (middle east), output
                       buffers (east)
1,413.5 to 1,830       north row (MX): beam 1 banks 0, 1 and 2, then
                       ``u_labels``
1,830 to 2,020         north channel: beam 1 write side
=====================  =========================================================

The outer channels hold only the write side and a few small units, so they
are kept at 190 um.
That is more than one met5 pitch plus a strap (153.2 um), so every channel is
crossed by straps of both nets wherever the top's grid falls. Orientation puts
each macro's read port toward the spine and its write pins toward the outer
channel. Read data is captured at the macro because it arrives half a cycle
late, and write data crosses a macro gap in a full cycle.

Macros are placed by script from the data flow, on the placement grid, with
halos and soft blockages in the gaps. A macro is placed flush with a core edge
wherever the row left beside it would be under 14 um, because such rows get no
taps. No edge distance of either revision comes near that limit.

Pins are placed by script at exact coordinates: events on the west, labeled
bins on the east, clocks, resets and the ring on the south, scan on the north.
Every west and east pin lies below 1,750 um, about 50 um under revision B's
north edge, so revision B can keep them. ``clk`` enters in the gap between
macro columns 2 and 3.

Floorplan, revision B
---------------------

Revision B keeps the width and the south edge, because the west, east and
south pins stay in place, and gives up a strip on the north. Its height
follows from its own tap count rather than from 43/48 of revision A's height,
because taps scale with the free row area. With a 0.46 x 2.72 um tap every
28 um of row (a 14 um checkerboard), taps take 1.64% of the area outside the
macros, and cells without taps take 0.52 - 0.069 = 0.451 mm2.

Solving (2.276 + 0.451 + 0.0164 x (A - 2.276)) / A = 0.48 gives A =
5.802 mm2, or 1,801.7 um of height. Rounded down to whole rows (662 of
2.72 um), the core is 1,800.6 um high and the strip is 219.4 um. Scaling
revision A's height by 43/48 would give 47.8%.

==============  ===============  ===============
quantity        revision A       revision B
==============  ===============  ===============
core (um)       3,220 x 2,020    3,220 x 1,800.6
core (mm2)      6.504            5.798
taps (mm2)      0.069            0.058
utilization     43.0%            48.0%
aspect          1.59:1           1.79:1
==============  ===============  ===============

The frozen height comes from the first full pass's cell area and revision B's
own tap count, and the aspect follows from the fixed pins. The north row and
the north channel move 219.4 um south (row 1,194.1 to 1,610.6 um, channel
1,610.6 to 1,800.6 um), and the spine narrows to 587.6 um. Macro x positions
are unchanged. West, east and south pins keep their coordinates. North pins
keep their order and spacing and move south with the edge by 219.4 um. Every
other target, the insertion cap included, is unchanged.

Revision B is placed from the frozen netlist, which is revision A's netlist
after scan stitching, with its chain order. Stitching again by revision B's
locations would change the netlist. Revision B is a second set of floorplan
settings on the same scripts, and revision A stays buildable.

Spare cells
-----------

Both revisions carry spare cells in their base layers, so that a late fix
changes only mcon, met1 to met4 and their vias. They are placed in 36 groups
as fixed cells after scan stitching and before detailed placement, by
``flow/spares.tcl``, which finds the macros and rows by query. Revision B
creates the same groups under the same names, placed for its own outline.

Each group holds 16 cells on two adjacent rows. The mix follows the functions
that the netlist uses most and what a late fix needs. In revision A's routed
netlist of release 1.1 (run F4), scan flops (8,899), inverters (5,802),
buffers (4,992), AND-OR and AND-OR-invert gates (``a22o``, ``a221oi``,
``a22oi``: 7,564), two-input NAND and NOR (3,906), clock gates (2,273),
OR-AND-invert gates (``o21ai``, ``o22ai``: 1,195) and XOR or XNOR (877)
are the most used.

=============  =====  ===========  =========================================
cell           count  width (um)   use in a fix
=============  =====  ===========  =========================================
``inv_4``      2      2.30         inversion, or a pair spliced into a net
``buf_4``      1      2.76         a long wire or an extra load
``clkbuf_4``   1      2.76         a clock branch
``nand2_4``    1      4.14         AND and OR terms
``nor2_4``     1      4.14         AND and OR terms
``a22oi_2``    1      4.60         a select between two terms
``o21ai_2``    1      3.22         a qualified term
``mux2_2``     1      4.14         a bypass or a default value
``xor2_2``     1      5.98         a parity or a polarity
``dfrtp_2``    2      9.66         a register with asynchronous reset
``sdlclkp_2``  1      7.36         a gated clock, with its test enable
``diode_2``    2      0.92         the fix's antennas
``conb_1``     1      1.38         the tie of the group
=============  =====  ===========  =========================================

The simple gates, the buffers and the inverters have drive 4, the complex
gates, the flops and the clock gate drive 2. The tie's ``LO`` output holds
every input of the group, the flops' clock, data and reset included, and
every output is open. A fix cuts the tie from the inputs that it uses and
wires them, so no input ever floats and the base layers stay as they are.
The spare gates, the tie and its net are ``dont_touch``. The spare flops are
not, because a ``dont_touch`` flop stops the tree builder. Since their clock
is tied, no timing repair or tree step touches them.

The spacing follows from the wire that a fix can add. On revision A's routed
layout at ss with the sign-off extraction, propagated clocks and 5% OCV (run
F4), the setup slack of ``func`` mode is 1.547 ns at worst (sign-off), and
3.20 ns at the lower quartile and 6.45 ns at the median of the endpoints. With the platform's average met2 and
met3 wire (0.53 ohm and 0.18 fF a um), the ss tables give the following for a
cell driving a wire of length L into a 5 fF load, with a 0.3 ns input
transition (``make spare-plan`` prints both figures).

===========  ======================  ======================  ======================
cell         L = 100 um              L = 200 um              L = 400 um
===========  ======================  ======================  ======================
``inv_4``    0.23 ns, 0.14 ns slew   0.28 ns, 0.20 ns slew   0.39 ns, 0.33 ns slew
``buf_4``    0.39 ns, 0.12 ns slew   0.43 ns, 0.19 ns slew   0.52 ns, 0.34 ns slew
``a22oi_2``  0.63 ns, 0.53 ns slew   0.86 ns, 0.84 ns slew   1.32 ns, 1.45 ns slew
``nand2_1``  0.43 ns, 0.38 ns slew   0.63 ns, 0.65 ns slew   1.05 ns, 1.19 ns slew
``nor2_1``   0.66 ns, 0.68 ns slew   1.03 ns, 1.17 ns slew   not usable
===========  ======================  ======================  ======================

A fix within 400 um of its group adds at most 800 um of wire, 400 um to the
group and 400 um back. The leg back is driven by a spare: a ``buf_4`` drives
800 um in 0.75 ns within the 0.75 ns transition limit, an inverter pair takes
0.39 ns a leg, and a complex gate drives about 170 um itself and hands longer
wire to the group's buffer. The leg to the group is driven by the net's own
driver. A driver of drive 2 or more takes 400 um, but two thirds of the
combinational cells have drive 0 or 1, and such a driver reaches only about
200 um (``nand2_1``, ``and2_1``) or 100 um (``nor2_1``), and ``nor3_1`` or
``o21ai_0`` less. A fix on such a net takes its signal from a stronger point
of the same cone, or uses a group within that distance. A fix of one spare
gate and the group's buffer at the full reach costs about 1.2 ns, within 40%
of the lower-quartile slack. The reach is therefore 400 um: every logic cell
of either clock domain, the interface registers at the west and east pins
included, must have a group within 400 um (Manhattan distance from the cell's
centre to the group's outline), and the spare check measures it on every
layout.

The groups stand on a grid. The columns lie on the three gaps between the
macros of a row and halfway between them, at half the macro pitch of
371.55 um, from one pitch west of the first gap to one pitch east of the last:
nine columns at x = 210 to 3,182.5 um (die coordinates). The rows are one in
the south channel, one in the north channel, and two in the spine, each a
quarter of the spine's height in from its edge once the halos are taken off.
The west and east columns serve the interface registers, which follow the side
pins (620 to 1,400 um from the core's south edge) rather than the spine, so
their two middle groups stand a quarter of that span in from its ends. In
revision B the span reaches past the spine into the strips beside the north
macros, where spine rows would leave the top pins' buffers 506 um from a group.
A point of the spine is then at most 168 um in x and 193 um (revision A) or
145 um (revision B) in y from a group's outline, a point of a macro gap within
375 um of the group south or north of it, and a cell at the west edge beside
the side pins within 375 um. This gives 4 x 9 = 36 groups in both revisions.
No group lies in a macro's halo or in a gap's soft blockage, and each steps
over the taps of its rows.

The spares take 576 cells and 6,486 um2, 1.08% of revision A's 601,975 um2
of standard cells and taps in run F4. They raise utilization by 0.10 points
in revision A and 0.11 points in revision B, against the floorplan check's
ceilings of 43.5% and 48.5%, and take two rows of about 37 um a group from
the placer. By the Liberty tables their leakage is 2.8 nW at tt and 4.0 uW at
ss, 100 C.

Power grid
----------

VDD and VSS run on met1 rails along the rows, on met4 vertical straps 1.6 um
wide in VDD/VSS pairs at a pitch of about 27 um over the standard-cell area,
and on met5 horizontal straps 3.2 um wide. Each met5 net repeats every 150 um,
counted from the die's south edge, with VDD and VSS 75 um apart. This is the
top's pitch.

A pair at 27 um covers any window wider than about 42 um. The rows left in a
60 um gap or in the 77.6 um east strip once the halos are taken can be
narrower, so the regular pattern could miss one net there. Every region that
holds rows, gaps and edge strips included, therefore gets its own scripted
VDD/VSS met4 pair. Met5 crosses the macros and joins their met4 rings
(``vccd1``, ``vssd1``). Signals and clocks stay on met1 to met4.

A ring side is 1.74 um wide, so a met5 strap can drop only two via4 cuts on
it. Each crossing is therefore widened on met4 towards the macro's edge: the
outer ring (``vssd1``) by a stub 4.5 um past the edge, the inner ring
(``vccd1``) by a patch in the gap up to 0.4 um from the outer ring. One via4
array covers ring and widening. The run-time copy of the SRAM LEF drops the
thin met4 obstructions that these cross, because the macro's GDS draws no
met4 there.

The static drop budget is 3% per rail, 54 mV at 1.80 V, with 4 mW per SRAM
(32 mW for eight) and the logic's power from the workload's activity. Each
rail is fed at the ends of its met5 straps on the west and east edges, where
the top's straps meet the block. In the chip the drop up to these feed points
and the block's own drop add, so the block's 3% is its share of the chip's
budget and the top must hold its own part to the rest. The SRAM power is an
estimate from the typical view.

Clock tree
----------

``clk`` enters at the south edge in the gap between macro columns 2 and 3
(x 1,656.2 to 1,716.2 um). A scripted trunk of large clock buffers runs north
up that gap to the spine and then east and west along it. Branches run through
the macro gaps into the rows and channels. The tree builder is then given the
tap nets. Clock gates sit near their leaves, never on the trunk.

========================  ===========================
segment                   budget at ss with OCV (ns)
========================  ===========================
pin and driving cell      0.15
trunk                     1.40
branches                  0.80
clock gate                0.45
leaf                      0.50
total                     3.30
========================  ===========================

Under each tap the tree builder uses ``clkbuf_4`` and ``clkbuf_8`` only and
aims its leaves at a transition of 190 ps at ss. The limit at the clock pins
is 150 ps at tt. Taking a fifth off for routing gives 120 ps at tt, and the
ss tables give about 1.58 times the tt transition at the same load, so 190
ps at ss. At that transition ``clkbuf_8`` drives 62.6 fF and ``clkbuf_4`` 36
fF. A register clock pin is 1.8 to 2.4 fF, a gate copy 3.6 to 4.3 fF, and the
sinks at tap level lie about 31 um apart, about 5 fF of routed wire each, so a
``clkbuf_8`` leaf takes 7 to 9 sinks. Without a transition of its own the
builder aimed at 163 ps and grew each cluster to what ``clkbuf_16`` drives
(87 fF). Clusters then fell on either side of ``clkbuf_8``'s reach by small
moves of the sinks, and the count of ``clkbuf_16`` moved by hundreds between
builds. The taps themselves are the trunk's ``clkbuf_16``, so the tree has no
use for a larger leaf. Gate copies keep the ``sdlclkp_4`` for which their load
was budgeted, because the smaller gates are barred from repair after the
copies are made.

Insertion delay is at most 3.5 ns from the ``clk`` pin, driving cell
included, to every register and SRAM clock pin, which leaves 0.2 ns over the
planned segments. The top balances the three slices and the time-tagger on one
tree, so the cap holds in revision B as well. The same cap holds on
``ring_clk``, whose 301 registers sit mostly in the spine, with the rest at
the ring node in the south channel.

Scan and clock gating
---------------------

Full scan uses ``sdfrtp``-class flops in eight chains, stitched by location
after the first global placement, with lengths within 5% of each other. The
ring-domain flops form the tail of one chain behind a lockup latch. No chain
ends on a synchronizer's first stage, so no scan output shows a flop that can
go metastable in functional operation. Reset synchronizers are bypassed by
``test_mode``. Scan ports exist in the RTL, with ``scan_out`` tied low until
stitching.

Full scan covers every functional flop. The spare flops (see "Spare cells")
stand outside the chains: their clock, data and reset are tied low, so they
hold 0 and nothing reads them, and a chain through them would need a clock
from the tree and a scan flop in the base layers. A fix that uses a spare flop
therefore adds a flop that no chain tests, and the fix's own simulation must
cover it.

Clocks are gated by ``pcd_clock_gate`` with its test enable from ``scan_en``.
There is one gate per component-table entry of each beam, one each for the
sweep, each tracker and each binner's pipeline, one per entry of each output
buffer's storage (15 a stream), and one for each of the 16 memory ports,
which is 2 x ``COMPONENT_DEPTH`` + 51 gates (147 at depth 48).
The enable is latched while the clock is low, so it must come from logic of
the same clock. A memory port's gate drives one macro clock pin and is never
copied, and its enable comes straight from a register (see "Memory clocks").
Before the tree is built each such gate is moved just outside the macro's
halo on the edge that holds its pin, so that its output wire stays a few um
long.
While ``scan_en`` is high every gate passes the clock, so the memories are
clocked during shift as before.

Before the tree is built, each gate is copied once for every group of its
registers, and each copy is placed at the centre of its group. A group has at
most 6 registers within 90 um in x and in y, and an estimated load of at most
40 fF. The estimate is the registers' clock-pin capacitance plus 0.25 fF for
every um of the group's half perimeter, the largest ratio of routed wire to
half perimeter on the gate nets of both revisions in run F2. At 40 fF the tt
table of ``sdlclkp_4`` gives a transition of 132 ps, which leaves 18 ps to the
150 ps limit at the register pins, and the ss table gives 0.22 ns. Every copy
shares its gate's clock, enable and test enable, so the function is
unchanged.

Sign-off
--------

Sign-off is ``signoff run signoff/santee_pcd.toml``. The configuration
includes the locked limits, ``signoff/santee_pcd.limits.toml``, and takes
``[vars] revision = "a"``. Revision B runs with ``-D revision=b`` under the
name ``santee_pcd-b``. Each revision's own settings hold its outline goal, and
revision B's also hold a ``[frozen]`` table against revision A. The routing
top layer (met4) is in the limits.

The command measures timing in both modes at every corner with extracted
parasitics, port budgets and skew at port registers, the electrical limits,
the layout, the power grid and static drop, DRC and LVS, the testbench on the
RTL and the netlists, coverage, mutants, equivalence to the RTL and the
crossings. The project's own scripts measure the rest:

* the clock script: insertion delay and skew over every register and SRAM
  clock pin on both clocks, read beside the command's register-only
  ``clock_latency_ns``
* the utilization script, checked against the command's ``utilisation_pct``
* the floorplan check: pin positions and sides, keep-outs, macro orientation,
  routing layers, chain count and lengths
* the scan flush through every chain, on both revisions
* the four-state reset check, in which no control output is unknown after
  reset
* the equivalence of revision B's final netlist to revision A's, with
  ``scan_en`` free so that the chains are compared
* the spare check: every group in its sites with the planned mix, each input
  on its group's tie, each output open, and every logic cell within the reach

The workload run of the top-level testbench prints ``FIGURE events_per_cycle``,
the lower of the two beams' ratios of event words accepted to cycles with
``event{b}_valid`` high over the sustained phase, to four decimals. The
command holds it to 1.0000 as a goal. A miss stands in ``signoff/pending``
under a key without a colon until it is met, and a check that cannot run
fails.

RTL freeze
----------

The RTL was frozen at commit ``0d0cf2d`` (``COMPONENT_DEPTH`` = 48), after
the first full sign-off run of revision A called for no RTL change. The
outline of both revisions is derived from that netlist. A later RTL change
needs a reason from a report, a review finding or a failing test, and it
reopens the outline derivation.

At freeze the routed layout of revision A (run C2) holds 530,549 um2 of
standard cells and 69,918 um2 of taps (55,881 cells) besides the macros'
2,276,308 um2, on a core of 3,263.24 x 2,040.00 um (die 3,283.48 x
2,061.76 um, 6.770 mm2), which is 43.2% at 1.60:1. Taps take 1.60% of the
area outside the macros. Revision B keeps the width, and solving
(530,549 + 2,276,308 + 0.0160 x (A - 2,276,308)) / A = 0.48 gives a core of
5.970 mm2, a height of about 1,829.6 um, a strip of about 210 um and an
aspect of 1.78:1. Revision B has not been placed yet, so these figures wait
for its own tap count.

For release 1.1 the RTL was changed for power, each change with its reason
from run F3's power report or a surviving mutant: the memory port clock
gates, the output buffers' storage gated by entry, the look-ahead queue of 7
labels and the component table's registered free entry. It was frozen again
at commit ``1e12719``. The outlines were kept. Synthesis gives 28,082 cells,
and the routed layouts of run F4 come to 43.24% (A) and 48.25% (B) by the
sign-off command, within the targets' bounds, so the outline derivation
above still holds.
