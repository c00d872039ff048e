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

![revision A after routing (run C2)](doc/images/routed-a.png)

**Status: not signed off.** Revision A has been routed and taken through
the whole sign-off command (run S-A1 on the routed layout R2, then S-A2 on
C2, the current flow). Revision B has been floorplanned only, so neither
revision B nor its equivalence with revision A has been built or checked.
Open items stand in `signoff/pending` and in the runs' records.

The RTL is frozen at commit `0d0cf2d`.

## Targets

| target | specification | measured, revision A | run |
|---|---|---|---|
| core clock, ss 100 C 1.60 V, 5% OCV, 0.35 ns uncertainty | 12.2 ns | setup slack +1.159 ns (func), +2.214 ns (shift) | S-A1 |
| hold, ff -40 C 1.95 V | met | +0.112 ns | S-A1 |
| sustained rate | 1.0 event per cycle per beam | 1.0000 (bench workload) | S-A1 |
| cells | about 37,000 | 30,243 at `COMPONENT_DEPTH` 48 | S2 |
| clock insertion, clk pin to every register and SRAM clock pin, ss with OCV | at most 3.5 ns | 3.222 ns clk, 1.783 ns ring_clk (placement-estimated wires) | C2 |
| utilization, revision A | 43% | 43.21% routed (command: 42.95% on R2) | C2, S-A1 |
| aspect, revision A | about 1.6:1 | 1.60:1, core 3263 x 2040 um | C2 |
| utilization, revision B | 48% | not built | |
| static IR drop, 4 mW per SRAM | at most 3% per rail | 0.145% (2.61 mV) | S-A1 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | S-A1 |
| coverage, lines and branches | 90% | 99.2%, 98.6% | S-A1 |
| mutants, all and control | 85%, 70% | 90%, 80% | S-A1 |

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
| `make gds` | clock tree, routing, fill and GDS of revision A |
| `make check-floorplan check-placed check-chains scan-flush clock-check units xcheck` | the project's own checks |
| `signoff run signoff/santee_pcd.toml` | the whole sign-off of revision A |

`build/` is a link to a folder outside the checkout on the team's machines,
so a clean clone starts empty.
