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

![revision A after routing (run C4)](doc/images/routed-a.png)

**Status: not signed off.** Revision A went through the whole sign-off
command twice. The second run (S-A2, on the routed layout C2) passed 29
checks, DRC and LVS among them, and failed one: the clock-pin slew at the
typical corner, because each clock gate copy drove up to 20 flops. The flow
now copies gates for groups of at most 8 flops (run C4), which passes the
command's whole timing group (run S-A3) but has not had a whole run yet. Revision B
is routed (run B2) with every pin where it must be, but has not been
through the sign-off command, and its equivalence with revision A has not
been run. Open items stand in `signoff/pending` and in the runs' records.

The RTL is frozen at commit `0d0cf2d`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 100 C 1.60 V, 5% OCV, 0.35 ns uncertainty | 12.2 ns | setup slack +1.379 ns (func) | S-A3 |
| hold, ff -40 C 1.95 V | met | +0.138 ns | S-A3 |
| sustained rate | 1.0 event per cycle per beam | 1.0000 (bench workload) | S-A2 |
| cells | about 37,000 | 30,243 at `COMPONENT_DEPTH` 48, the most the accepted depths give | S2 |
| clock insertion, clk pin to every register and SRAM clock pin, ss with OCV | at most 3.5 ns | 2.794 ns clk, 1.653 ns ring_clk (extracted), skew 0.443 ns | C4 |
| clock-pin slew at tt (sign-off limit) | 150 ps | 120 ps (328 ps on C2) | S-A3 |
| utilization, revision A | 43% | 43.21% | S-A2 |
| aspect, revision A | about 1.6:1 | 1.60:1, core 3263.24 x 2040.00 um | S-A2 |
| utilization and aspect, revision B | 48% | 48.23%, 1.79:1 (core 3263.24 x 1827.84 um) | B2 |
| pins of revision B | west, east, south in place; north moved with the edge | 206 in place, 18 moved by 212.16 um | B2 |
| static IR drop, 4 mW per SRAM | at most 3% per rail | 0.145% (2.61 mV) | S-A2 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | S-A2 |
| coverage, lines and branches | 90% | 99.2%, 98.6% | S-A2 |
| mutants, all and control | 85%, 70% | 90%, 80% | S-A2 |

Runs are recorded in [runs/](runs/README.rst). Figures that involve the
SRAMs (their delays, power and IR drop) rest on the typical-only SRAM view
and are estimates.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, records, registers and resets
- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage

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
| `make check-floorplan check-placed check-chains scan-flush clock-check units xcheck` | the project's own checks |
| `make signoff` | both revisions to GDS, the sign-off command on both with their figures recorded in `runs/signoff.csv` (`SIGNOFF_FLAGS=--release` for the release bars instead) and every project check on both layouts |
| `make views-all` | hand-off views of both revisions (`make views REVISION=a` for one) into `build/views-a/` and `build/views-b/`, each read back |

`build/` is a link to a folder outside the checkout on the team's machines,
so a clean clone starts empty.
