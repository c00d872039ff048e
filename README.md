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

![revision A after routing (release 1.1, run F4)](doc/images/routed-a.png)

Revision B, the shorter outline, is shown in
[doc/images/routed-b.png](doc/images/routed-b.png).

**Status: release 1.1, both revisions SIGNOFF PASS in run F4 and under the release bars in run R4.** Release 1.1
lowers the block's power under the bench's workload from 104.8 mW (A) and
102.2 mW (B) in release 1.0.2 to 80.1 mW (A) and 79.7 mW (B), under the 88
mW goal that the locked limits now hold for each slice of three. Each SRAM
port's clock is gated from a register loaded one cycle ahead, the output
buffers' storage is gated by entry, the clock tree's leaves are sized to
their load, and the grower's look-ahead queue and free-entry logic keep only
what the function needs. Every other target is unchanged. A whole `make
signoff` on a clean clone of commit `1e12719` with an empty build folder
(run F4, 2026-12-26, 20:24 to 23:04) gave SIGNOFF PASS on revision A (30
passed) and on revision B (31 passed), and every project check passed. Two
of revision B's checks ran on run G5, a rebuild equal byte for byte, after a
command run beside F4 disturbed F4's build folder. The release bars (run R4,
`signoff run --release` on F4's layouts and record) gave SIGNOFF PASS on
revision A (31 passed) and on revision B (32 passed). Release 1.1 is signed
off at commit `1e12719` with record `bfe6aa2`. `signoff/pending` is empty. The runs are recorded in
[runs/release-1.1.rst](runs/release-1.1.rst).

The RTL is frozen for release 1.1 at commit `1e12719`.

## Releases

| release | commit | date | verdict | judged under |
|---|---|---|---|---|
| 1.0 | `8796c42` (record `9ed550b`) | 2026-12-26 | SIGNOFF PASS on both revisions under the release bars (runs S-A7, S-B4) | limits without the power goal |
| 1.0.1 | `e4e460c` (record `737d0ee`) | 2026-12-26 | not signed off: revision B's clock-pin slew (153 ps) and revision A's model check stood open (run F2) | limits without the power goal |
| 1.0.2 | `35ceb06` (record `03412c2`, bars `2724bad`) | 2026-12-26 | SIGNOFF PASS on both revisions, and under the release bars (runs F3, R3) | limits without the power goal |
| 1.1 | `1e12719` (record `bfe6aa2`) | 2026-12-27 | SIGNOFF PASS on both revisions (run F4), and under the release bars (run R4) | current limits, with the 88 mW power goal |

Releases 1.0 to 1.0.2 were judged without the power goal, so at their
commits `signoff lock` fails against the current locked limits. `make` at
those commits still rebuilds their layouts and figures.

## Targets

Figures of release 1.1 come from run F4 at commit `1e12719`, those of
release 1.0.2 from run F3 at commit `35ceb06` (see
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.2.rst](runs/release-1.0.2.rst)), unless another run is
named. Slack is at ss 100 C 1.60 V with 5% OCV and 0.35 ns setup
uncertainty, hold at ff -40 C 1.95 V, with extracted wires.

| target | specification | A, 1.1 (F4) | B, 1.1 (F4) | A, 1.0.2 (F3) | B, 1.0.2 (F3) |
|---|---|---|---|---|---|
| power under the workload at tt (estimate) | at most 88 mW | 80.1 mW | 79.7 mW | 104.8 mW | 102.2 mW |
| core clock, setup slack at ss (func / shift) | 12.2 ns met | +1.547 / +3.804 ns | +1.471 / +3.095 ns | +1.819 / +3.672 ns | +1.009 / +1.443 ns |
| hold slack at ff (func / shift) | met, 50 ps uncertainty | +0.137 / +0.137 ns | +0.129 / +0.130 ns | +0.148 / +0.148 ns | +0.136 / +0.136 ns |
| setup slack at tt / ff (func) | met | +4.351 / +4.714 ns | +4.179 / +4.619 ns | +4.102 / +4.557 ns | +4.058 / +4.540 ns |
| clock insertion, clk / ring_clk, ss, to every register and SRAM clock pin (project's clock script) | at most 3.5 ns | 3.174 / 1.564 ns | 2.757 / 2.098 ns | 2.867 / 1.517 ns | 2.924 / 1.677 ns |
| clock-pin slew at tt (sign-off limit) | 150 ps | 122.0 ps | 120.3 ps | 129.9 ps | 117.4 ps |
| sustained rate (bench workload) | 1.0 event per cycle per beam | 1.0000 | 1.0000 | 1.0000 | 1.0000 |
| cells | about 37,000 | 28,082 at `COMPONENT_DEPTH` 48 | same netlist | 30,243 | same netlist |
| utilization | 43% (A), 48% (B) | 43.24% | 48.25% | 43.49% | 48.30% |
| outline, die | about 1.6:1 | 3,283.48 x 2,061.76 um (6.770 mm2), core 1.60:1 | 3,283.48 x 1,849.60 um (6.073 mm2), core 1.79:1 | same | same |
| pins | west, east, south in place in B; north moved with the edge | | 206 in place, 18 moved by 212.16 um | | same |
| static IR drop, 4 mW per SRAM, fed at the strap ends | at most 3% per rail | 0.54% (9.7 mV) | 0.54% (9.6 mV) | 0.73% (13.1 mV) | 0.70% (12.7 mV) |
| supply current density, worst, at 100 C and ff currents (project's check) | technology LEF's limits | 58.7% | 46.4% | 75.3% | 57.9% |
| DRC (density deck included), LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| metal density, worst layer over the die | the kit's deck: at most 60% | 24.3% (met4) | 22.7% (met2) | 24.3% (met4) | 22.7% (met2) |
| timing models against the netlist (project's check) | within 20 ps | 9.5 ps | 5.0 ps | 5.1 ps | 5.4 ps |
| label latency without backpressure | at most 12 cycles | 10 cycles on RTL (`make latency`) | same netlist | 10 cycles | same netlist |
| equivalence with revision A | proved | | equiv PASS, frozen logic PASS | | equiv PASS, frozen logic PASS |
| coverage, lines / branches | 90% | 99.2% / 98.6% | 99.2% / 98.6% | 99.2% / 98.6% | 99.2% / 98.6% |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 16 (97% / 80%) | 29 / 16 (97% / 80%) | 27 / 16 | 27 / 16 |

Figures that involve the SRAMs (their delays, power and IR drop) rest on the
typical-only SRAM view and are estimates.

Power by group (`make power-groups`, from the command's power of each
instance, mW, estimates):

| group | A, 1.1 (F4) | B, 1.1 (F4) | A, 1.0.2 (F3) | B, 1.0.2 (F3) |
|---|---|---|---|---|
| SRAMs, their Liberty view | 19.7 | 19.7 | 36.5 | 36.5 |
| SRAM allowance of the specification | 32.0 | 32.0 | 32.0 | 32.0 |
| clkbuf and clkinv cells | 11.6 | 10.8 | 17.4 | 14.4 |
| clock gates | 6.0 | 6.1 | 4.9 | 5.0 |
| flip-flops and the lockup latch | 7.3 | 7.3 | 10.6 | 10.6 |
| other logic, taps, fill and decap | 3.5 | 3.8 | 3.5 | 3.7 |
| total | 80.1 | 79.7 | 104.8 | 102.2 |
| total without the allowance | 48.1 | 47.7 | 72.8 | 70.2 |

## Documents

- [doc/interface.rst](doc/interface.rst): ports, records, registers and resets
- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [runs/](runs/README.rst): every run that decided something

No item stands in `signoff/pending`. Weaknesses that pass the checks are
listed in the runs and the design review. The kit's windowed density script,
which sign-off does not run, finds every 700 um window over the block under
its 35% minimum on some layer, and the block's fill cannot reach it (the
integration notes, section "Windowed density", give what a top must waive).
The bench runs for about 42 to 48 s in the sign-off command, over its advice
of 40 s, because the RTL's own assertions take most of the time. The
sign-off command's `rtl` check rests 13 of 27,415 compare points
(`u_sweep.density`) on random simulation; the project's own proofs cover
them (see the integration notes, section "Equivalence proofs"). Mutant 93
of the command's draw changes no output under any legal input and stays; the
other four survivors are caught by the project's fault patches. Several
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
