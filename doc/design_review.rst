Santee-PCD design review
========================

The plan was reviewed against the requirements before design work, and each
finding below was shown by a failing case. Findings 13 to 16 come from a
second review of the revised plan, 17 and 18 from the reference model
written for the bench, 19 to 23 from a review of the first full pass,
24 to 30 from a review of release 1.0, 31 to 37 from a review of
release 1.0.1, 38 to 44 from a review of release 1.0.2, and 45 to 47 from a
review of the memory clock gating of release 1.1, which worked cases of read
capture, forwarding, the sweep, reset, scan and the insertion cap through the
plan and the RTL. Findings 48 to 50 come from a review of release 1.1, and 51
to 56 from a review of the spare cells, which worked through the plan and the
first layouts with spares a fix beside the binner's forwarding, a fix at the
east outputs, a fix in the ``ring_clk`` domain, scan shift and the flush, the
clock tree and the insertion cap, and revision B's proofs against revision A.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Forwarding matched the height bin only, so the first event of a new
       column on the bin hit last in the old one took the old column's
       incremented count.
     - serious
     - Forwarding compares the voxel (bank, lane and bin) against every
       counting write in flight, newest first, and never against a discard or
       close word.
     - ``+test=voxel``, ``+test=workload``
   * - 2
     - A previous-column label resolved before a merge stayed stale, so the
       loser was merged again and its photons counted up to three times.
     - serious
     - On each merge the loser is replaced by the survivor in the held
       previous labels, the look-ahead and every alias entry.
     - ``+test=labels``, assertion that no alias points at an alias
   * - 3
     - No record tied a merged label to its survivor, so a freed and reused
       label could not be traced by the surface finder.
     - serious
     - A merge record (loser, survivor) is emitted in the closure phase,
       after the column's bin records.
     - every bench run, ``+test=labels``
   * - 4
     - With every bin above threshold the mean never moved, and after a reset
       with a zero floor every bin was signal from the start.
     - serious
     - Lock release at the column end (see 13). ``FLOOR`` resets to 20 and is
       the first threshold after a core reset.
     - ``+test=background``, ``+test=resets``
   * - 5
     - Configuration taken at a delayed sweep start changed the offset in the
       middle of a column, and column 0 after a reset used the reset offset.
     - serious
     - The offset is taken when a close word is accepted and when
       ``event{b}_ready`` first rises. ``K`` and ``FLOOR`` are taken at the
       beam's own sweep start. Ready waits for the clear and one
       configuration copy.
     - ``+test=config``, ``+test=ring``, ``+test=resets``
   * - 6
     - Under backpressure a never-stalling pipeline formed densities from
       partial windows, and a consumer pairing the two streams could deadlock.
     - serious
     - One advance enable (see 14). Bins in the window count as in flight.
       The two streams must be drained independently.
     - ``+test=backpressure``
   * - 7
     - A registered ready cannot refuse only a close word, so holding it low
       per sweep cost throughput and leaving it high took a close too early.
     - moderate
     - The close word is taken and held in the input stage, ready falls the
       cycle after, and a one-entry skid buffer takes the word of that cycle.
     - ``+test=workload`` (``events_per_cycle`` 1.0000),
       ``+test=short_columns``
   * - 8
     - Stitching revision B again by location changed the chains, so
       equivalence to revision A failed or lost the scan outputs.
     - serious
     - The frozen netlist is revision A's after stitching. Revision B is
       placed from it and proved equal with ``scan_en`` free.
     - equivalence of revision B, scan flush on both revisions
   * - 9
     - Met4 straps at 150 um per net left a 60 um gap or the east strip with
       one net, so rows there had a floating rail.
     - serious
     - Met4 pairs at about 27 um, met5 on the top's 150 um pitch, and a
       scripted met4 pair in every gap and edge strip that holds rows.
     - sign-off grid check, floorplan check script
   * - 10
     - Closure records made the minimum column length grow with the table
       depth, beyond the length first assumed.
     - moderate
     - The minimum is derived at depth 48 (1,256 cycles, 1,300 words) and
       stated for every depth.
     - ``+test=workload``, ``+test=min_column``
   * - 11
     - Revision B's height taken as 43/48 of revision A's gives 47.8%,
       because taps scale with the free area.
     - moderate
     - Revision B's height comes from its own tap count at 48.0%, and its
       aspect follows from the fixed pins.
     - utilization script on revision B
   * - 12
     - The plan listed utilization, clock latency, skew and the routing top
       layer as unmeasured, but the sign-off command measures them, latency
       and skew over registers only.
     - moderate
     - The top layer is in the limits. The clock script covers every register
       and SRAM clock pin, and the utilization script is checked against the
       command's ``utilisation_pct``.
     - clock script, utilization script
   * - 13
     - Signal bins clipped at the threshold still fed the mean, which rose
       until a broad return fell below threshold and disappeared.
     - serious
     - Only bins with D <= T update the mean. If fewer than half the bins are
       at or below T, the mean is raised once at the column end.
     - ``+test=background``
   * - 14
     - Capture registers loaded every cycle while the window moved only on
       issue, so a pause lost the bin just read.
     - serious
     - The pipeline advances on read-data arrival, and the capture registers
       load only for a read.
     - ``+test=backpressure``
   * - 15
     - How a bin next to an overflow-labeled bin is labeled was not
       specified.
     - moderate
     - The overflow label counts as no component. It is never inherited or
       merged.
     - ``+test=overflow``
   * - 16
     - Photon count and column span wrapped in normal operation on a steady
       surface.
     - serious
     - A 20-bit count and a 10-bit span, both saturating, merges included.
     - unit bench of the grower and component table (``make units``),
       because the top-level bench cannot reach saturation in its time budget
   * - 17
     - With ``K`` and ``FLOOR`` at 0 the threshold is 0, and a release toward
       T left the mean, and so the threshold, at 0 for good.
     - moderate
     - The release aims at T + 1 and rounds up, so the threshold climbs by
       about one every 13 columns even then.
     - ``+test=background`` (``K`` and ``FLOOR`` at 0 through a core reset)
   * - 18
     - A component created in a sweep that absorbed an older one kept the
       older span and missed the current column.
     - moderate
     - A component stops counting as new when it absorbs one that is not new.
     - ``+test=labels``, unit bench of the grower
   * - 19
     - In the shift mode the paths between ``clk`` and ``ring_clk`` were
       bounded by a maximum delay that ignored clock latency, with no hold
       check, although both clocks come from the tester's shift clock and the
       chain passes from one to the other through its lockup latch.
     - moderate
     - The shift mode times the crossing as synchronous with propagated
       clocks. Only the 68 D pins where the functional crossings enter
       ``clk`` registers keep a hold exception from ``ring_clk``
       (synchronizer first stages and the configuration bundle, which miss
       hold by up to 0.23 ns against the longer core tree and carry data only
       with ``scan_en`` low).
     - sign-off timing of the shift mode; lockup latch paths in the run
       record *Sign-off, revision A*
   * - 20
     - ``scan_en`` was a case-analysis constant in both modes, so no mode
       timed its net from the port to the scan select pins.
     - moderate
     - ``scan_en`` is left free in the shift mode and timed with its 40%
       input budget at 50 ns. ``test_mode`` reaches only the three reset bypass
       multiplexers and stays a constant.
     - sign-off timing of the shift mode; worst ``scan_en`` paths in the run
       record *Sign-off, revision A*
   * - 21
     - No test measured the label latency that the requirements bound to 12
       cycles after the sweep reads a bin.
     - moderate
     - A bound check, bound into the design in the simulator, measures every
       record of every bench run. The worst is 10 cycles.
     - ``make latency``, and ``make latency-bad`` with the bound at 9
   * - 22
     - Revision B's layout predated the smaller clock gate groups and kept
       the clock-pin slew fault of revision A's layout C2.
     - serious
     - Revision B is rebuilt with the flow as it stands, from revision A's
       stitched netlist.
     - sign-off of revision B
   * - 23
     - CI time was not recorded, and the bench ran over the sign-off
       command's 40-second advice.
     - minor
     - CI prints each step's time, and a clean-clone run is recorded in
       the run record *CI on a clean clone*. The bench now drives its inputs at the falling edge,
       which saves about 6%. The rest of its time is spent in the RTL's own
       assertions, so it stays at 41 to 49 s in the sign-off command.
     - ``make ci`` on a clean clone
   * - 24
     - The static drop was analysed with every met5 strap fed along its
       whole length. No top can feed the block so, because met5 is the top
       metal and the top's met4 straps end at the block's edge, so the
       release figure of 0.145% was optimistic.
     - moderate
     - Each configuration includes feed points at both ends of every met5
       strap, written from the final DEF. The drop is 0.72% on both
       revisions, against the specification's 3%.
     - the sign-off command's ir check, ``make supply-sources-check`` (a
       stale feed file), ``make supply-sources-bad``
   * - 25
     - Fed at the strap ends, the two-cut via4 arrays where met5 lands on
       the rings of an SRAM beside the west or east edge carried up to
       135% (revision A) and 111% (revision B) of the via4 limit at 100 C,
       with the currents scaled to ff, because the analysis draws each
       SRAM's current at one point and a 1.74 um ring side takes only two
       cuts.
     - serious
     - Every crossing of a met5 strap with an SRAM ring is widened on met4
       towards the macro's edge and takes one via4 array over ring and
       widening. The run-time SRAM LEF drops the thin met4 obstructions that
       the widening crosses, where the macro's GDS draws nothing.
     - ``make current-density-all``, ``make current-density-bad``, the
       sign-off command's drc, lvs and ir checks on the widened grid
   * - 26
     - The timing models had never been compared with the block. Read at a
       top, the block's own crossing exceptions take in the model cell
       through ``all_registers``, so all 97 timed inputs lost their hold
       checks and ``ring_in_*`` was bounded by 12.2 ns. With ``read_spef -path``
       alone the port nets were timed without their wires, and the router's
       own final netlist lacks the 32 and 30 antenna diodes of the layouts.
     - moderate
     - The top reads ``constraints/santee_pcd_top_exceptions.sdc``, which
       names only the instance's reset pins. The check compares every port
       of both revisions at the three corners within 20 ps, with the port
       nets' extraction read at the wrapper's level and the views' netlist.
       On the widened grid of release 1.0.1 one hold figure of revision A
       (``ring_in_valid`` at ss) is 33.5 ps apart, the model on the
       pessimistic side, and stays open.
     - ``make model-check-all``, and ``make model-check-bad`` (slow model at
       the fast corner, and the block's exceptions read at the top)
   * - 27
     - The abstract had only been read back. Placed in a trial top, pdngen
       left the block's area free of its met5 straps, although the block's
       VDD and VSS pins are met5 straps, and ended each strap at its last
       via, 15.7 to 29.2 um short of the block's edges, so both of the
       block's supplies were cut off from the top's grid.
     - moderate
     - The trial top draws every met5 row across the die after pdngen, on
       the block's strap pins, and the integration notes require a top to do
       the same.
     - ``make top-trials``, strap check of both revisions, and ``make
       top-check-bad`` with the rows taken out
   * - 28
     - The shift mode dropped hold from ``ring_clk`` to the D pin of every
       ``clk`` register, about 9,000 pins, so a new path from the register
       ring into the core would have been hidden.
     - minor
     - The exception names the 68 D pins where the functional crossings
       enter the core. No other ``clk`` register is reached from
       ``ring_clk``, and the integration notes tell ATPG to mask these
       captures.
     - sign-off timing of both modes (runs T5-A, T5-B)
   * - 29
     - The documents gave 68.5 mW as the SRAMs' power. That adds the SRAM
       view's 36.5 mW and the specification's 4 mW per SRAM, which is set
       for the static drop and overlaps the view's figure.
     - minor
     - The README, the integration notes and the records give the two
       apart, with the power of each group, and the chip's budget takes the
       total without the allowance (72.8 mW on revision A in run F3).
     - ``make power-groups``, and ``make power-groups-bad`` with a cut line
   * - 30
     - Seven mutants survived the sign-off mutants check: look-ahead slot 11
       (7), the second free entry (14), the photon count saturation (17),
       three lost resets (90, 92, 93) and the offset bundle reloading while
       its request is outstanding (109).
     - minor
     - None in the RTL. Slot 11 is never reached, because the look-ahead
       holds at most 7 labels, and two allocations are never one cycle
       apart. A lost reset on a flop whose next state is 0 in reset is
       cleared by the first clock edge, and 90 and 92 show only from an
       unknown start. The offset bundle is sampled before the next ring
       edge, so the core sees at most a newer value within the follow time.
       The count saturation needs 1,048,576 photons in one component, beyond
       the bench's time. 7, 14 and 93 change no output and stay survivors.
     - unit benches of the grower and the register ring, the four-state
       reset check, each planted as a fault that the sign-off command's
       faults check runs (17, 90, 92, 109)
   * - 31
     - Revision B's clock-pin slew at tt reached 153 ps on the 6 registers
       of one clock gate copy (run F2). The copy script bounded each group
       by count and span alone, and that group's net carried 48.8 fF. Revision
       B's tap trees held 916 clock buffers against revision A's 620.
     - serious
     - Each group's estimated load, clock-pin capacitance plus 0.25 fF per um
       of half perimeter, is held to 40 fF for ``sdlclkp_4``, 132 ps in its
       tt table. The tree builder's buffer count moves by several hundred
       cells with small moves of the sinks on both revisions, and no trial
       bounded it, so the spread stays listed.
     - sign-off ``clocks`` of both revisions, the clock check's slew figure
       at every corner (run F3)
   * - 32
     - Revision A's timing model was 33.5 ps more pessimistic than the
       netlist at ss on ``ring_in_valid`` hold (run F2).
     - moderate
     - The router that writes the models timed two inputs of one gate that
       carry one signal as switching together. The views write the models
       with that setting off, so that they time gates as OpenSTA does.
     - ``make model-check-all``, with its two bad inputs
   * - 33
     - The sign-off DRC ran without the kit's density rules.
     - minor
     - ``[decks] density = true`` in both configurations. Every metal is far
       under the deck's bounds, and the integration notes give each layer's
       density. Every metal's whole-die density is also under the 35%
       window minimum of the kit's windowed density script, which sign-off
       does not run, so a top that runs it will flag the block's area. This
       is listed, not fixed.
     - sign-off ``drc`` of both revisions (runs D-A, D-B, F3)
   * - 34
     - Equivalence stopped at revision A's placed netlist, so the clock gate
       copies were proved only with ``scan_en`` low, and 13 compare points
       of the command's ``rtl`` check rested on random simulation.
     - moderate
     - ``make signoff`` proves revision A's routed netlist equal to its
       placed netlist with the scan ports compared, and runs the
       RTL-to-placed proof, so the chain reads RTL = A placed = A routed = B
       routed. The integration notes give the proof of each step.
     - ``make equivalence-route``, and ``make equivalence-route-bad`` with
       one gate changed
   * - 35
     - The four-state reset check printed ``XCHECK PASS`` after an RTL
       assertion had failed, while its exit code was 1.
     - minor
     - The rule takes the verdict from the exit code, the log's error lines
       and the bench's own line, and appends it to the log.
     - ``make xcheck-bad`` on a copy of the RTL with the binner's
       input-valid reset removed
   * - 36
     - OpenROAD's antenna check flagged 7 (A) and 5 (B) nets of the trial
       tops, at pins whose abstract gave the gate area on met3 or met4 only,
       and the trial tops did not judge antennas.
     - moderate
     - The abstract gives every signal pin's gate and diffusion areas on each
       layer from met1 to met5, from the block's wiring, and stops when they
       differ from it. The trial tops check antennas after routing and fail
       on any violation.
     - ``make top-trials``, with a copy of the abstract without
       ``ring_clk``'s diffusion area
   * - 37
     - Finding 29 gave 70.6 mW without the SRAM allowance, from no named
       run, where the README gave 69.8 mW from run F2.
     - minor
     - Every power figure in the documents names the run that made it (run
       F3 for this release).
     - reading of the README, the integration notes and the records
   * - 38
     - The README had no table of releases with their commits, dates,
       verdicts and the limits each was judged under.
     - minor
     - The README lists every release. Releases 1.0 to 1.0.2 were judged
       without the power goal, so ``signoff lock`` fails at their commits
       against the current lock, while ``make`` there still rebuilds their
       layouts and figures.
     - reading of the README
   * - 39
     - Both revisions drew over 100 mW under the workload (104.8 and 102.2
       mW in run F3) against the 88 mW that one slice of three may take. The
       SRAM view charged 36.5 mW on the macros' clock pins, which toggled
       every cycle whether or not the port was selected.
     - serious
     - Each memory port has its own clock gate, enabled from a register
       loaded with the port's select for the next cycle (specification,
       section "Memory clocks"). The read capture stays on the free clock.
     - sign-off ``power`` of both revisions; wrapper assertions that every
       access finds its enable set; the sweep's unit bench checks each
       announcement
   * - 40
     - The tree builder's cell count under the tap nets moved by several
       hundred cells between builds of one netlist (A 620 to 784, B 672 to
       916, with 245 to 454 ``clkbuf_16``), and the clock power with it
       (14.4 to 19.0 mW). Gate copies that repair sized down to
       ``sdlclkp_1`` were not budgeted.
     - moderate
     - See the specification, section "Clock tree", for the builder's
       settings derived from the load and the slew limit, and the runs of
       release 1.1 for the counts.
     - clock script and sign-off ``clocks`` and ``power`` on both revisions
   * - 41
     - The share of flops behind a clock gate and the enable duty of the
       large groups on the free clock were not known. Each output buffer's
       480 storage flops loaded in no cycle of the workload.
     - moderate
     - The groups' duties were measured in the workload (record of release
       1.1). The output buffers' storage is gated by its write. Smaller
       groups with low duty stay on the free clock and are listed with their
       estimated saving.
     - ``+test=workload``, ``+test=backpressure``, unit bench of the output
       buffer
   * - 42
     - The grower's look-ahead queue held 20 labels where no input sequence
       needs more than 7, so a mutant on slot 11 survived.
     - minor
     - The queue holds 7 labels, the bound that the sweep's fixed pipeline
       gives (specification, section "Label grower and component table").
       An assertion and an induction proof hold it.
     - ``make lookahead``, ``make lookahead-bad`` with a bound of 6, grower
       unit bench at a queue peak of 7
   * - 43
     - The component table searched for a second free entry for an
       allocation in the next cycle, which never comes (mutant 14 survived).
     - minor
     - The table offers its registered lowest free entry. Assertions check
       that two allocations are never one cycle apart and that every
       allocation takes a free entry.
     - grower unit bench with allocations two cycles apart, top-level bench
   * - 44
     - The kit's windowed density script (700 um windows, 35% to 60% on li1
       and met1 to met4) had not been run on the block.
     - minor
     - It is run on both revisions' final GDS by ``make density-windows``,
       and the integration notes give each layer's lowest and highest window
       and what a top's fill must add.
     - ``make density-windows`` on both revisions, with a missing GDS as
       the bad input
   * - 45
     - Nothing checked that an announcement was no wider than the port's
       use: a read announcement stuck at 1 in the binner or the sweep, or a
       wrapper enable stuck at 1, passed every bench and only cost power.
     - minor
     - The binner's unit bench checks that each announced read is issued or
       forwarded and each announced write is made, and the sweep's that each
       announced read is issued unless credit holds it and that the running
       sums' port clocks follow their announcements.
     - ``make units``; the three stuck-at-1 copies fail it
   * - 46
     - The saving was sized from the chip selects, but forwarded voxels open
       a count bank's read clock without a read (about 25% more read edges
       than selects in the workload), and credit stalls keep four read
       clocks open.
     - minor
     - Both widenings are stated in the specification. The saving is taken
       from the sign-off power run, not from the selects.
     - sign-off ``power`` of both revisions
   * - 47
     - Each SRAM clock pin now sits behind a gate, about 0.36 to 0.41 ns at
       ss with OCV, on top of the 2.9 ns that the pins had in release 1.0.2,
       and the flow does not bound the wire from a port's gate to its pin.
     - moderate
     - The cap of 3.5 ns holds while a port gate's load stays under about
       60 fF. The clock script measures every SRAM clock pin on the final
       layouts at each corner.
     - ``make clock-check`` at every corner on both revisions
   * - 48
     - In run F4 a picture target started from another checkout, with its
       layout folder set to F4's build, rewrote F4's stage stamps, and
       revision B's floorplan and chain checks then failed on the rebuild
       that followed (run G5 repeated them).
     - serious
     - Targets that only read a layout (pictures, reports, power groups,
       density windows, the clock scripts, the views' read-back and the
       checks of chains, pins and equivalence) name no layout file as a
       prerequisite. They read the final files and first recompute every
       stage's stamp from the checkout, failing when the folder's stamps
       differ.
     - ``make layout-stamps-bad``: a changed, a missing and a stale stamp
       each fail the check
   * - 49
     - The current-density check scaled the tt currents to ff by 1.06, a
       ratio measured in release 1.0, although release 1.1 moved most of the
       clock power (memory ports gated, tree resized).
     - minor
     - The ratio is measured again on the layouts of each release by the
       sign-off command's power check at tt and ff, and the larger of the two
       revisions' ratios is used.
     - ``make current-scale`` on both revisions, then
       ``make current-density-all``
   * - 50
     - Revision A's latest clock sink in run F4 is an SRAM clock pin at
       3.174 ns at ss, 0.33 ns under the 3.5 ns cap, where release 1.0.2 had
       2.867 ns, and no figure said where the 0.3 ns came from.
     - moderate
     - The path is traced stage by stage (trunk, balance delay, tap, tree,
       memory port gate, wire). Most of the rise comes from the balance step's
       target rising with a deeper tree under the latest tap, and from the SRAM
       tap's delay cell landing past that target after routing, not from the
       gate's placement. The cap is measured on every layout with the spares.
     - ``make clock-path`` and ``make clock-check`` at every corner on both
       revisions
   * - 51
     - Revision B's west side pins reach past the spine into the strip beside
       the north macros: on the first layout with spares the top pins' input
       buffers stood 506 um from every group, over the 400 um reach.
     - serious
     - The west and east columns' middle groups stand a quarter of the side
       pin span in from its ends, in both revisions, so the names and the
       count stay equal.
     - ``make check-spares`` on both final layouts (``make signoff``) and on
       revision A's placed layout (CI)
   * - 52
     - The floorplan check counted the 72 spare flops as flops without a scan
       input and failed every layout with spares.
     - serious
     - A plain flop passes only when it is in the insertion's list and every
       input is on its group's tie net, driven by the group's tie.
     - ``make check-floorplan`` (CI, ``make signoff``) and
       ``make check-floorplan-bad``: a spare flop cut from its tie and a list
       without one flop both fail
   * - 53
     - The reach took both legs of a fix's wire as driven by a spare, but the
       leg into the group is driven by the net's own cell, and a ``nor3_1``
       180 um from its group gives a 1.77 ns transition at ss.
     - moderate
     - The plan states each driver's reach (200 um for ``nand2_1``, 100 um
       for ``nor2_1``), and a fix on such a net takes its signal from a
       stronger point of the cone or a nearer group.
     - the sign-off command's ``electrical`` check on every fix, the trial's
       included
   * - 54
     - The slack figures behind the reach were taken with ideal clocks.
     - minor
     - They are taken again with propagated clocks and the sign-off
       extraction: lower quartile 3.20 ns, median 6.45 ns.
     - ``make spare-plan``
   * - 55
     - No rule said which leaf a spare flop's clock may come from, and some
       leaves near the groups have no transition margin or arrive outside the
       port registers' band. The plan also placed the ``ring_clk`` tree in the
       south channel, where most of its registers are not.
     - minor
     - The integration notes state the rule (same clock, tt transition under
       150 ps after the change, the port band for a port register), and the
       specification places the ``ring_clk`` registers.
     - the trial's sign-off ``clocks`` and ``electrical`` checks, and
       ``make clock-check`` on its layout
   * - 56
     - A fix that adds a path from a ``ring_clk`` register into a ``clk``
       register misses hold in the shift mode, as the existing 68 do.
     - minor
     - The fix adds its capture pin to the shift constraints' list of those
       endpoints, with its reason, and ATPG masks it.
     - the fix's own sign-off ``slack`` in the shift mode
