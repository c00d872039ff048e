# Santee-PCD

Santee-PCD is the photon-event point-cloud denoiser for one strong/weak beam
pair of a space-borne photon-counting altimeter. It bins each beam's photon
events into voxel counts over 512 height bins and a 12-column along-track
ring, forms a 10 x 7 neighborhood density when a column closes, compares it
with a tracked background threshold and labels the bins above threshold as
connected components, which leave on one labeled-bin stream per beam. A
register ring on its own clock sets thresholds and window offsets. The block
is one flat level, `santee_pcd`, on sky130hd at 82 MHz, with eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![revision A after routing (release 1.3, run F7), its 36 spare groups framed in cyan](doc/images/routed-a.png)

Revision B, the shorter outline, is shown in
[doc/images/routed-b.png](doc/images/routed-b.png).

**Status: release 1.3 signed off: both revisions SIGNOFF PASS under the
release bars in run F9, one whole `make signoff` at commit `143f98a` in
which every project check passed.** Release 1.3 mends the register ring's
clock-domain crossings in a reset: both handshakes now belong to the core
reset, so a ring reset no longer stops the configuration or status copy, and
no reset makes a request that the far side can take while a bundle changes
(specification, section "Register ring and crossings"). Both revisions were
laid out again by the unchanged flow. A clean clone of commit `b1dd566`
recorded the figures (run F7, record commit `54363bc`). The first release
run at that record (F8) gave SIGNOFF PASS on both revisions but failed the
project's own timing model check on its own definition, which was corrected
(commit `143f98a`). A clean clone of `143f98a` with an empty build folder
then ran `make signoff SIGNOFF_FLAGS=--release` (run F9, 2026-12-27,
21:27 to 22:55): it rebuilt both layouts byte for byte as F7's, the sign-off
command gave SIGNOFF PASS under the release bars on revision A (31 passed)
and revision B (32 passed), its record check held both to F7's record, and
every project check of the run passed. Power is 79.9 and 80.2 mW under the
88 mW goal and every target held. The runs are recorded in
[runs/release-1.3.rst](runs/release-1.3.rst), those of release 1.2 and its
trial ECO in [runs/release-1.2.rst](runs/release-1.2.rst).

The RTL of releases 1.1 and 1.2 is that of commit `1e12719`. Release 1.3
changes the register ring and the top's reset synchronizers (commit
`b1dd566`).

## Releases

| release | commit | date | verdict | judged under |
|---|---|---|---|---|
| 1.0 | `8796c42` (record `9ed550b`) | 2026-12-26 | SIGNOFF PASS on both revisions under the release bars (runs S-A7, S-B4) | limits without the power goal |
| 1.0.1 | `e4e460c` (record `737d0ee`) | 2026-12-26 | not signed off: revision B's clock-pin slew (153 ps) and revision A's model check stood open (run F2) | limits without the power goal |
| 1.0.2 | `35ceb06` (record `03412c2`, bars `2724bad`) | 2026-12-26 | SIGNOFF PASS on both revisions, and under the release bars (runs F3, R3) | limits without the power goal |
| 1.1 | `1e12719` (record `bfe6aa2`) | 2026-12-27 | SIGNOFF PASS on both revisions (run F4), and under the release bars (run R4) | current limits, with the 88 mW power goal |
| 1.2 | `d5e01e0` (layouts of `3082e82`, record `47386b6`, trial ECO's record `d5e01e0`) | 2026-12-27 | SIGNOFF PASS on both revisions (run F5), and under the release bars with every project check in one `make signoff` (run F6); trial ECO SIGNOFF PASS (runs E2, E3) | current limits, with the 88 mW power goal |
| 1.3 | `143f98a` (layouts of `b1dd566`, record `54363bc`) | 2026-12-27 | SIGNOFF PASS on both revisions under the release bars with every project check in one `make signoff` (run F9) | current limits, with the 88 mW power goal |

Releases 1.0 to 1.0.2 were judged without the power goal, so at their
commits `signoff lock` fails against the current locked limits. `make` at
those commits still rebuilds their layouts and figures.

## Targets

Figures of release 1.3 come from run F9 at commit `143f98a`, on the layouts
that run F7 recorded at commit `b1dd566`, those of release 1.2 from run F5
at commit `3082e82` (see [runs/release-1.3.rst](runs/release-1.3.rst) and
[runs/release-1.2.rst](runs/release-1.2.rst)), unless another run is named.
Slack is at ss 100 C 1.60 V with 5% OCV and 0.35 ns setup uncertainty, hold
at ff -40 C 1.95 V, with extracted wires.

| target | specification | A, 1.3 (F9) | B, 1.3 (F9) | A, 1.2 (F5) | B, 1.2 (F5) |
|---|---|---|---|---|---|
| power under the workload at tt (estimate) | at most 88 mW | 79.9 mW | 80.2 mW | 79.9 mW | 80.6 mW |
| core clock, setup slack at ss (func / shift) | 12.2 ns met | +1.483 / +3.261 ns | +0.918 / +2.416 ns | +1.449 / +3.051 ns | +1.270 / +2.020 ns |
| hold slack at ff (func / shift) | met, 50 ps uncertainty | +0.126 / +0.126 ns | +0.130 / +0.130 ns | +0.123 / +0.123 ns | +0.131 / +0.131 ns |
| setup slack at tt / ff (func) | met | +4.078 / +4.551 ns | +3.985 / +4.580 ns | +4.136 / +4.621 ns | +4.130 / +4.588 ns |
| clock insertion, clk / ring_clk, ss, to every register and SRAM clock pin (project's clock script) | at most 3.5 ns | 3.007 / 1.636 ns | 2.855 / 2.086 ns | 3.217 / 1.909 ns | 2.918 / 2.067 ns |
| clock-pin slew at tt (sign-off limit) | 150 ps | 124.0 ps | 118.1 ps | 121.0 ps | 120.5 ps |
| sustained rate (bench workload) | 1.0 event per cycle per beam | 1.0000 | 1.0000 | 1.0000 | 1.0000 |
| cells | about 37,000 | 28,118 at `COMPONENT_DEPTH` 48, and 576 spare cells in the layout | same netlist and spares | 28,082 at `COMPONENT_DEPTH` 48, and 576 spare cells | same netlist and spares |
| utilization | 43% (A), 48% (B) | 43.50% (43.40% without spares) | 48.20% (48.09% without spares) | 43.49% (43.39% without spares) | 48.25% (48.14% without spares) |
| outline, die | about 1.6:1 | 3,283.48 x 2,061.76 um (6.770 mm2), core 1.60:1 | 3,283.48 x 1,849.60 um (6.073 mm2), core 1.79:1 | same | same |
| pins | west, east, south in place in B; north moved with the edge |  | 206 in place, 18 moved by 212.16 um |  | same |
| static IR drop, 4 mW per SRAM, fed at the strap ends | at most 3% per rail | 0.54% (9.7 mV) | 0.54% (9.7 mV) | 0.54% (9.7 mV) | 0.54% (9.7 mV) |
| supply current density, worst, at 100 C and ff currents (project's check) | technology LEF's limits | 58.6% (scale 1.057) | 46.6% (scale 1.057) | 58.5% | 46.5% |
| DRC (density deck included), LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| metal density, worst layer over the die | the kit's deck: at most 60% | 24.3% (met4) | 22.7% (met2) | 24.4% (met4) | 22.8% (met2) |
| timing models against the netlist (project's check) | within 20 ps | 5.1 ps | 4.9 ps | 5.0 ps (F6) | 6.3 ps (F6) |
| label latency without backpressure | at most 12 cycles | 10 cycles on RTL (`make latency`) | same netlist | 10 cycles on RTL | same netlist |
| equivalence with revision A | proved |  | equiv PASS, frozen logic PASS |  | equiv PASS, frozen logic PASS |
| coverage, lines / branches | 90% | 99.2% / 98.6% | 99.2% / 98.6% | 99.2% / 98.6% | 99.2% / 98.6% |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 15 (97% / 75%) | 29 / 15 (97% / 75%) | 29 / 16 (97% / 80%) | 29 / 16 (97% / 80%) |

Spare cells (release 1.3, run F9; `make check-spares`), placed in the base
layers of both revisions so that a late fix changes only mcon, met1 to met4
and their vias (integration notes, section "Spare cells and metal-only
fixes"):

| item | revision A | revision B |
|---|---|---|
| mix of a group | 2 `inv_4`, `buf_4`, `clkbuf_4`, `nand2_4`, `nor2_4`, `a22oi_2`, `o21ai_2`, `mux2_2`, `xor2_2`, 2 `dfrtp_2`, `sdlclkp_2`, 2 `diode_2` and the tie `conb_1` | same, under the same names |
| groups | 36, on 9 columns (371.6 um apart) and 4 rows | 36, placed for its outline |
| cells, area | 576, 6,486 um2 (1.19% of the logic cell area) | 576, 6,486 um2 (1.21%) |
| utilization with / without spares | 43.50% / 43.40% | 48.20% / 48.09% |
| farthest logic cell from a group | 375.3 um (reach 400 um) | 375.3 um |

Figures that involve the SRAMs (their delays, power and IR drop) rest on the
typical-only SRAM view and are estimates.

Power by group (`make power-groups`, from the command's power of each
instance, mW, estimates):

| group | A, 1.3 (F9) | B, 1.3 (F9) | A, 1.2 (F5) | B, 1.2 (F5) |
|---|---|---|---|---|
| SRAMs, their Liberty view | 19.7 | 19.7 | 19.7 | 19.7 |
| SRAM allowance of the specification | 32.0 | 32.0 | 32.0 | 32.0 |
| clkbuf and clkinv cells | 11.5 | 11.5 | 11.6 | 11.8 |
| clock gates | 5.9 | 6.0 | 5.9 | 6.0 |
| flip-flops and the lockup latch | 7.3 | 7.2 | 7.3 | 7.3 |
| other logic, taps, fill and decap | 3.4 | 3.7 | 3.5 | 3.8 |
| total | 79.9 | 80.2 | 79.9 | 80.6 |
| total without the allowance | 47.9 | 48.2 | 47.9 | 48.6 |

## Documents

- [doc/interface.rst](doc/interface.rst): ports, records, registers and resets
- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [runs/](runs/README.rst): every run that decided something

No item stands in `signoff/pending`. Weaknesses that pass the checks are
listed in the runs and the design review. Revision A's utilization with the
spares, 43.50%, meets the floorplan check's 43.5% ceiling with no margin
left, because the repair at global route sizes up cells on paths that
already meet (2,722 in release 1.2's layout). A
net whose driver has drive 0 or 1 reaches a group only within 100 to 200 um,
under the 400 um reach of the groups' spacing. A fix that uses a spare flop
adds a flop that no chain tests, and the netlist proofs pass with a spare
group missing, which only the spare check finds. The kit's windowed density script,
which sign-off does not run, finds every 700 um window over the block under
its 35% minimum on some layer, and the block's fill cannot reach it (the
integration notes, section "Windowed density", give what a top must waive).
The bench runs for about 42 to 48 s in the sign-off command, over its advice
of 40 s, because the RTL's own assertions take most of the time. The
sign-off command's `rtl` check rests 13 of 27,409 compare points
(`u_sweep.density`) on random simulation; the project's own proofs cover
them (see the integration notes, section "Equivalence proofs"). Mutants 93
and 107 of the command's draw change no output under any legal input and
stay; the other four survivors are caught by the project's fault patches.
A reset asserts asynchronously, so a ring reset that falls at the edge on
which the configuration bundle loads can give the core one copy with a mix
of old and reset bits until the next copy, within the follow time, and a
read at the edge on which the core reset reaches the ring can return a mix
of the old value and 0 (specification, section "Register ring and
crossings"); no check measures either. Several
groups of flops with a low load duty stay on the free clock (about 2.3 mW by
estimate, listed in the release 1.1 record). The current density check takes
the drop analysis' model, in which each SRAM's current enters at one point
of its rings. The SRAM figures are estimates.

## Building and checking

The tools that each step uses are listed in [tools/](tools/README.rst). The
sign-off command `signoff` (configured in `signoff/`) is required as well,
with OpenROAD-flow-scripts in `$FLOW_HOME` and the sky130A kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, four-state reset check, unit benches, synthesis, placement, floorplan and placed-design checks, scan chains and flush, equivalence, early sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan and placement of revision A into `build/layout-a/` (`REVISION=b` for revision B) |
| `make gds` | clock tree, routing, fill and GDS of revision A (`REVISION=b` for revision B) |
| `make layout-stamps` | the stamp of each stage recomputed from the checkout's files and compared with `build/layout-a/stamps/` without writing (`REVISION=b` for revision B), which every target that only reads a layout runs first, and `make layout-stamps-bad`, whose check must fail on a copy with a changed stamp, a missing stamp and a changed input |
| `make check-floorplan check-placed check-chains scan-flush clock-check units xcheck latency` | the project's own checks |
| `make check-spares` | the spare cells of revision A's final layout: every group in its sites with the planned mix, its inputs on its own tie, its outputs open, and every logic cell within 400 um of a group (`REVISION=b` for revision B); `make check-spares-bad`, `check-floorplan-bad` and `check-placed-bad` show the checks failing on bad copies |
| `make spare-plan` | the figures behind the spare groups' spacing: endpoint slack at ss on revision A's final layout, and the delay and transition of cells driving a wire |
| `make clock-path` | the path to the latest `clk` sink of revision A stage by stage at ss (`CLOCK_SINK=` for another pin) |
| `make current-scale` | the sign-off command's power check alone at ss, tt and ff on both final layouts, and the logic's supply current at ff over that at tt, which `CURRENT_SCALE` takes; `make current-scale-bad` shows its refusals |
| `make eco-trial eco-li1 eco-li1-bad` | the trial metal-only ECO on revision A's routed database into `build/eco-trial/`, judged by `signoff run signoff/santee_pcd_eco.toml`, and its li1 against revision A's, with a moved pad that must fail; written for release 1.2's layout and run at commit `24afa17`, outside `make signoff` and CI; the 1.3 layouts do not need it |
| `make lookahead` | proof by induction, on the sweep and the grower, that the look-ahead queue holds at most 7 labels and that a decided bin always has its previous labels (SymbiYosys with Z3), and `make lookahead-bad`, which must not prove a bound of 6 |
| `make xcheck-bad` | the four-state reset check on a copy of the RTL with a planted fault, which must fail |
| `make equivalence-route equivalence-route-bad` | revision A's routed netlist proved equal to its placed netlist, and a copy with one gate changed, which must fail |
| `make signoff` | both revisions to GDS, the sign-off command on both with their figures recorded in `runs/signoff.csv` (`SIGNOFF_FLAGS=--release` for the release bars instead), every project check on both layouts, the views, the model check and the trial tops |
| `make views REVISION=a` | hand-off views of revision A into `build/views-a/`: GDS, LEF, Liberty at ss, tt and ff, netlists with and without supplies, SPEF at each corner, SDC of both modes, each read back |
| `make views-all` | the views of both revisions and the read-back check's bad-input test |
| `make model-check-all` | the timing models of both revisions against the netlist and extraction at every corner, and the check's bad inputs |
| `make top-trials` | each revision's abstract placed and routed in a trial top, with the bad copies |
| `make current-density-all power-groups supply-sources-check` | current density of the supply grid, power by group, and the feed files against the final layouts |
| `make density-windows REVISION=a` | the kit's windowed metal density script on the final GDS, lowest and highest window and the windows outside 35% to 60% per layer in `build/density-a/` (not part of sign-off), and `make density-windows-bad`, which must fail |
| `make pin-table` | the committed pin tables `doc/pins-a.csv` and `doc/pins-b.csv` |

`build/` is a link to a folder outside the checkout on the team's machines,
so a clean clone starts empty.
