Release 1.2
===========

Release 1.2 puts spare cells into the base layers of both revisions, so that
a late fix changes only mcon, met1 to met4 and their vias, and tries such a
fix on revision A. The RTL stays frozen at ``1e12719``, and the function, the
locked bench and the locked limits are unchanged, the 88 mW power goal
included. F5 is its recording run and F6, a whole ``make signoff`` at a
later commit under the release bars, its release run; E1 is the trial ECO,
E2 the recording run of the trial's sign-off and E3 its plain run.

Spare cells (layouts D1 and D2)
-------------------------------

The plan (specification, section "Spare cells") takes the group mix from
the functions that revision A's routed netlist uses most, the 400 um reach
from the endpoint slack at ss and the reach of spare and weak drivers, and
the grid of 36 groups from the macro pitch. ``make spare-plan`` prints both
figures: on run F4's revision A at ss with the sign-off extraction and
propagated clocks, the lower quartile of the endpoint setup slack is
3.20 ns and the median 6.45 ns, over 28,175 endpoints.

Layout D1 placed the groups on the grid with both middle rows of every
column in the spine. Revision A came to 43.34% and its farthest logic cell
lay 383.4 um from a group, but revision B failed the spare check: 24 logic
cells, the input buffers of the top west pins and four inverters beside them,
stood 400 to 506 um from every group, because revision B's north macros start
at 1,240 um while the west pins reach 1,400 um. A whole sign-off of revision A
on D1 (``signoff run``, 31 passed, DRC 3,700 s) gave SIGNOFF PASS, with the
spares' equivalence, LVS and DRC clean.

The west and east columns' middle groups now stand a quarter of the side-pin
span in from its ends. In layout D2, which F5 rebuilt byte for byte (final
DEF checksums 8b7a637bed42 for A and a087ce022c59 for B), both revisions
pass the spare check with their farthest logic cell 375.3 um from a group
(``port_input_*`` at the west pins, 629.7 um up). The sign-off command's
``frozen`` and ``equiv`` checks of revision B against revision A passed on
D2, and so did the project's floorplan, spare, chain, flush and
placed-design checks with their bad inputs, and the proofs of revision A's
placed netlist against the RTL and of revision B's against revision A's
stitched netlist. The proof of revision A's routed netlist against its
placed netlist was not run on D2 (see "Whole run F5").

=================================  ===============  ===============
figure (D2, equal to F5)           revision A       revision B
=================================  ===============  ===============
groups, cells, area                36, 576,         36, 576,
                                   6,486 um2        6,486 um2
spare area over logic cell area    1.20%            1.21%
utilization with spares            43.49%           48.25%
utilization without spares         43.39%           48.14%
release 1.1 (F4), no spares        43.24%           48.25%
farthest logic cell from a group   375.3 um         375.3 um
=================================  ===============  ===============

The spares add 0.10 points in revision A and 0.11 in revision B. The rest
of revision A's rise is the repair at global route, which sized 2,811 cells
(2,722 up) on paths that met, against 1,582 (997 up) on D1, and took the
cell area from 608,776 um2 after the tree to 618,900 um2 (D1: 607,506 to
608,751 um2). Revision B's repair shrank instead. The floorplan check's ceilings are 43.5% and 48.5%, so
revision A has 0.01 points left: a change to revision A's placement should
be judged at global route against that ceiling.

Review of the spare cells
-------------------------

A review with no part in the plan worked through it, on layout D1, a fix
beside the binner's forwarding (``u_binner0.s2_forward_newest``, from group
12), a fix at the east outputs (groups 17 and 26), a fix in the ``ring_clk``
domain (groups 4, 12 and 13), scan shift and the flush, the clock tree and
the insertion cap, and revision B's four proofs against revision A. Its six
findings are rows 51 to 56 of the design review: revision B's reach (fixed
as above), the floorplan check's scan rule, which counted the spare flops
(fixed, and shown failing on a spare cut from its tie and on a list without
one flop), the reach of weak drivers into a group, the slack figures taken
with ideal clocks, the rule for a spare flop's clock, and a fix's added
``ring_clk`` to ``clk`` path in the shift mode. It found that every proof
between the netlists passes with a whole group deleted from revision B, so
the spare check alone finds a missing spare.

Findings of the release 1.1 review
----------------------------------

**Read-only targets (row 48).** Pictures, reports, power groups, density
windows, the clock scripts, the views' read-back and the checks of chains,
pins and equivalence name no layout file as a prerequisite. They read the
final files through a stamp check that recomputes every stage's stamp from
the checkout and fails on a difference, writing nothing. ``make
layout-stamps-bad`` shows it failing on a changed stamp, a missing stamp and
a changed input.

**Current scale (row 49).** ``make current-scale`` runs the sign-off
command's power check alone at ss, tt and ff on both final layouts and takes
the logic's supply current at ff over that at tt. On D2 (F5's layouts):

==============  ==============  ==============  =========
revision        logic at ss     logic at tt     logic at
                (mW)            (mW)            ff (mW)
==============  ==============  ==============  =========
A               23.02           28.22           32.30
B               23.55           28.89           33.03
==============  ==============  ==============  =========

The ratio of currents is 1.0564 (A) and 1.0554 (B), against 1.0565 and
1.0572 on F4's layouts and 1.056 in release 1.0, so ``CURRENT_SCALE`` is now
1.057. The SRAMs keep 51.7 mW at every corner, since their view is typical
only. With 1.057, the worst current density of run F5 is 58.5% of the limit on
revision A (met4 of the VSS ring of ``u_grower.u_labels.u_macro``) and 46.5%
on revision B (via4 of VDD at the same macro), against 58.7% and 46.4% with
1.06 on F4.

**Clock insertion (row 50).** ``make clock-path`` prints the path to the latest sink
stage by stage, at ss with the sign-off extraction and the constraints' 5%
late derate. On F4, revision A's latest sink is
``u_count_plane0.u_bank2.u_macro/clk0`` at 3.174 ns:

========================================  =====================  ============
stage                                     cell                   arrival (ns)
========================================  =====================  ============
port, driving cell of the constraints     (``clkbuf_8``)         0.108
trunk root                                ``clkinv_16``          0.428
trunk east arm (14 loads)                 ``clkinv_16``          0.820
branch south 2, down the gap              ``clkbuf_16``          1.385
balance delay                             ``clkdlybuf4s50_1``    2.391
tap south 2                               ``clkbuf_16``          2.659
tree leaf                                 ``clkbuf_8``           2.862
memory port gate, 16 um from the pin      ``sdlclkp_4``          3.174
========================================  =====================  ============

In run F3 (release 1.0.2) the same pin came at 2.709 ns and the latest sink,
a gated grower register under tap east 6, at 2.867 ns. The balance step pads
every early tap up to the latest one on placement wires, so the latest sink
lies on the latest unpadded tap or on a padded tap that lands past it once
the wires are routed. Of the 0.307 ns, 0.196 ns is the latest tap getting
later: under tap east 8 the tree builder made one more ``clkbuf_8`` level and
a leaf that drives 20 gate copies (130 fF) at 349 ps, +0.191 ns, and the gate
copies behind it take 0.066 ns more with that transition, while the lighter
trunk arm (14 loads instead of 18, since 81% of the flops now sit behind a
gate) gives back 0.062 ns. The other 0.111 ns is the SRAM tap: its delay cell
grew one size (0.95 ns) to meet the higher target, and the routed wires then
took 0.232 ns off tap east 8's wire-heavy tree but only 0.122 ns off the SRAM
tap's path. The memory port gate adds 0.311 ns to the pin's own stages, and
the lighter tap, leaf and arm give 0.225 ns back; its placement costs 0.3 ps.
The builder's transition aim holds at the registers behind the gates but not
at the gates' inputs (137 of 300 ``clkbuf_8`` over 190 ps at ss). Bounding
the leaf load at gate inputs and a finer balance step would take most of the
0.3 ns back; neither was tried. With the spares in (F5), revision A's latest sink is a grower register at
3.217 ns, behind a gate copy under tap east 2 whose leaf ``clkbuf_8`` drives
17 loads (111 fF), and the same SRAM pin comes at 3.120 ns through the same
stages (delay cell 0.981 ns, gate 0.312 ns). Revision B's latest sink is
2.918 ns. The cap holds with 0.283 ns to spare, and the groups stand clear
of the trunk's cells and at least 141 um from every memory port gate.

Whole run F5
------------

On 2026-12-27 a clean clone of commit ``3082e82`` was made with an empty
build folder under ``/var/cache``, with the locked files beside it, and
``make signoff`` ran with the default ``--record``. A first start at 04:32
stopped at 04:40 at revision B's GDS when the machine's disk filled with
other work's files; those were removed and the run started again from a
fresh clone at 04:45. Both layouts were byte for byte those of D2. The
command gave SIGNOFF PASS on revision A (30 passed) and revision B (31
passed), and the run ended at 07:21.

=============================================  ==================  ==================
figure (sign-off command unless named)         revision A          revision B
=============================================  ==================  ==================
power under the workload at tt (estimate)      79.9 mW             80.6 mW
setup slack at ss, func / shift                +1.449 / +3.051 ns  +1.270 / +2.020 ns
hold slack at ff, func / shift                 +0.123 / +0.123 ns  +0.131 / +0.131 ns
setup slack at tt / ff, func                   +4.136 / +4.621 ns  +4.130 / +4.588 ns
clock insertion at ss, clk / ring_clk          3.217 / 1.909 ns    2.918 / 2.067 ns
clock-pin slew at tt                           121.0 ps            120.5 ps
static drop, VDD                               0.54% (9.7 mV)      0.54% (9.7 mV)
current density, worst (scale 1.057)           58.5%               46.5%
utilization                                    43.49%              48.25%
DRC, LVS, antennas, router                     0, clean, 0, 0      0, clean, 0, 0
=============================================  ==================  ==================

Two project checks of the run failed, both on their own definitions rather
than on the layouts. The proof of revision A's routed netlist against its
placed netlist ended undecided (exit 2) on ``spare_g00_diode_2_0``, because
the router's final netlist leaves out every diode while the placed netlist
keeps the 72 spare diodes: both copies now leave out one-pin diode
instances, and the proof on F5's netlists is EQUIVALENT, with
``equivalence-route-bad`` still finding its changed gate. The timing model
check of revision B failed at every corner on ``clk``'s early insertion
(-62.1 ps at ss, -41.9 at tt, -28.4 at ff), because the netlist's side
counted only registers while the model's tree arcs reach the SRAM clock
pins, and in revision B ``u_count_plane1.u_bank0.u_macro/clk0`` is the
earliest sink. With the SRAM pins counted (commit ``9521460``) every port of
both revisions is within 6.3 ps at every corner on F5's views, and the
check's bad inputs still fail. Both reruns read F5's build from F5's own
clone, checked out at ``9521460``, after ``make signoff`` had ended; the
layouts' stamps passed. Every other project check of F5 passed: the
floorplan and spare checks (43.49% and 48.25%, reach 375.3 um), the chains
and flush, the clock script at every corner, the pin comparison, the other
netlist proofs, supply feeds, current density, power groups, the views and
their read-back, the trial tops and every bad-input target.

Release run F6
--------------

After the two checks were corrected and the trial's record row was committed
(commit ``d5e01e0``), a clean clone of ``d5e01e0`` was made on 2026-12-27
with an empty build folder under ``/var/cache`` and the locked files beside
it, and ``make signoff SIGNOFF_FLAGS=--release`` ran from 09:25 to 11:49,
while no other whole run went: both layouts to GDS (09:25 to 09:32), the
command with the release bars on revision A (09:32 to 10:26) and on revision
B (10:26 to 11:24), then every project check of ``make signoff`` on both
layouts (11:24 to 11:49). ``make`` exited 0. Both final DEFs were byte for
byte those of F5 (checksums 8b7a637bed42 for A and a087ce022c59 for B), and
every project check passed in this one run, the two that F5 failed
included::

    SIGNOFF PASS santee_pcd-a: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS santee_pcd-b: 32 passed; not applicable: rebuilt, levels

Both reports say ``"release": true`` with nothing open. The ``record`` check
passed on both (17 items each: every figure measured, each within the
command's tolerance of F5's record ``47386b6``). Figures of the command's
``figures:`` line: power A 79.947 mW, B 80.613 mW; setup slack at ss A
+1.449 ns, B +1.270 ns; hold slack at ff A +0.123 ns, B +0.131 ns; the other
figures of the table of "Whole run F5" are the same, since the layouts are.
The project checks of F6, from its log:

=============================================  ==================  ==================
project check of F6                            revision A          revision B
=============================================  ==================  ==================
floorplan check, utilization                   43.49% (PASS)       48.25% (PASS)
spare check, farthest logic cell               375.3 um (PASS)     375.3 um (PASS)
clock script, insertion at ss, clk / ring_clk  3.217 / 1.909 ns    2.918 / 2.067 ns
current density, worst (scale 1.057)           58.5%, met4 VSS     46.5%, via4 VDD
power groups, sum against the report           79.95 mW, equal     80.61 mW, equal
timing models against the netlist, worst       5.0 ps (ss)         6.3 ps (ss)
views and their read-back                      check_views PASS    check_views PASS
trial top                                      trial_top PASS      trial_top PASS
=============================================  ==================  ==================

The chains (8, longest 1,118) and the flush passed on both revisions, the
netlist proofs (B placed against A stitched, B routed against A routed, A
placed against the RTL with ``scan_en`` low, A routed against A placed) were
EQUIVALENT, the pin comparison, supply feeds and every bad-input target
failed or passed as they must (``check-spares-bad`` on its seven copies,
``equivalence-route-bad``, ``views-check-bad``, ``current-density-bad``,
``power-groups-bad``, ``top-trial-bad``, ``clock-check-bad`` and the rest).

Trial ECO (runs E1 to E3)
-------------------------

E1 is ``make eco-trial eco-li1 eco-li1-bad`` in a clean clone of ``404bcbd``
whose revision A was rebuilt by ``make gds`` (final DEF checksum equal to
F5's). ``eco/trial.tcl`` runs in the router on revision A's final database
and uses group 13, in the spine at (1,696, 835) um:

==============================  ===============================================
change                          choice, from the script's log
==============================  ===============================================
inverter pair                   ``spare_g13_inv_4_0`` and ``_1`` spliced into
                                ``_03970_`` (``_23254_/Y``, ``inv_1``, one
                                sink), pins within 40.8 um of the pair, 3.154 ns
                                setup at ss and 1.631 ns hold at ff, first of
                                294 nets by the smaller slack
spare flop, data                ``spare_g13_dfrtp_2_0/D`` from ``_09407_``
                                (``_28579_``, ``inv_1``), a net of ``clk``
                                alone whose nearest pin is 143.8 um away
spare flop, clock               ``_00514__copy13``, a gate copy of
                                ``u_background1`` that clocks four registers,
                                the nearest 6.6 um from the flop
spare flop, reset and output    reset left on the tie, so the flop holds 0,
                                output open
==============================  ===============================================

The script removes the metal fill, cuts the four used inputs from
``spare_g13_lo`` and wires them, destroys the wires of the six touched nets
between ``global_route -start_incremental`` and ``-end_incremental``, and
runs ``detailed_route`` without antenna repair. Routing took 3 s and left 0
router violations, 0 antenna violations and 0 wiring faults. No other net's
wire changed, the clock trunks included, and DRT-1231 did not appear, so
the held-net scheme of the ECO notes was not needed. The fill was then
redrawn (1,124,981 shapes before, 1,124,939 after) and the flow wrote the
final report and GDS. The changed paths went from 3.154 to 2.862 ns of setup
slack at ss (the pair) and the new endpoint has 10.025 ns of setup and 0.277
ns of hold slack. Block slack at the final report is unchanged
(+1.404 ns setup at ss, +0.133 ns hold at ff).

``make eco-li1`` merges li1 (67/20, 67/16, 67/5) over the whole hierarchy of
both GDS files and compares them: 0 differences, and none on nwell, diff,
tap, poly, licon, npc, the implants or hvtp. Six mcon squares differ (0.17
um2), the contacts on the spare pins, which a fix may change. ``make
eco-li1-bad`` moves one pad 0.34 um off its pin in a copy, and the
comparison fails with one li1 difference.

The whole sign-off of the trial's own configuration
(``signoff run signoff/santee_pcd_eco.toml``, 06:53 to 07:57, while no other
whole run went) passed 31 checks and failed one: ``record``, because
``runs/signoff.csv`` has no row for ``santee_pcd-eco`` yet ("run once with
--record, and commit it"). Every check of the layout and the function
passed: ``frozen`` (base_layers, pins and outline 0 changes; cells added,
removed, resized and moved 0; nets rerouted 7), ``equiv``, ``rtl``, ``drc``
(0), ``lvs``, ``antenna``, ``routing``, ``slack`` (+1.449 ns setup at ss,
+0.123 ns hold at ff), ``electrical``, ``clocks``, ``power`` (79.9 mW) and
the rest. The verdict is therefore SIGNOFF FAIL, on the missing record row
alone.

Run E2 is the same configuration with ``--record`` on E1's layouts, in E1's
clone checked out at ``e4bee15`` (whose ``eco/``, ``signoff/`` and
``tools/eco.mk`` equal ``404bcbd``'s), from 08:33 to 09:23 on 2026-12-27
while no other whole run went::

    SIGNOFF PASS santee_pcd-eco: 31 passed; not applicable: rebuilt, levels, record

``record`` is not applicable in a recording run: it wrote the trial's 15
figures (power 79.949 mW, setup +1.449 ns, hold +0.123 ns, the same as
revision A's), and commit ``d5e01e0`` holds the row. Every other check
passed with the figures of E1, ``frozen`` included (0 changes of
base_layers, pins and outline; 0 cells added, removed, resized or moved; 7
nets rerouted).

Run E3 is the plain run of the same configuration on the same layouts, in
E1's clone checked out at ``d5e01e0``, so that the ``record`` check compares
the trial with its committed row; it ran from 11:49 to 12:45 on 2026-12-27,
after F6 had ended::

    SIGNOFF PASS santee_pcd-eco: 32 passed; not applicable: rebuilt, levels

``record`` passed its 17 items (every figure measured and within the
command's tolerance of E2's row), and every other check passed as in E2.

The ``frozen`` check counts 7 rerouted nets where the script touched six.
The start and final DEFs that the check itself wrote
(``build/signoff/santee_pcd-eco/frozen/``) were compared net by net, by
the text of each net's connections and of its wiring: four existing nets
differ (``_03970_``, ``_09407_``, ``_00514__copy13``, ``spare_g13_lo``),
two are new (``eco_trial_pair_0`` and ``_1``), and the special nets,
components, pins and vias are equal. The seventh net of the command's count
is not in that comparison; how the command counts was not looked into.

Not run or not checked
----------------------

- F5's own run of two project checks failed on the checks' definitions (see
  "Whole run F5"). Run F6 at ``d5e01e0`` passed every project check and the
  release bars in one ``make signoff``; F5 remains the recording run, and
  F6's record check compared F6 with it.
- Revision A's utilization with the spares is 43.49%, 0.01 points under the
  floorplan check's ceiling; the spares take 0.10 points of it and the
  repair at global route the rest.
- The trial ECO's router left six mcon squares changed, which a fix may
  change; whether the router could have kept every old contact was not
  tried. The sign-off ``frozen`` check counted seven rerouted nets where the
  script touched six and a comparison of the check's own DEFs finds six;
  the seventh was not traced inside the command.
- The spare flops stand outside the chains, so a fix that uses one adds an
  untested flop. The netlist proofs pass with a whole group missing from
  revision B; only the spare check finds it.
- A net driven by a drive-0 or drive-1 cell reaches a group only within 100
  to 200 um (row 53 of the design review).
- Bounding the leaf load at gate inputs and a finer balance step, which
  would take back most of the 0.3 ns of insertion, were not tried.
- Hold at ff came to +0.123 ns on revision A (F4: +0.137 ns).
