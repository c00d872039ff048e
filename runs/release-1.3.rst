Release 1.3
===========

Release 1.3 mends the register ring's two clock-domain crossings in a reset.
Only ``pcd_register_ring`` and the top's reset synchronizers change, so both
revisions were laid out again by the unchanged flow. F7 is the recording run.
F8, a whole ``make signoff`` under the release bars, failed one project check
on its own definition, and F9 repeated it after the fix as the release run.

The fault
---------

The ring side of both toggle handshakes (``cfg_req``, ``u_cfg_ack_sync``,
``status_ack``, ``u_status_req_sync``) and the ring's copies of the
read-only registers were reset by ``ring_rst_n``. While the ring reset was
low neither handshake ran. The core therefore kept the old configuration for
the whole reset, a core reset inside a ring reset did not end until the ring
left reset, and status reads after the release returned 0 and then stale
values. The reset's clearing of ``cfg_req`` was itself a request, which the
core took two or three ``clk`` edges later while the bundle, which has no
reset, was reloading the reset values on ``ring_clk``.

Before the mend the locked bench's ring test fails (simulator, seed 1)::

    BENCH FAIL ring: beam 0 record 1: expected 018d8028 (bin label 1 height 283 density 40),
    seen e00f8000 (column end tag 62 signal 0 overflow 0)

The register ring's unit bench of ``b1dd566``, run against the RTL of
``24afa17`` with an unused ``ring_core_rst_n`` input added so that it links,
gives 284 errors:

=========================================  =========================================
test                                       failures before the mend
=========================================  =========================================
ring reset sweep, 600 phases               187, "core took a configuration bundle that
                                           changed after its request", all with
                                           ``cfg_req`` at 1 when the reset fell
long ring reset with core resets inside    copy not at the reset values at 1,219
                                           ``clk`` edges; ``cfg_valid`` low after each
                                           of the 3 core resets; status reads 0
status reads after 10 ring releases        60 reads of 0 or stale values
core reset                                 31 reads of pre-reset values, where the
                                           registers now read 0
core reset sweep, power-up                 none
=========================================  =========================================

The mend
--------

Both handshakes now belong to the core reset (specification, section
"Register ring and crossings"). ``u_ring_core_reset_sync``, a third
``pcd_reset_sync``, takes the core reset from ``u_core_reset_sync`` and
releases it on ``ring_clk``. It clears the ring side of both handshakes and
the ring's status copies, so a core reset clears both sides together and no
reset makes a request. The 16-cycle status hold-off after a core reset is
gone with the request that it waited out. ``ring_rst_n`` now clears only the
ring node and the RW registers, and both copies run through it. The
``rst_n`` pin still reaches ``clk`` registers alone, so the pins, the
timing views and the top's reset exceptions are unchanged. The sign-off
command's ``crossings`` check takes the new bridge under its own
``[[crossing]]`` entry (scheme ``reset``, from ``u_core_reset_sync.stage2``).

After the mend every run of the locked bench passes in the simulator and
in the sign-off command, the unit benches and the four-state reset check
pass, and three fault patches of the crossing fail the unit bench as they
must: the ring side back on ``ring_rst_n``, the configuration bundle's
``OFFSET`` of beam 0 reloading while its request is outstanding, and the
status bundle's ``DROPPED`` of beam 1 doing the same. The last is mutant 109
of the command's draw on the new RTL, which the locked bench does not catch
in zero delay. Mutant 107 makes ``cfg_ack`` take ``cfg_req_core`` in every
cycle, which it already holds whenever the two are equal, so it changes no
output and stays. The unit bench also checks that the core's copy changes
only in a cycle that takes a request (a copy of the RTL that loads the
bundle in every cycle fails it).

Recording run F7
----------------

A clean clone of ``b1dd566`` with an empty build folder under
``/var/cache`` built both layouts (2026-12-27, 19:53 to 19:57) and ran the
sign-off command with ``--record`` on the checks that give the recorded
figures: ``bench``, ``size``, ``placement``, ``routing``, ``power``,
``slack`` and ``exceptions``, then ``constrained``. Every check passed, and
the rows were committed as ``54363bc``. Final DEF checksums: A b730f47fd575,
B bdc353e90d10.

===============================  ==================  ==================
figure (sign-off command)        A, 1.2 (F5) / F7    B, 1.2 (F5) / F7
===============================  ==================  ==================
power under the workload at tt   79.95 / 79.85 mW    80.61 / 80.17 mW
setup slack at ss                +1.449 / +1.483 ns  +1.270 / +0.918 ns
hold slack at ff                 +0.123 / +0.126 ns  +0.131 / +0.130 ns
synthesized cells                28,082 / 28,118     41,432 / 41,812
cell area                        549,015 / 549,481   543,254 / 540,377
                                 um2                 um2
wire length                      2.872 / 2.873 m     2.823 / 2.788 m
timed endpoints                  66,676 / 66,805     66,862 / 66,793
===============================  ==================  ==================

Revision B's worst setup path is now the background threshold of beam 1
(``u_background1.mean_start[0]`` to ``threshold[13]``), 0.352 ns worse than
release 1.2's worst path in B, from a different placement. It was not
changed, since it meets the period with 0.918 ns to spare.

Release runs F8 and F9
----------------------

A clean clone of ``54363bc`` with an empty build folder and the locked files
beside it ran ``make signoff SIGNOFF_FLAGS=--release`` (run F8, 2026-12-27,
20:15 to 21:21). It rebuilt both layouts byte for byte as F7's, and the
sign-off command gave SIGNOFF PASS under the release bars on both revisions,
but ``make`` exited 2 on one project check, the timing model check of
revision A at ss::

    FAIL clk: early differs by -0.0277 ns (flat 2.1484, model 2.1207), over 0.0200 ns

The model's minimum tree path reaches the scan lockup latch
(``scan_lockup_7/GATE_N``, 2.1210 ns in the netlist), which on the new
layout is the earliest ``clk`` sink. The check's netlist side counted only
rising-edge registers and SRAM clock pins, so the check failed on its own
definition. It now counts the latches as well (commit ``143f98a``), and
``make model-check-all`` on F8's views then passed on both revisions at
every corner, its bad inputs still failing.

A clean clone of ``143f98a`` with an empty build folder and the locked files
beside it then ran ``make signoff SIGNOFF_FLAGS=--release`` (run F9,
2026-12-27, 21:27 to 22:55), while no other whole run went. ``make`` exited
0. Both final DEFs were byte for byte F7's, and every project check
passed::

    SIGNOFF PASS santee_pcd-a: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS santee_pcd-b: 32 passed; not applicable: rebuilt, levels

Both reports say ``"release": true`` with nothing open, and the ``record``
check passed on both (17 items each, within the command's tolerance of F7's
record ``54363bc``). The command's ``rtl`` check rests 13 of 27,409 compare
points (``u_sweep.density``) on 64 random runs of 20,000 cycles with no
difference, and its mutants reach 29 of 30 over all modules and 15 of 20 in
control logic (survivors 16, 90, 92, 93, 107 and 109).

=============================================  ==================  ==================
project check of F9                            revision A          revision B
=============================================  ==================  ==================
floorplan check, utilization                   43.50% (PASS)       48.20% (PASS)
spare check, farthest logic cell               375.3 um (PASS)     375.3 um (PASS)
clock script, insertion at ss, clk / ring_clk  3.007 / 1.636 ns    2.855 / 2.086 ns
current density, worst (scale 1.057)           58.6%, met4 VSS     46.6%, via4 VDD
power groups, sum against the report           79.85 mW, equal     80.17 mW, equal
timing models against the netlist, worst       5.1 ps (ss)         4.9 ps (ss)
views and their read-back                      check_views PASS    check_views PASS
trial top                                      trial_top PASS      trial_top PASS
=============================================  ==================  ==================

The chains (8, longest 1,118, 8,940 flops) and the flush passed on both
revisions, the netlist proofs (B placed against A stitched, B routed against
A routed, A placed against the RTL with ``scan_en`` low, A routed against A
placed) were EQUIVALENT, the pin comparison, supply feeds, latency (10
cycles, bound 12) and every bad-input target failed or passed as they must.

Trial ECO
---------

The trial metal-only ECO (``make eco-trial``, ``signoff/santee_pcd_eco.toml``)
starts from release 1.2's layout of revision A and runs at commit
``24afa17``, where it was signed off (runs E2 and E3). The 1.3 layouts do
not need it, so it stays in the tree outside ``make signoff`` and CI and was
not run on them.

Not run or not checked
----------------------

* A reset asserts asynchronously. If ``ring_rst_n`` falls within the setup
  and hold window of the ``ring_clk`` edge at which the configuration bundle
  loads, that one bundle can take a mix of old and reset bits, and the core
  uses it until the next copy. A read taken at the edge at which the core
  reset reaches the ring side can return a mix of the old value and 0.
  Neither shows in a zero-delay simulation, and no check here measures them.
* The unit bench reads the handshake inside the register ring and assumes
  two-flop synchronizers. It runs ``clk`` at 12.2 ns against ``ring_clk`` at
  50 ns only, and the locked bench at the same two periods. The interface
  now allows any slower ``ring_clk``, which no run here simulated or timed.
* The unit bench has no frame in flight at a ring reset. The locked bench's
  ring test offers frames through one.
* Mutant 107 is taken as changing no output by the reasoning above; the
  sign-off command did not prove it.
* Revision A's utilization is 43.50%, at the floorplan check's ceiling of
  43.5%, which it meets.
