Runs
====

Each row is one run that decided something. Slack is at ss_100C_1v60 with
5% OCV and 0.35 ns setup uncertainty. Placement figures use ideal clocks and
wires estimated from placement. Overflow counts global-route edges over the
adjusted capacity, with free physical tracks in brackets. Every SRAM delay
rests on the typical-only macro view, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - depth
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - S1
     - synthesis
     - 32
     - met (estimate)
     -
     -
     -
     -
     - 24,740 cells
     - `synthesis-depth`_
   * - S2
     - synthesis
     - 48
     - met by 0.05 (estimate)
     -
     -
     -
     -
     - 30,243 cells
     - `synthesis-depth`_
   * - P1
     - detailed placement
     - 32
     - +0.825
     - 0
     - not run
     - 1 (1 free)
     - not run
     - 42.69%
     - `placement-a`_
   * - P2
     - detailed placement
     - 48
     - +1.047
     - 0
     - not run
     - 9 (9 free)
     - not run
     - 42.73%
     - `placement-a`_
   * - C1
     - clock tree (designed trunk)
     - 48
     - -0.03
     - -0.03
     - +0.15
     -
     -
     - clk insertion 5.82 ns
     - `clock-a`_
   * - R1
     - GDS
     - 48
     - -4.98
     - -4.98
     - -0.66 (ss)
     - 111 (111 free)
     - 0
     - 43.05%
     - `route-a`_
   * - R2
     - GDS
     - 48
     - +1.052
     - 0
     - +0.126 (ff)
     - 111 (111 free)
     - 0
     - 42.95%
     - `route-a`_
   * - C2
     - GDS
     - 48
     - +1.356
     - 0
     - +0.149 (ff)
     - not recorded
     - 0
     - 43.06%, clk insertion 3.22 ns
     - `clock-a`_
   * - S-A1
     - sign-off (on R2)
     - 48
     - +1.159
     - 0
     - +0.112 (ff)
     -
     - 0
     - 42.95%
     - `signoff-a`_
   * - S-A2
     - sign-off (on C2)
     - 48
     - see record
     -
     -
     -
     - see record
     -
     - `signoff-a`_
   * - B2
     - GDS, revision B
     - 48
     - +1.447
     - 0
     - +0.155 (ff)
     - not recorded
     - 0
     - 48.23%
     - `route-b`_
   * - C4
     - GDS, clocks check
     - 48
     - +1.301
     - 0
     - +0.148 (ff)
     - not recorded
     - 0
     - clk insertion 2.79 ns, tt slew 120 ps
     - `clock-a`_
   * - S-A3
     - sign-off timing group (on C4)
     - 48
     - +1.379
     - 0
     - +0.138 (ff)
     -
     -
     -
     - `signoff-a`_
   * - S-A4
     - sign-off (on C4, rebuilt)
     - 48
     - +1.379
     - 0
     - +0.138 (ff)
     -
     - 0
     - 43.48%
     - `signoff-a`_
   * - S-A5
     - sign-off timing group (on C4)
     - 48
     - +1.379
     - 0
     - +0.138 (ff)
     -
     -
     -
     - `signoff-a`_
   * - C5
     - GDS (no met5 fill)
     - 48
     - +1.309
     - 0
     - +0.145 (ff)
     - not recorded
     - 0
     - 43.48%
     - `signoff-a`_
   * - B3
     - GDS, revision B (8-flop gate groups)
     - 48
     - +1.727
     - 0
     - +0.150 (ff)
     - not recorded
     - 0
     - 48.72%
     - `signoff-b`_
   * - S-B1
     - sign-off, revision B (on B3)
     - 48
     -
     -
     -
     -
     -
     -
     - `signoff-b`_
   * - B4
     - GDS, revision B (no logic rebuilt)
     - 48
     - +1.180
     - 0
     - +0.153 (ff)
     - not recorded
     - 0
     - 48.60%
     - `signoff-b`_
   * - S-B2
     - sign-off, revision B, all but function and decks (on B4)
     - 48
     - +1.284
     - 0
     - +0.133 (ff)
     -
     -
     -
     - `signoff-b`_
   * - CI-1
     - CI on a clean clone
     - 48
     -
     -
     -
     -
     -
     -
     - `ci`_
   * - X1
     - clock and slack checks, revision B, gates for 8 within 90 um
     - 48
     - +1.225
     - 0
     - +0.129 (ff)
     - not recorded
     -
     - 48.25%, tt clock slew 151 ps
     - `clock-a`_
   * - X2
     - clock and slack checks, gates for 8 within 80 um
     - 48
     - +1.560 (A), +1.053 (B)
     - 0
     - +0.123 (ff)
     - not recorded
     -
     - 43.39% / 48.28%, tt clock slew 163 ps (A)
     - `clock-a`_
   * - C6, B5
     - clock and slack checks, gates for 6 within 90 um
     - 48
     - +1.586 (A), +1.173 (B)
     - 0
     - +0.134 (A), +0.138 (B) (ff)
     - not recorded
     -
     - 43.40% / 48.35%, tt clock slew 136 / 139 ps
     - `clock-a`_
   * - S-A6, S-B3
     - sign-off, bench to timing and power, figures recorded (on C6, B5)
     - 48
     - +1.586 (A), +1.173 (B)
     - 0
     - +0.134 (A), +0.138 (B) (ff)
     -
     -
     - 43.40% / 48.35%
     - `release-1.0`_
   * - S-A7
     - whole sign-off with the release bars, revision A (on C6)
     - 48
     - +1.586
     - 0
     - +0.134 (ff)
     -
     - 0
     - 43.40%, SIGNOFF PASS
     - `release-1.0`_
   * - S-B4
     - whole sign-off with the release bars, revision B (on B5)
     - 48
     - +1.173
     - 0
     - +0.138 (ff)
     -
     - 0
     - 48.35%, SIGNOFF PASS
     - `release-1.0`_
   * - CI-2
     - CI on a clean clone, beside the release run
     - 48
     -
     -
     -
     -
     -
     -
     - `release-1.0`_
   * - F1
     - make signoff at the fixed clock script (on C6, B5)
     - 48
     - +1.586 (A), +1.173 (B)
     - 0
     - +0.134 (A), +0.138 (B) (ff)
     -
     - 0
     - SIGNOFF PASS on both, every project check passed
     - `release-1.0`_
   * - T5-A, T5-B
     - shift hold exception narrowed, sign-off timing only (on C6, B5)
     - 48
     - +1.586 (A), +1.173 (B)
     - 0
     - +0.134 (A), +0.138 (B) (ff)
     -
     -
     - slack, exceptions, constrained, sdc pass
     - `release-1.0.1`_
   * - IR-A, IR-B
     - static drop fed at the strap ends (on C6, B5)
     - 48
     -
     -
     -
     -
     -
     - drop 0.729% (A), 0.722% (B); current density 134.7%, 111.4% (FAIL)
     - `release-1.0.1`_
   * - G-A3, G-B3
     - SRAM ring crossings widened, ir to slack and DRC
     - 48
     - pass
     -
     - pass
     -
     - 0
     - current density 74.0% (A), 59.3% (B); drop 0.716%, 0.723%
     - `release-1.0.1`_
   * - MODEL-A, MODEL-B
     - timing models against the netlist (release 1.0 views)
     - 48
     -
     -
     -
     -
     -
     - worst 7.0 ps of 20 ps
     - `release-1.0.1`_
   * - TOP-A, TOP-B
     - trial top of each abstract (release 1.0 views)
     - 48
     -
     -
     -
     -
     - 0
     - 224 nets routed, 0 opens
     - `release-1.0.1`_
   * - FAULTS-1
     - surviving mutants planted as faults
     - 48
     -
     -
     -
     -
     -
     - 5 of 5 caught
     - `release-1.0.1`_
   * - CI-3
     - CI on a clean clone of ``ce626ce``
     - 48
     -
     -
     -
     -
     -
     - 11 passed, 14 min 30 s
     - `release-1.0.1`_
   * - F2
     - make signoff at ``e4e460c``, widened grid (G-A3, G-B3 layouts)
     - 48
     - +1.750 (A), +1.180 (B)
     - 0
     - +0.129 (A), +0.131 (B) (ff)
     -
     - 0
     - SIGNOFF PASS on A; B fails clock-pin slew (153 ps); model check fails on A (33.5 ps)
     - `release-1.0.1`_
   * - CI-4
     - CI on a clean clone of ``737d0ee`` (the release 1.0.1 record)
     - 48
     -
     -
     -
     -
     -
     - 11 passed, 12 min 16 s
     - `release-1.0.1`_
   * - D-A, D-B
     - sign-off DRC with the density deck on F2's GDS
     - 48
     -
     -
     -
     -
     - 0
     - 0 density markers; metal at most 24.2% against 60%
     - `release-1.0.2`_
   * - MODEL-A2, MODEL-B2
     - timing models written with joint inputs off (F2 layouts)
     - 48
     -
     -
     -
     -
     -
     - worst 6.8 ps (A), 16.0 ps (B) of 20 ps
     - `release-1.0.2`_
   * - TOP-A2, TOP-B2
     - trial tops with pin antenna models and antenna check (F2 layouts)
     - 48
     -
     -
     -
     -
     - 0
     - 0 antenna nets (7 and 5 before)
     - `release-1.0.2`_
   * - X1-A, X1-B
     - clock gate copies within 40 fF, to GDS, clocks, slack, electrical
     - 48
     - +1.819 (A), +1.009 (B)
     - 0
     - +0.148 (A), +0.136 (B) (ff)
     -
     -
     - clock-pin slew at tt 129.9 ps (A), 117.4 ps (B)
     - `release-1.0.2`_
   * - CTS-1
     - tree builder trials on X1 placements, to the clock tree
     - 48
     -
     -
     -
     -
     -
     - tree cells 646 to 912 (A 704 to 814, B 646 to 912)
     - `release-1.0.2`_
   * - CI-6
     - CI on a clean clone of ``35ceb06``
     - 48
     -
     -
     -
     -
     -
     - 11 passed, 14 min 41 s
     - `release-1.0.2`_
   * - F3
     - make signoff at ``35ceb06`` (X1 layouts)
     - 48
     - +1.819 (A), +1.009 (B)
     - 0
     - +0.148 (A), +0.136 (B) (ff)
     -
     - 0
     - SIGNOFF PASS on both; every project check passed
     - `release-1.0.2`_
   * - CI-7
     - CI on a clean clone of ``03412c2`` (the F3 record)
     - 48
     -
     -
     -
     -
     -
     - 11 passed, 12 min 3 s
     - `release-1.0.2`_
   * - R3
     - release bars on F3's layouts and record
     - 48
     - +1.819 (A), +1.009 (B)
     - 0
     - +0.148 (A), +0.136 (B) (ff)
     -
     - 0
     - SIGNOFF PASS on both (31 and 32 passed), record within 2%
     - `release-1.0.2`_
   * - G1
     - layouts at ``b86bd84``: memory port gates, release 1.0.2's tree
     - 48
     - +1.683 (A), +0.811 (B) (flow)
     - 0
     - +0.104 (A), +0.152 (B) (ff, flow)
     -
     -
     - 43.50% (A), 48.48% (B)
     - `release-1.1`_
   * - P1
     - sign-off power on G1
     - 48
     -
     -
     -
     -
     -
     - 88.28 mW (A), 89.95 mW (B)
     - `release-1.1`_
   * - G2
     - layouts at ``e5b6888``: output buffers gated, queue of 7
     - 48
     - +1.808 (A), +1.492 (B) (flow)
     - 0
     - +0.141 (A), +0.130 (B) (ff, flow)
     -
     -
     - 43.58% (A), 48.77% (B, over the check's 48.5%)
     - `release-1.1`_
   * - P2
     - sign-off power on G2, revision A
     - 48
     -
     -
     -
     -
     -
     - 84.96 mW
     - `release-1.1`_
   * - G3
     - layouts at ``853ff59``: storage gated by entry, tree sized to its load
     - 48
     - +1.193 (A), +1.282 (B) (flow)
     - 0
     - +0.121 (A), +0.148 (B) (ff, flow)
     -
     -
     - 43.24% (A), 48.16% (B); clock check FAIL on A, 3.519 ns at an SRAM pin
     - `release-1.1`_
   * - G4
     - layouts at ``d1fde39``: memory port gates at their pins
     - 48
     - +1.315 (A), +1.499 (B) (flow)
     - 0
     - +0.116 (A), +0.143 (B) (ff, flow)
     -
     - 0
     - clock check 3.327 ns (A), 2.956 ns (B) at ss, placement wires
     - `release-1.1`_
   * - P4
     - sign-off power, slack and clocks on G4
     - 48
     - +1.429 (A), +1.567 (B)
     - 0
     - +0.088 (A), +0.113 (B) (ff)
     -
     -
     - 79.57 mW (A), 79.79 mW (B)
     - `release-1.1`_
   * - F4
     - make signoff at ``1e12719``
     - 48
     - +1.547 (A), +1.471 (B)
     - 0
     - +0.137 (A), +0.129 (B) (ff)
     -
     - 0
     - SIGNOFF PASS on both (30, 31 passed), 80.1 and 79.7 mW; B's floorplan and chain checks could not run
     - `release-1.1`_
   * - G5
     - both layouts rebuilt at ``1e12719`` from F4's synthesis
     - 48
     -
     -
     -
     -
     -
     - final DEFs equal to F4's; B's floorplan, chain, flush and netlist proofs pass
     - `release-1.1`_
   * - D-F3
     - windowed density on F3's GDS
     - 48
     -
     -
     -
     -
     -
     - every window under 35% on some layer, none over 60%
     - `release-1.1`_
   * - D-F4
     - windowed density on F4's GDS
     - 48
     -
     -
     -
     -
     -
     - every window under 35% on some layer, none over 60%
     - `release-1.1`_
   * - R4
     - release bars on F4's layouts and record
     - 48
     - +1.547 (A), +1.471 (B)
     - 0
     - +0.137 (A), +0.129 (B) (ff)
     -
     - 0
     - SIGNOFF PASS santee_pcd-a (31 passed), santee_pcd-b (32 passed)
     - `release-1.1`_
   * - D1
     - both layouts with spare groups on the spine rows (development)
     - 48
     - +1.509 (A), +1.290 (B) (flow)
     - 0
     - +0.140 (A), +0.135 (B) (ff, flow)
     -
     - 0
     - A 43.34%, B 48.25%; B's reach 505.8 um, over 400; whole sign-off of A: SIGNOFF PASS (31 passed)
     - `release-1.2`_
   * - D2
     - both layouts with the side columns on the pin span (development)
     - 48
     - +1.404 (A), +1.160 (B) (flow)
     - 0
     - +0.133 (A), +0.145 (B) (ff, flow)
     -
     - 0
     - A 43.49%, B 48.25%; reach 375.3 um on both; B frozen and equiv pass; current scale 1.0564 (A), 1.0554 (B)
     - `release-1.2`_
   * - F5
     - make signoff at ``3082e82``
     - 48
     - +1.449 (A), +1.270 (B)
     - 0
     - +0.123 (A), +0.131 (B) (ff)
     -
     - 0
     - SIGNOFF PASS on both (30, 31 passed), 79.9 and 80.6 mW; the route proof and B's model check failed on their definitions, passed after the fix
     - `release-1.2`_
   * - E1
     - trial metal-only ECO on F5's revision A (rebuilt at ``404bcbd``)
     - 48
     - +1.449 (A)
     - 0
     - +0.123 (A) (ff)
     -
     - 0
     - 0 router violations, li1 and base layers unchanged; own sign-off 31 passed, record failed (no row for the configuration yet)
     - `release-1.2`_
   * - E2
     - trial ECO's own sign-off with ``--record`` on E1's layout (at ``e4bee15``)
     - 48
     - +1.449 (A)
     - 0
     - +0.123 (A) (ff)
     -
     - 0
     - SIGNOFF PASS santee_pcd-eco (31 passed, record written, row in ``d5e01e0``)
     - `release-1.2`_
   * - F6
     - make signoff with the release bars at ``d5e01e0``
     - 48
     - +1.449 (A), +1.270 (B)
     - 0
     - +0.123 (A), +0.131 (B) (ff)
     -
     - 0
     - SIGNOFF PASS under the release bars on both (31, 32 passed), record equal to F5's, layouts byte for byte F5's; every project check passed
     - `release-1.2`_
   * - E3
     - trial ECO's own sign-off at ``d5e01e0``, compared with its row
     - 48
     - +1.449 (A)
     - 0
     - +0.123 (A) (ff)
     -
     - 0
     - SIGNOFF PASS santee_pcd-eco (32 passed, record 17 of 17)
     - `release-1.2`_
   * - F7
     - layouts and the recorded figures' checks (``--record``) at ``b1dd566``, the mended register ring
     - 48
     - +1.483 (A), +0.918 (B)
     - 0
     - +0.126 (A), +0.130 (B) (ff)
     -
     - 0
     - bench, size, placement, routing, power, slack, exceptions and constrained pass on both, 79.9 and 80.2 mW; record ``54363bc``
     - `release-1.3`_
   * - F8
     - make signoff with the release bars at ``54363bc``
     - 48
     - +1.483 (A), +0.918 (B)
     - 0
     - +0.126 (A), +0.130 (B) (ff)
     -
     - 0
     - SIGNOFF PASS under the release bars on both (31, 32 passed), layouts byte for byte F7's; the model check failed on its definition (a latch left out of the flat insertion), passed after the fix
     - `release-1.3`_
   * - F9
     - make signoff with the release bars at ``143f98a``
     - 48
     - +1.483 (A), +0.918 (B)
     - 0
     - +0.126 (A), +0.130 (B) (ff)
     -
     - 0
     - SIGNOFF PASS under the release bars on both (31, 32 passed), record 17 of 17 against F7's, layouts byte for byte F7's; every project check passed
     - `release-1.3`_

.. _synthesis-depth: synthesis-depth.rst
.. _placement-a: placement-a.rst
.. _clock-a: clock-a.rst
.. _route-a: route-a.rst
.. _signoff-a: signoff-a.rst
.. _route-b: route-b.rst
.. _signoff-b: signoff-b.rst
.. _ci: ci.rst
.. _release-1.0: release-1.0.rst
.. _release-1.0.1: release-1.0.1.rst
.. _release-1.0.2: release-1.0.2.rst
.. _release-1.1: release-1.1.rst
.. _release-1.2: release-1.2.rst
.. _release-1.3: release-1.3.rst
