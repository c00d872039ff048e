Santee-PCD integration notes
============================

Santee-PCD is a hard block of one strong/weak beam pair, and the processor
places three of them beside the time-tagger. It is delivered in two outlines
from one netlist: revision A keeps the full outline, and revision B gives up a
strip along the north edge. Both have the same pins, views and targets, and
the chip can take either. Ports, records, registers and resets are defined in
*Santee-PCD interface*. Release 1.3 changes only the register ring and was
laid out again. The clock insertion and the timing model figures below come
from its release run F9, at commit ``143f98a``. The others come from run F5 of
release 1.2, a whole ``make signoff`` at commit ``3082e82``, unless another
run is named, and the README gives the same figures for F9.

Outline and pins
----------------

===========  =======================  =======================
             revision A               revision B
===========  =======================  =======================
die (um)     3,283.48 x 2,061.76      3,283.48 x 1,849.60
die area     6.770 mm2                6.073 mm2
core (um)    3,263.24 x 2,040.00      3,263.24 x 1,827.84
core aspect  1.60:1                   1.79:1
utilization  43.49%                   48.30%
===========  =======================  =======================

The core is inset 10.12 um from the west and east die edges and 10.88 um
from the south and north edges. Both outlines were frozen with the RTL.

=========  ===============================================  =====  =====
edge       pins                                             count  layer
=========  ===============================================  =====  =====
west       ``event0_*``, ``event1_*``                       68     met3
east       ``label0_*``, ``label1_*``                       68     met3
south      ``clk``, ``rst_n``, ``ring_clk``,                70     met2
           ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
north      ``scan_en``, ``test_mode``, ``scan_in[7:0]``,    18     met2
           ``scan_out[7:0]``
=========  ===============================================  =====  =====

Every port with its edge, layer, centre and order is listed in
``doc/pins-a.csv`` and ``doc/pins-b.csv``, which ``make pin-table`` writes
from the final layouts. West, east and south pins have the same coordinates
in both revisions. In revision B the north pins keep their order and spacing
and move 212.16 um south with the edge (``make compare-pins`` holds both
rules). ``clk`` enters the south edge at x = 1,696.25 um. Signals inside the
block use met1 to met4, which the abstract obstructs over the whole die.
Met5 carries only the block's supply straps, so the top may route on met5
between them.

Power
-----

The block is powered through horizontal met5 straps 3.2 um wide. VSS straps
are centred on multiples of 150 um from the die's south edge and VDD straps
halfway between, so the block must be placed with its south edge on the
top's strap grid. Below them, met4 strap pairs 1.6 um wide run north-south on
about 27 um, locked to the SRAM columns, and the met1 rails follow the rows.
The SRAMs' met4 rings take vias from every met5 strap that crosses them.

Met5 is the top metal, so the top's met4 straps end at the block's edge and
each rail enters the block only at the west and east ends of its met5 straps.
The static drop is analysed with exactly these feeds: a point at both ends of
every VDD and VSS strap. Revision A has 28 VDD and 26 VSS feed points,
revision B 24 of each. ``scripts/supply_sources.py`` writes them from each
revision's final DEF into ``signoff/santee_pcd_a.sources.toml`` and
``signoff/santee_pcd_b.sources.toml``, which the two configurations include.
``make supply-sources`` rewrites both files, and ``make
supply-sources-check`` fails when a committed file differs from what the
final DEF gives.

The drop below is the sign-off command's, at tt with the workload's power and
the specification's 4 mW added to each SRAM, from its ir check with these
feeds in run F5. It is an estimate, because the SRAM power rests on the
typical-only view.

=================  ==================  ==================
                   revision A          revision B
=================  ==================  ==================
VDD drop           0.54% (9.7 mV)      0.54% (9.7 mV)
VSS drop           0.47% (8.5 mV)      0.53% (9.6 mV)
share of the 3%    18%                 18%
=================  ==================  ==================

The top's own drop up to the strap ends adds to these, so the top must hold
its share of the chip's budget with the block's taken out.

Current density
^^^^^^^^^^^^^^^

The project's current density check (``make current-density-all``) reads
the current of every supply wire segment and via from the sign-off run's
drop analysis and holds it to the technology LEF's ``DCCURRENTDENSITY
AVERAGE`` limits. A segment takes the width of the special wire or SRAM
supply pin that it lies on: met1 rails of 0.48 um, met4 straps of 1.6 um,
SRAM rings of 1.74 um and met5 straps of 3.2 um. A via element of the
analysis stands for a whole array, so its current is shared by the array's
cuts.

The LEF states its limits at a junction temperature of 90 C. They are carried
to the slow corner's 100 C by Black's equation at equal lifetime, with an
activation energy of 0.7 eV for grain-boundary diffusion in aluminium and a
current exponent of 2 (Wikipedia, *Electromigration*, section
"Electromigration reliability of a wire (Black's equation)", which takes the
equation from Wilson, Tracy and Freeman, *Handbook of Multilevel
Metallization for Integrated Circuits*). This gives a factor of 0.741.
SkyWater's public documentation states no temperature derating for these
limits.

The currents of the analysis are those of the tt power. The sign-off
command's power check at the other corners (``make current-scale``) gave the
logic 23.0 mW at ss_100C_1v60 and 32.3 mW at ff_n40C_1v95, against 28.2 mW at
tt, on revision A of release 1.2 (23.6, 33.0 and 28.9 mW on revision B),
while the SRAMs keep their typical figure of 51.7 mW at every corner. The
logic's current is highest at ff, 1.0564 times that at tt on revision A and
1.0554 times on revision B, so every current, the SRAMs' included, is scaled
by 1.057. Release 1.0 had measured 1.056, and release 1.1's layouts (run F4)
gave 1.0565 and 1.0572. Taking the ff current together with
the 100 C limits is pessimistic, since ff runs at -40 C.

The analysis draws each SRAM's current at one point of its rings, so the
met5 crossing nearest that point takes almost all of it. On the layouts of
release 1.0, whose crossings held two via4 cuts, those arrays reached 134.7%
of the limit on revision A and 111.4% on revision B. The crossings are now
widened on met4 (*Santee-PCD specification*, section "Power grid"), and every
wire and via is within its limit in run F5, with the currents scaled by
1.057:

=====  ===============  ==================  ==================
layer  limit at 100 C   worst, revision A   worst, revision B
=====  ===============  ==================  ==================
met1   2.075 mA/um      6.5%                6.2%
via    0.215 mA/cut     5.9%                5.3%
via2   0.356 mA/cut     4.5%                4.0%
via3   0.356 mA/cut     4.5%                4.0%
met4   5.039 mA/um      58.5%               44.5%
via4   1.845 mA/cut     39.6%               46.5%
met5   7.536 mA/um      19.6%               16.7%
=====  ===============  ==================  ==================

The worst items are the SRAMs' own ring segments and ring arrays next to the
point where the analysis draws their current, and the true share of each crossing is lower by
an amount that the analysis cannot give. ``make current-density-bad`` runs
the check on the VDD currents ten times over, and it fails.

Power under the bench's workload run, from the sign-off command at tt, is
given by group below (``make power-groups``, from the command's power of
each instance, run F5). The SRAM view puts all of its power on its two clock
pins, 13.8 pJ an edge whether the port is selected or not, and each port's
clock is gated so that it toggles only in cycles that use the port. The
specification's allowance of 4 mW per SRAM is added by the command on top of
the view's own figure. It is meant for the static drop and overlaps the
view's power, so the chip's power budget should take the total without the
allowance. All figures are estimates, because the SRAM view is typical only.

=====================================  ============  ============
group (mW)                             revision A    revision B
=====================================  ============  ============
SRAMs, their Liberty view              19.7          19.7
SRAM allowance of the specification    32.0          32.0
clkbuf and clkinv cells                11.6          11.8
clock gates                            5.9           6.0
flip-flops and latches                 7.3           7.3
other logic, taps, fill and decap      3.5           3.8
total, as the sign-off command gives   79.9          80.6
total without the allowance            47.9          48.6
=====================================  ============  ============

Metal density
-------------

The block is filled on met1 to met4 after routing. Met5 is left unfilled for
the top's straps and wires, and li1 carries no fill. The table gives the
density of each layer over the whole die, fill included, as the kit's
density deck measured it in the sign-off DRC of run F5 (the deck reports the
clear area, and the table gives its complement):

=====  ==========  ==========  ==============
layer  revision A  revision B  deck's maximum
=====  ==========  ==========  ==============
li1    15.8%       16.8%       60%
met1   21.6%       22.0%       60%
met2   23.4%       22.8%       60%
met3   17.9%       16.7%       60%
met4   24.4%       22.5%       60%
met5   4.2%        4.2%        76%
=====  ==========  ==========  ==============

The deck bounds each layer from above over the whole die only, with no
minimum and no windows. The kit also has a windowed density script with a
minimum of 35% on li1 and met1 to met4, which sign-off does not run. Every
metal of the block lies under that minimum over the whole die, so a top that
runs it will flag windows over the block, where its own fill cannot reach
because the abstract obstructs met1 to met4.

Windowed density
^^^^^^^^^^^^^^^^

The kit's windowed density script (``check_density.py`` of its magic setup)
measures each layer in 700 um windows stepped by 70 um and asks for 35% to
60% on li1 and met1 to met4. Sign-off does not run it. ``make
density-windows`` runs it on the final GDS with the SRAMs merged in. Run F4
gave the figures below over the 798 windows of revision A and the 684 of
revision B (run D-F4). No window is over 60%.

=====  ========  =========  ===========  ========  =========  ===========
layer  A lowest  A highest  A under 35%  B lowest  B highest  B under 35%
=====  ========  =========  ===========  ========  =========  ===========
li1    7.3%      38.1%      783          10.5%     31.4%      684
met1   17.5%     33.1%      798          17.3%     31.4%      684
met2   13.6%     32.7%      798          12.2%     31.6%      684
met3   10.2%     27.2%      798          9.8%      21.8%      684
met4   13.0%     42.1%      733          12.1%     37.3%      666
=====  ========  =========  ===========  ========  =========  ===========

Every window lies under 35% on at least one layer, on both revisions.

An area study of F3's layouts in KLayout gives the reasons. The block's fill
already takes every gap that lies at least 3 um from a wire. The room left at
that spacing, 2% to 4% of the area outside the SRAMs
and much of it at the die edge, would raise the lowest window by at most 0.6
points. Inside the SRAMs met3 and met4 cover 3.3% and 1.0%, and the block
draws nothing over them, so a window over an SRAM would need up to 87% of
met4 outside the macro. No fill outside the SRAMs reaches 35% there. Fill
at 1 um from the wires would bring met2 to 35% in 40% (B) to 55% (A) of the
windows but leaves li1 and met1 under it everywhere, and it adds coupling to the
signal wires that the sign-off extraction would have to include. A top
cannot fill over the block because the abstract obstructs met1 to met4, so
the windows over the block must be waived at the top, which fills its own
area. Note that the script prorates the last row and column of windows with
the wrong fraction and reads them up to 5 points high.

Clock
-----

The top balances the three slices and the time-tagger on one tree. The table
gives the insertion delay from each clock pin, driving cell included, to every
register, latch and SRAM clock pin, with 5% OCV and the extracted wires of
the sign-off run, from the project's clock script (``make clock-check
CLOCK_CORNER=...``). Maximum and minimum are the latest and earliest late
arrivals over the sinks. The specification caps the slow-corner figure at
3.5 ns. Figures at the SRAM clock pins rest on the typical-only SRAM view.

=============  ========  ==================  ==================  ==================
revision       clock     ss_100C_1v60 (ns)   tt_025C_1v80 (ns)   ff_n40C_1v95 (ns)
=============  ========  ==================  ==================  ==================
A              clk       2.511 to 3.007      1.399 to 1.717      0.939 to 1.154
A              ring_clk  1.607 to 1.636      0.893 to 0.909      0.593 to 0.602
B              clk       2.386 to 2.855      1.311 to 1.581      0.877 to 1.050
B              ring_clk  2.046 to 2.086      1.132 to 1.155      0.744 to 0.759
=============  ========  ==================  ==================  ==================

The latest sink on revision A at ss is the SRAM clock pin
``u_grower.u_labels.u_macro/clk0`` behind its memory port gate, and the
earliest is the scan lockup latch. The worst clock-pin slew at tt, against
the specification's 150 ps, is 124.0 ps on revision A and 118.1 ps on
revision B (200.8 and 203.5 ps at ss), at registers. Each gate copy drives at most 40 fF (*Santee-PCD specification*,
section "Scan and clock gating").

Each SRAM clock pin is driven by its own clock gate, placed next to the
macro, which passes the clock only in cycles that use the port (*Santee-PCD
specification*, section "Memory clocks"). While ``scan_en`` is high every
gate passes the clock. A top that estimates the SRAMs' power from a vector-free
activity must give their clock pins the gated activity, about 40% to 70% of the
cycles under the bench's workload, and not the clock's.

The block's timing assumes a ``sky130_fd_sc_hd__clkbuf_8`` driving each
clock pin and a ``sky130_fd_sc_hd__buf_2`` on every other input, with 20 fF
on every output.

=============================  =====================================
ports                          outside budget, from mean clock arrival
=============================  =====================================
``event{b}_*``                 5.5 ns of ``clk``
``label{b}_*``                 4.9 ns of ``clk``
``ring_in_*``, ``ring_out_*``  20 ns of ``ring_clk``
``scan_*``                     40% of the 50 ns shift period
=============================  =====================================

The budgets count from the mean clock arrival at the block's registers, so
the top must place its launch and capture edges at the block's pins by the
insertion figures above.

Exceptions at the top
---------------------

A top that uses the timing models reads
``constraints/santee_pcd_top_exceptions.sdc`` once for each instance, after
its clocks are defined, with ``santee_pcd_instance`` set to the instance's
hierarchical name. ``santee_pcd_core_clock`` and ``santee_pcd_ring_clock``
name the top's clocks on ``clk`` and ``ring_clk``, and default to those
names.

.. code-block:: tcl

   set santee_pcd_instance u_slice0/u_pcd
   read_sdc constraints/santee_pcd_top_exceptions.sdc

The file holds the block's reset exceptions, written on the instance's pins.

.. code-block:: tcl

   set_false_path -hold -through [get_pins $santee_pcd_instance/rst_n]
   set_false_path -hold -through [get_pins $santee_pcd_instance/ring_rst_n]
   set_max_delay $santee_pcd_core_period -from [get_clocks $santee_pcd_ring_clock] -through [get_pins $santee_pcd_instance/rst_n]
   set_max_delay $santee_pcd_core_period -from [get_clocks $santee_pcd_core_clock] -through [get_pins $santee_pcd_instance/ring_rst_n]

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock, so removal is never checked. Recovery is
timed against that clock, by the model's arc or by the synchronizer in the
netlist. A reset driven from the other clock is bounded by one core period,
as the block bounds its reset pins. The bound keeps the clock latency,
unlike the block's own ``-ignore_clock_latency``, because the model has the
block's insertion folded into its reset arcs.

Paths between the clocks need no line. No pin of the models has an arc
against the other clock, and in the netlist no path from a port register
reaches a register of the other clock (``make model-check`` fails
otherwise). The top must drive and load each pin on the clock given for it
in the table of *Timing models against the netlist*. A pin timed from the
other clock is a crossing of the top's own, which the block does not
synchronize, except at the resets.

The block's own crossing exceptions must never be read at the top. They
name registers through ``all_registers``, which at a top returns the model
cell too. Read with them, all 97 timed inputs of the model lost their hold
checks, every ``clk`` input was bounded by 12.2 ns with no clock latency,
and every ``ring_in_*`` input by 12.2 ns instead of the 50 ns period (the
second bad input of *Timing models against the netlist*). The top's functional constraints must also hold
``scan_en`` and ``test_mode`` low. A top that times the netlist flat in
place of the models must apply the block's crossing exceptions to the
block's own registers, which this file does not do, and read the port nets
of the extraction at its own level.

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
the block. Each must be held low for at least 4 cycles of its own clock, and
they may be asserted in any order, alone or together. After ``rst_n`` rises,
``event{b}_ready`` rises within 600 ``clk`` cycles plus 10 ``ring_clk``
cycles. The effect of each reset alone is given in *Santee-PCD interface*,
section "Resets". ``test_mode`` bypasses the reset synchronizers and must be
held low in functional operation.

Scan
----

=================  ========================================================
chains             8, on ``scan_in[7:0]`` and ``scan_out[7:0]``
length             1,125 or 1,126 flops, 9,006 in all
shift              20 MHz, ``test_mode`` and ``scan_en`` high, ``clk`` and
                   ``ring_clk`` both pulsed at the 50 ns shift period
lockup latch       ``scan_lockup_7`` (``sky130_fd_sc_hd__dlxtn_2``), where
                   chain 7 passes from ``clk`` flops to the 301 ``ring_clk``
                   flops at its end
clock gates        open while ``scan_en`` is high
=================  ========================================================

In the shift mode ``scan_en`` is timed from its port with its 40% budget, and
the chain's crossing from ``clk`` to ``ring_clk`` is timed as synchronous,
which needs both clocks from the tester's shift clock with the insertion
given above. The chains are flushed in simulation on both routed netlists
(``make scan-flush``), and revision B keeps revision A's chain order.

The functional paths from ``ring_clk`` into ``clk`` registers end on 68 D
pins: the first stages of the configuration-request and status-acknowledge
synchronizers and the core's copy of the configuration bundle
(``u_ring.cfg_k*``, ``u_ring.cfg_floor*``, ``u_ring.cfg_offset*``). They miss
hold in the shift mode by up to 0.23 ns, so the shift SDC drops their hold
checks and no others. ATPG must therefore mask every capture from a
``ring_clk`` register into a ``clk`` register, which are exactly these 68.

Spare cells and metal-only fixes
--------------------------------

Both revisions carry 36 groups of spare cells in their base layers (*Santee-PCD
specification*, section "Spare cells"). A late fix may change mcon, met1 to
met4 and via to via3, and nothing below them: wells, diffusion, implants,
poly, contacts, li1 and the filler cells stay as they are, and so do met5 and
the pins. Each group holds two ``inv_4``, ``buf_4``, ``clkbuf_4``, ``nand2_4``,
``nor2_4``, ``a22oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, two ``dfrtp_2``,
``sdlclkp_2``, two ``diode_2`` and the tie ``conb_1``. Its instances are named
``spare_gNN_CELL_I`` (``spare_g12_inv_4_1``), its tie ``spare_gNN_tie``, and
the tie's net ``spare_gNN_lo``, which holds every input of the group low.
Groups are numbered from the south-west, west to east along each group row.

The groups' centres, in die coordinates (um), are on nine columns and four
rows:

=====================  ===============================================
axis                   positions
=====================  ===============================================
x, both                210.0, 581.6, 953.1, 1,324.7, 1,696.3, 2,067.8,
                       2,439.4, 2,810.9, 3,182.5
y, A                   106.5, 834.9, 1,227.3, 1,955.4
y, B                   106.5, 786.6, 1,082.4, 1,752.8
y, west and east       106.5, 825.9, 1,215.9, then as above
columns, both
=====================  ===============================================

Every placed spare, with its site and orientation, is listed in the layout's
``spares.txt``, and ``make check-spares`` prints the groups with their cells,
sites and ties from a final DEF. Every logic cell lies within 400 um of a group.

A fix is a script on the routed database, as in ``eco/trial.tcl``. It cuts the
used inputs from the group's tie net and wires them, leaves the placement
fixed, and routes only the changed nets in metal: an incremental global route
with the changed nets' wires removed, then detailed routing, without automatic
antenna diodes. An antenna on a new wire is mended with a spare ``diode_2`` or
a change of layer. The metal fill is then redone and the GDS written. A spare
flop's clock comes from a nearby leaf net of the same clock whose transition
at tt stays under 150 ps with the new pin and wire, and, for a flop at a port,
whose arrival stays within the port registers' 300 ps band. A flop that a fix
uses is not in any chain. A net whose driver has drive 0 or 1 reaches only
100 to 200 um to a group within the transition limit, so such a fix takes its
signal from a stronger point of the same cone. A fix that adds a path from a
``ring_clk`` register into a ``clk`` register misses hold in the shift mode
like the 68 existing ones (see "Scan"): it adds its capture pin to the shift
constraints' list of those endpoints, with its reason, and ATPG masks it. The fix is judged by its own sign-off configuration,
whose ``[frozen]`` table starts at the release's final DEF and keeps
``base_layers``, ``pins`` and ``outline``, and by a comparison of the merged
li1 of both GDS files. ``make eco-trial`` builds such a fix on revision A; it
is kept outside ``make signoff``.

Equivalence proofs
------------------

Revision B is laid out from revision A's netlist after scan stitching, with
no RTL change. Timing repair in either revision may size cells, add buffers
and copy clock gates, but rebuilds no logic. Each step from the RTL to either
routed netlist is covered by a proof, so that the chain reads RTL = A placed =
A routed = B routed.

=============================  ======================================  ==================================
step                           proof                                   scan
=============================  ======================================  ==================================
RTL to A placed (stitched)     stand-alone checker,                    ``scan_en`` low, ``scan_out`` left
                               ``make equivalence`` (CI and            out
                               ``make signoff``)
A synthesized to A routed      sign-off command's ``equiv``            ``scan_en`` low
A placed to A routed, clock    stand-alone checker,                    free, scan ports compared
gate copies included           ``make equivalence-route``
A stitched to B placed         stand-alone checker,                    free, scan ports compared
                               ``make equivalence-netlists``
A routed to B routed           sign-off command's ``equiv`` (B), and   ``scan_en`` low (``equiv``); free
                               the stand-alone checker                 (stand-alone)
B logic and pin order          sign-off command's ``frozen`` against   not applicable
                               A placed
=============================  ======================================  ==================================

The sign-off command's ``rtl`` check compares each final netlist with the RTL
as well. It proves all but 13 of 27,409 compare points (``u_sweep.density``,
run F9), which it covers by random simulation. Those 13 are proved by the first row,
together with the two steps from A placed onwards. ``make
equivalence-route-bad`` changes one ``and2`` into an ``or2`` in a copy of
revision A's routed netlist, and the checker must find it.

The spares enter every netlist from A placed onwards, and no netlist is
filtered for them, so every functional cell stays in each proof. Their
outputs are open, so they lie in no compared cone: the proofs neither need
nor check them, and a missing or moved spare is found by the spare check
alone. The stitched netlist that revision B starts from has no spares, and
revision B creates the same ones by name. The stand-alone checker's
comparisons of two netlists leave out the one-pin diode instances on both
sides, spare diodes included, because the router's final netlist leaves out
every diode and a diode has no function. The sign-off command's ``frozen``
check of revision B matches registers by name, spare flops included, and
``equiv`` compares B's final netlist with A's, both with their spares.

A netlist of either revision therefore serves both in chip-level simulation.

Hand-off views
--------------

``make views REVISION=a`` (or ``b``) builds the views of a routed revision
into ``build/views-a/`` (``build/views-b/``) from its final DEF, its merged
GDS and the extraction of its sign-off run, and reads every view back before
it succeeds. ``make views-all`` builds both. The views are not committed,
because a clean checkout rebuilds them.

=========  ================================  ===================================
view       file                              made from
=========  ================================  ===================================
GDS        ``santee_pcd.gds``                merged GDS of the layout, with the
                                             eight SRAMs
LEF        ``santee_pcd.lef``                final DEF, ``write_abstract_lef``,
                                             pin antenna models written again
Liberty    ``santee_pcd_<corner>.lib``       final DEF and the corner's SPEF,
                                             ``write_timing_model``
netlist    ``santee_pcd.v``,                 final DEF, ``write_verilog``
           ``santee_pcd.pg.v``               without and with supplies
SPEF       ``santee_pcd_<corner>.spef``      the sign-off run's extraction
SDC        ``santee_pcd_func.sdc``,          the mode's constraints read on the
           ``santee_pcd_shift.sdc``          routed design, ``write_sdc``
pins       ``doc/pins-a.csv``,               final DEF, ``make pin-table``
           ``doc/pins-b.csv``                (committed)
=========  ================================  ===================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the
extraction's maximum, nominal and minimum RC in that order. The GDS has its
pin shapes on the pin datatype as well as the drawing datatype.

The LEF gives the outline, the signal pins with their antenna models, and
VDD and VSS as the met5 straps. Every layer up to met4 is obstructed over the
whole die. The abstract command also covers met5, because the straps lie
there, and that cover is taken out of the file, since the block draws
nothing else on met5.

Each timing model is written in a session of its own, because a session with
several corners gives the fast view slow delays. The functional constraints
are read with ``scan_en`` and ``test_mode`` held low and without their
driving cells, which the model would otherwise count into every arc. The
router times the inputs of each gate one by one, as OpenSTA times the
netlist. Its default counts two inputs of a gate that carry one signal as
switching together and shortens their early delay, which OpenSTA does not
do, so a model written that way is pessimistic in hold where the netlist is
not (see below). Clocks are propagated, so every arc carries the block's
clock insertion. The setup, hold and recovery arcs include the block's 5%
OCV derate. The clock-to-output arcs include none, so the top's cell derate
scales them as it would scale the netlist's cells. The clock tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``) give the insertion
without the derate and without the driving cell, and enter no timing check. ``scan_en`` and ``test_mode``
carry no arcs, so shift-mode timing at the top needs the netlist, the SPEF
and the shift SDC. Every other pin has arcs against one clock only, and no
arc joins the two clocks. The reset pins have a recovery arc against their
own clock and no removal arc. Every figure through an SRAM is an estimate,
and each Liberty file says so in its library comment.

The netlist without supplies leaves out the cells that have no signal pin
(fill, decap and tap cells). Each SDC is read on the routed design with the
three corners' extraction loaded, so the port budgets are written against
the register clock pin nearest the mean clock arrival. It sources no other
file and names registers of the routed netlist, so it belongs to one
revision. Its driving cells name no library and resolve in the library of
whichever corner is loaded.

The read-back check (``scripts/check_views.tcl``) loads every view in
OpenROAD and fails on any difference:

==============================================  ========================  ========================
check                                           revision A                revision B
==============================================  ========================  ========================
every view present and not empty                yes                       yes
LEF size equals the die of the DEF              3,283.48 x 2,061.76 um    3,283.48 x 1,849.60 um
LEF pins equal the ports, directions included   224 on met2 and met3      224 on met2 and met3
VDD and VSS straps on met5, on the 150 um grid  14 VDD, 13 VSS            12 VDD, 12 VSS
met1 to met4 obstructed, met5 free              yes                       yes
each Liberty file loads, pins equal the ports   224 at each corner        224 at each corner
supply netlist has the ports and VDD, VSS       226 ports                 226 ports
each SDC loads with every name found            func, shift               func, shift
==============================================  ========================  ========================

``make views-check-bad`` takes ``scan_en`` out of a copy of the LEF and of
the ss Liberty file, and puts a met5 obstruction into a copy of the LEF. The
check fails on each.

Timing models against the netlist
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make model-check REVISION=a`` (or ``b``) compares each corner's timing
model with the netlist and extraction that it stands for, and ``make
model-check-all`` runs both revisions and the bad inputs below.
``scripts/model_wrapper.tcl`` reads the netlist with the functional SDC and
writes a wrapper in which ``u_pcd`` is the block and every data port and
reset has a register of its own (``sky130_fd_sc_hd__dfxtp_1``). Each input is launched
and each output captured on the clock that the SDC times the port against,
and the wrapper's outer ports keep the block's names.

=========  ===========  =====  ================================================
clock      register     count  ports
=========  ===========  =====  ================================================
clk        launch       76     ``event{b}_valid``, ``event{b}_data``,
                               ``label{b}_ready``, ``scan_in[7:0]``
clk        capture      75     ``event{b}_ready``, ``label{b}_valid``,
                               ``label{b}_data``, ``scan_out[6:0]``
ring_clk   launch       33     ``ring_in_valid``, ``ring_in_data``
ring_clk   capture      34     ``ring_out_valid``, ``ring_out_data``,
                               ``scan_out[7]``
clk        launch       1      ``rst_n``
ring_clk   launch       1      ``ring_rst_n``
clk        clock pin    1      ``clk``
ring_clk   clock pin    1      ``ring_clk``
held low   none         2      ``scan_en``, ``test_mode``
=========  ===========  =====  ================================================

The resets have no port delay in the SDC, so each is launched on the clock of
the registers that it reaches, and the script fails if a reset reaches
registers of both clocks. ``clk`` and ``ring_clk`` are ideal ports that drive
the block and the wrapper's registers directly, as the models were written
without driving cells. ``scan_en`` and ``test_mode`` pass through and are
held low.

The wrapper's constraints are the functional SDC as the timer expands it on
the block, reduced to its clocks, uncertainty, derates, case analysis and
transition limit. The port budgets, drivers and loads give way to the
registers. The block's own exceptions are left out, and
``constraints/santee_pcd_top_exceptions.sdc`` is read in their place on both
sides. A command of any other kind in the functional SDC fails the script.

``scripts/model_check.tcl`` times the wrapper in OpenSTA with propagated
clocks, one corner and one side per session, in either of two ways:

======  ===================================================================
side    block under ``u_pcd``
======  ===================================================================
flat    the views' netlist (``santee_pcd.v``) with the sign-off extraction
        of the corner, read with ``read_spef -path u_pcd``
model   the corner's ``santee_pcd_<corner>.lib``
======  ===================================================================

OpenSTA files the extraction of a port net under the block's net, but the
driver on the wrapper's side looks it up under the wrapper's net, so with
``read_spef -path`` alone every port net is timed without its wire, the
clock ports' included. The check therefore copies the 222 port nets of the
extraction into a SPEF of the wrapper's own, with the port node on the
register's pin and the coupling grounded, and reads it after the block's
file. A top that reads the block's SPEF under its instance needs the same.
In a trial session at tt without that file, the insertion of ``ring_clk``
came out 13.5 ps short and the launch into ``scan_in[3]`` 0.18 ns fast.

For each port the check takes the worst setup and hold slack of its
register's paths, and the latest and earliest arrival at the block's pin
(the launch register's output, or for an output the capture register's
input, which is the clock-to-output). A path from a port register that ends
on the other clock fails the check. For ``clk`` and ``ring_clk`` it takes
the latest late and earliest early arrival at the block's rising-edge
registers on the flat side, and the model's clock tree arcs on the other.
``scripts/model_compare.tcl`` prints the table of each revision and corner
with its worst difference, and fails on a figure outside the tolerance, a
figure timed on one side only, a port missing from either side, a pin of the
model that is no port of the block, a missing file and an unparsed line. The
timing sessions also fail on any warning while the libraries, netlists and
constraints are read. The one exception is the extraction's lines on antenna
diodes that a netlist lacks, which are counted.

Both sides carry the functional SDC's derate of 5%. It is not taken out,
because the models hold it in part. Timed without any derate, revision A at
ss differs by up to 0.358 ns in setup (``ring_in_data[20]``), 0.206 ns in
hold (``scan_in[6]``) and 0.160 ns in recovery (``rst_n``), on every timed
input, while the clock-to-output figures still agree within 5.4 ps and the
insertion within 0.7 ps. The setup, hold and recovery arcs therefore carry
the block's derate, and the top's cell derate leaves check arcs alone. The
clock-to-output arcs take the top's cell derate as the netlist's cells do.
The clock tree arcs are compared after scaling by the SDC's factors (1.05
late, 0.95 early). A top with a derate other than 5% still gets the block's
5% in the setup, hold and recovery arcs.

The tolerance is 20 ps, for every figure at every corner. It lies between
what a correct model cannot reproduce and the smallest error that the check
must catch. A model stands for each path by tables in slew and load that the
timer interpolates, while the netlist is timed stage by stage on the
extracted wires. On the release views the two agree within 7.0 ps, which
leaves a factor of almost three for slews and loads other than the
wrapper's. The smallest error of a stale or wrongly written model is a derate
that is missing or counted twice, 5% of the insertion that every arc
carries. The shortest insertion is that of ``ring_clk`` at ff in revision A
(0.555 ns in run F4, 0.435 ns in release 1.0), so such an error is at least
21.7 ps. A model of the wrong
corner or of the other revision is off by far more (below).

=========  ============  ===========  ====================================
revision   corner        worst (ps)   figure
=========  ============  ===========  ====================================
A          ss_100C_1v60  -5.1         ``scan_out[5]`` early arrival
A          tt_025C_1v80  -2.7         ``scan_out[0]`` setup slack
A          ff_n40C_1v95  +3.3         ``scan_out[3]`` late arrival
B          ss_100C_1v60  -4.9         ``event1_data[28]`` setup slack
B          tt_025C_1v80  -2.6         ``event1_data[28]`` setup slack
B          ff_n40C_1v95  -2.5         ``scan_out[5]`` setup slack
=========  ============  ===========  ====================================

The differences are the model's figure less the netlist's, from ``make
model-check-all`` on run F9's views (run F5 gave at most 6.3 ps). The netlist's
insertion counts the SRAM clock pins and the latches with the registers, as the
model's tree arcs do. In release 1.2's revision B an SRAM pin was the earliest
sink, and a count of registers alone read ``clk``'s early insertion 62 ps apart
at ss. In release 1.3's revision A the scan lockup latch is the earliest sink
at ss, and a count without it read 27.7 ps apart (run F8). On F2's layouts,
with the views written again once the inputs of each gate were timed one by
one, the worst was -16.0 ps (revision B, ``clk`` early insertion at ss). On the
views of release 1.0 (runs MODEL-A and MODEL-B) every port of both revisions
agreed within 7.0 ps. Every port of both revisions lies within the tolerance at
every corner. No port register reaches a register of the other clock, on either
side. The 12 unread inputs (``event{b}_data[15:10]``) are untimed on both
sides, and the resets have no hold figure on either.

The models of run F2 were written with the router's default, which times
inputs that carry one signal as switching together. In revision A the worst
hold path of ``ring_in_valid`` at ss falls at the port and reaches
``ring_out_data[29]`` through the ``sky130_fd_sc_hd__a32o_1`` that selects
its next value. The inverted ``ring_in_valid`` enters that gate on B1, and
a copy through the inverter ``rebuffer654`` enters it on A2, so both inputs
carry one signal. The router took 34.2 ps off the gate's early delay from
B1 (32.5 ps after the 0.95 derate), and the model's hold figure came out
33.5 ps below the netlist's:

==================================  ===========  ===============  ===========
ss_100C_1v60, revision A            netlist,     router,          router,
                                    OpenSTA      together (F2)    one by one
==================================  ===========  ===============  ===========
a32o delay, B1 rising to X (ns)     0.2862       0.2537           0.2862
hold time at the register (ns)      -0.1972      -0.1958          -0.1971
hold constraint of the pin (ns)     -0.0252      0.0083           -0.0254
``ring_in_valid`` hold slack (ns)   0.4915       0.4580           0.4918
==================================  ===========  ===============  ===========

The constraint is that of a falling input with a slew of 0.052 ns at the
pin, against a ``ring_clk`` slew of 0 at the port, as the wrapper gives
both, and the slacks are those of the check, with the model in the two
router columns. Both slews lie inside the table's index, and the clock
arrival (1.064 ns) and slew (0.139 ns) at the register agree within 0.5 ps
between the router and OpenSTA, so neither the driving cells, the corners
nor the table's range played a part. The same effect gave 16.7 ps at tt and
8.0 ps at ff, and 4.4 ps at ss and 6.6 ps at ff in revision B. Timed one by
one, the hold figures of ``ring_in_data`` rose by up to 7.5 ps
(``ring_in_data[26]`` at ss in revision A), every other setup and hold
figure moved by 1.9 ps at most, and no arrival or insertion changed.

The router's own final netlist (``6_final.v``) leaves out the antenna diodes
that the final DEF and the extraction hold, 32 in revision A and 30 in
revision B, on nets such as ``ring_clk`` and ``scan_in[5]``. Timed with it
in place of the views' netlist, the worst differences grow to 18.1 ps in
revision A (``scan_in[5]`` setup at ss) and 16.4 ps in revision B
(``ring_out_data[15]`` late arrival at ss). They stay within the tolerance,
but only by 1.9 ps, so a top that times the block flat must take the views'
netlist.

``make model-check-bad`` runs the check on two bad inputs, and the check
must fail on each on its figures alone:

=====  ==========================================  ============================================
case   bad input                                   result
=====  ==========================================  ============================================
1      revision A's ss model timed at ff           631 figures outside, worst -4.366 ns
                                                   (``ring_in_data[21]`` setup)
2      the block's crossing exceptions read at     208 figures outside, worst -37.453 ns
       the top in place of the top's, at tt        (``ring_in_data[24]`` setup), and the hold
                                                   checks of all 97 timed inputs lost
=====  ==========================================  ============================================

Revision B's netlist against revision A's model at ss, run once by hand,
fails on 624 figures, with the insertion of ``clk`` 35 to 75 ps apart.
Not checked: the shift mode, and a top whose loads or slews at the pins
differ much from the wrapper's registers.

Pin antennas
^^^^^^^^^^^^

Every input port drives one port buffer, and ``ring_clk`` (and in revision A
``ring_in_data[4]``) also carries a ``sky130_fd_sc_hd__diode_2`` of
0.4347 um2. No output port reaches a gate inside the block, so an output's
only figure is its driver's diffusion. Most inputs meet a gate of 0.159 um2
(93 of 115 in revision A, 107 in revision B), and ``clk`` has the largest,
4.608 um2. With that common gate and no diode, the side-area ratio of 400
allows about 90 um of top wire on met1 or met2 and 40 um on met3 or met4
before the top needs a bridge or a diode.

The block's wiring from a pin to its gate or driver mostly stays on the
pin's layer or below. On some pins it climbs to met3 or met4, for instance
where the block's router bridged a long wire (``ring_in_data[12]`` of
revision A), and the gate or diffusion then joins the pin only once that
layer is made.

===========================================  ============  ============
pins of run F2                               revision A    revision B
===========================================  ============  ============
inputs, gate joined on the pin's layer       103 of 115    106 of 115
inputs, gate joined on met3 or met4 only     12            9
outputs, driver joined on the pin's layer    99 of 109     97 of 109
outputs, driver joined on met3 or met4 only  10            12
===========================================  ============  ============

The abstract command states each area with ``LAYER`` set to the joining
layer, and its figures agree with the final DEF on every pin of both
revisions. The router reads them layer by layer. OpenROAD's antenna check
takes a pin's largest area on every layer, so it counts a gate under a top
wire that the block joins only above it, and diffusion that is not yet
joined.

The views step therefore writes each signal pin's model again
(``scripts/views/pin_antennas.tcl``) from the final DEF, with the same
figures on met1 to met5, so that both readings give the same check:

- Where the block joins a gate, the model is the block as seen from the
  lowest layer that joins one. It states those gates, the diffusion joined
  by that layer, and the pin's partial metal and cut areas from that layer
  up. The wiring below that layer reaches no gate of the block, so its
  partial areas are left out (58 statements in revision A, 33 in B).
- An output states only the diffusion joined on the pin's own layer or
  below, because only the top's gates are at risk, so 10 outputs of
  revision A and 12 of B state none.
- The cumulative ratios of the abstract command are kept.

The step stops if the areas that a pin states differ from what its wiring
reaches, or if a pin has an antenna statement that the step does not take.
The model is safe for the block's gates on every layer. Below the layer
that joins the gate it is pessimistic, because it shows the top a gate that
the block has not joined yet. A top gate that shares an input net and is
wired to it below that layer is not shown the block's metal there, nor the
diode of ``ring_clk`` or ``ring_in_data[4]`` below met4.

Trial top
^^^^^^^^^

Each revision's abstract is placed and routed in a trial top of the
project's own (``make top-trial REVISION=a``, or ``b``). The top reads
only that revision's LEF and a netlist that ``scripts/top/top_netlist.py``
writes from the LEF's pins, in which every signal pin of ``santee_pcd`` is
wired to a port of the same name. The block is fixed at (120, 150) um in a
die 240 um wider and 300 um taller than the block, so that its south edge
lies on the top's strap grid. Each port is placed on the die edge facing its
pin, on the pin's layer and track. The top's tracks are shifted by the
block's origin, so every pin lies on a track and every route is one straight
wire. The routes use met1 to met4.

The top's grid has met5 straps 3.2 um wide on the block's pitch and offsets
across the whole die, and met4 straps 1.6 um wide on a 30 um pitch beside the
block only. pdngen leaves the block's area free of its straps on met5 as on
the layers below, and ends each strap at its last met4 via, so its straps
stop 15.7 to 29.2 um short of the block and the block's supplies are cut
off. The trial therefore draws every met5 row across the die after
pdngen, and a top that builds its grid with pdngen must do the same. The VSS
row at the block's south edge lies half over the block, where the block
draws nothing on met5. The block's GDS holds on met5 only its 27 straps in
revision A and 24 in revision B, each the full width of the block.

After the detailed route the trial checks antennas. If a net violates, it
adds bridges (``repair_antennas -jumper_only``) and routes again, at most
twice. The top has no rows for diodes, so a violation that only a diode
cures stays.

The trial passes only if the routed database shows all of the following:

- the router leaves no violation and the design rule check finds none;
- the antenna check finds no violating net;
- every block pin is joined to its port by metal;
- no signal wire or via lies on met5, or over the block's obstructions
  outside the net's own pin;
- the block is fixed with its south edge on the 150 um grid, and no met4
  strap lies over it;
- every VDD and VSS strap of the block has a top strap of its own net on it,
  and no strap of the other net crosses it.

``make top-check`` reads the routed DEF back in OpenROAD and repeats these
checks, with OpenROAD's design rule and antenna checks in place of the
router's. The views of release 1.0 (runs TOP-A and TOP-B) and of run F2
passed the checks without antennas. With the views rebuilt from run F2's
layouts with the pin antenna models, both revisions pass with these
figures, and runs F3 and F4 repeat them on their own views with 224 nets, 0
open, 0 router, design rule and antenna violations on each revision:

=====================================  ======================  ======================
                                       revision A              revision B
=====================================  ======================  ======================
top die (um)                           3,523.48 x 2,361.76     3,523.48 x 2,149.60
signal nets routed, open               224, 0                  224, 0
router violations, design rule check   0, 0                    0, 0
antenna nets, router and OpenROAD      0, 0                    0, 0
antenna repairs                        none                    none
shapes over the block's obstructions   0                       0
signal wire length (um)                29,417                  29,416
nets routed above the pin's layer      117                     118
VDD, VSS straps joined                 14 of 14, 13 of 13      12 of 12, 12 of 12
met4 to met5 vias, VDD and VSS         332, 216                318, 209
run time with 4 threads (s)            1.0                     0.4
=====================================  ======================  ======================

The pins lie at the block's edges under the obstruction that covers the
whole die. The router reaches each pin from outside the block, and
OpenROAD's own router, run on the same script, finds a planar access to
every pin and also leaves no violation (29,438 um in 7.3 s). A pin away from
the edge would not be reachable. ``make top-trial-bad`` moves one pin 20 um
into the block in a copy of the abstract (``clk`` in revision A,
``event0_valid`` in revision B). The router then runs its wire through the
obstruction, with 4 and 1 violations, and the trial fails on that net's
shapes over the obstruction. ``make top-check-bad`` takes the route of
``clk``, and the met5 rows that cross the block, out of copies of the routed
DEF, and the read-back check fails on each. ``make top-trials`` runs all of
these for both revisions.

Every top wire here runs 120 to 150 um to its pin, beyond what a gate of
0.159 um2 allows without a diode, so the router bridges the wire of every
input except those whose diode or gate of 0.495 um2 or more allows the whole
wire (6 of 115 in revision A, 5 in revision B). With the views of run F2 it
left 7 more inputs of revision A and 5 of revision B unbridged, all on pins
whose gate the block joins on met3 or met4 only. The router's check, run by
hand, passed them, while OpenROAD's found a side-area ratio of 422 to 1,206
on them, and ``check_top.tcl`` run by hand on those DEFs fails on exactly
these nets. With the new models the router bridges them too, on 117 and 118
nets against 110 and 113 before.

=========================================  ============  ============
nets violating antenna rules               revision A    revision B
=========================================  ============  ============
F2 views and route, OpenROAD               7             5
F2 views and route, router                 0             0
new views, F2 route, either                7             5
new views and route, either                0             0
=========================================  ============  ============

``make top-trial-bad`` also removes the diffusion of ``ring_clk`` from a
copy of the abstract. The block's 193 um2 of met4 on that pin then gives a
side-area ratio of about 1,210, which no bridge cures, and the trial fails
on ``ring_clk`` alone. The router's check counts the partial areas of a pin
and OpenROAD's leaves them out, so only the trial sees this copy fail. In
the copies with a pin moved into the block, the first detailed route left
108 nets of revision A and 110 of revision B violating, and the bridges of
the repair cured all of them but one net of revision A.

Not checked: timing through the top, the top's own supply drop, a top with
standard cells beside the block, where a repair could add diodes, and a top
gate that shares an input net with the block.

SRAM models
-----------

The sky130 SRAM macros have a typical Liberty view only. The constraints
derate its arcs by 10% at every corner, so every timing and power figure that
involves an SRAM is an estimate, the insertion delay at the SRAM clock pins
and the static drop included. Port paths do not pass through an SRAM,
because every port is registered next to its pin.
