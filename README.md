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

![revision A after detailed placement (run P2)](doc/images/placed-a.png)

**Status: not signed off.** Revision A has been placed (run P2). The clock
tree, scan stitching, routing, GDS and the full sign-off run are still open,
as is revision B.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 100 C 1.60 V, OCV | 12.2 ns | +1.047 ns WNS, ideal clocks, placed | P2 |
| sustained rate | 1.0 event per cycle per beam | 1.0000 (bench workload) | bench |
| cells | about 37,000 | 30,243 at `COMPONENT_DEPTH` 48 | S2 |
| utilization, revision A | 43% | 42.73% placed | P2 |
| utilization, revision B | 48% | floorplan only | |
| aspect, revision A | about 1.6:1 | 1.60:1 (core 3263 x 2040 um) | P2 |
| clock insertion delay | at most 3.5 ns | not measured yet | |
| static IR drop | at most 3% per rail | not measured yet | |
| hold at ff | met | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |

Runs are recorded in [runs/](runs/README.rst). Slack figures rest on the
typical-only SRAM timing view and are estimates.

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
| `make ci` | the test command: bench, mutants, four-state reset check, synthesis, placement, floorplan and placed-design checks, equivalence, early sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan and placement of revision A into `build/layout-a/` (`REVISION=b` for revision B) |
| `make check-floorplan check-placed picture` | the layout checks and the picture |

`build/` is a link to a folder outside the checkout on the team's machines,
so a clean clone starts empty.
