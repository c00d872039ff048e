Release 1.1
===========

Release 1.1 lowers the block's power under the workload from 104.8 mW (A)
and 102.2 mW (B) in run F3 to 80.1 mW (A) and 79.7 mW (B) in run F4, against
the 88 mW goal that the locked limits now hold. Every other target is
unchanged. The RTL changes four things, each from a report: each SRAM port's
clock is gated, the output buffers' storage is gated, the grower's
look-ahead queue is sized to its bound and the component table drops its
second-free search. The flow sizes the clock tree to its load and places the
memory port gates at their pins. Its whole run is F4, and R4 applies the
release bars to F4's layouts.

Memory clocks (runs G1, P1)
---------------------------

In run F3 the SRAM view drew 36.5 mW on both revisions, all of it on the
macros' two clock pins at 13.8 pJ an edge whether or not the port was
selected, while the selects were idle in about half of the workload's
cycles. Each port now has its own clock gate, enabled from a register that
the user loads with the port's select for the next cycle (specification,
section "Memory clocks"). Run G1 (revision A at ``b86bd84``, the previous
clock tree) took the SRAM view from 36.5 to 19.7 mW:

==========================  ==============  ==============
group (mW, run)             A, F3           A, P1
==========================  ==============  ==============
SRAM view                   36.5            19.7
SRAM allowance              32.0            32.0
clkbuf and clkinv cells     17.4            16.9
clock gates                 4.9             5.2
flops and the latch         10.6            10.7
other logic, taps, fill     3.5             3.7
total                       104.8           88.3
==========================  ==============  ==============

Revision B gave 89.9 mW in the same run (P1-B), with 17.9 mW of clock
buffers (415 ``clkbuf_16``).

A review of the change worked read capture, the binner's forwarding across
a closed gate, the sweep, reset, scan and the insertion cap through the plan
and the RTL, with simulations of its own. It found no functional fault. Its
three findings are rows 45 to 47 of the design review: stuck-at-1
announcements passed every bench (the unit benches now check each
announcement against the port's use), the saving is wider than the selects
suggest (forwarded voxels and credit stalls open a read port without a
read), and the insertion cap needs the gate placed near its pin.

Up to layout G3 the placer put the memory port gates, and in G3 the gates of
``u_count_plane0.u_bank0`` sat about 1,000 um from their macro: the clock
script gave 3.519 ns of insertion at ss on
``u_count_plane1.u_bank2.u_macro/clk1``, over the 3.5 ns cap, and a
transition of 1.55 ns at ``u_count_plane0.u_bank0.u_macro/clk0`` (placement
wires). The gate clone step now moves each memory port gate just outside the
macro's halo on the edge of its pin, before the tree is built. In G4 the
clock script gave 3.327 ns (A) and 2.956 ns (B) at ss on placement wires,
and run P4's sign-off power, slack and clocks on G4 gave 79.6 mW (A) and 79.8
mW (B).

Flops behind clock gates (item of the power work)
-------------------------------------------------

Run F3's synthesized netlist holds 9,006 flops, 6,291 of them (69.9%) behind
a clock gate, 2,414 on the free ``clk`` and 301 on ``ring_clk``. The enable
duty of every large group on the free clock was measured in the workload run
(24,252 cycles out of reset) with monitors bound into the RTL in the
simulator. The saving is each group's clock-pin power at tt (3.86 uW a
``sdfrtp_1`` and 3.26 uW a ``sdfxtp_1`` at 82 MHz, which run F3's instance
power confirms) times the idle share, less one ``sdlclkp_4``:

=========================================  =====  ======  ==================
group                                      flops  duty    saving, estimate
=========================================  =====  ======  ==================
output buffer storage, each stream         480    0.000   1.56 mW (gated)
component table free tracker, each table   104    0.04    0.38 mW
register ring status bundle (``clk``)      128    0.08    0.38 mW
binner skid, column and drop count, each   83     0.01    0.32 mW
register ring core configuration           68     0.08    0.24 mW
sweep requests and launch context          70     0.02    0.24 mW
grower look-ahead queue                    125    0.68    0.15 mW
grower decided-bin registers               55     0.68    0.06 mW
binner intake, each                        27     1.00    none
=========================================  =====  ======  ==================

Only the output buffers' storage was gated, one gate per entry so that each
entry's flops need no load enable: with one gate over the storage, synthesis
still put a mux in front of each flop and revision B reached 48.77% against
the floorplan check's ceiling of 48.5%. The smaller groups stay on the free
clock. Together they would save about 2.3 mW by this estimate, less their
gate copies, and gating them needed enables that also cover the reset
values of their flops, which this release did not verify. In run F4's
routed netlist of revision A, 7,251 of the 8,943 flops and the lockup latch
(81.1%) take their clock from a gate or a gate copy.

Look-ahead queue and free entry
-------------------------------

Bin h is decided five cycles after bin h+3 is issued, and its label arrives
two cycles after its read, so the grower holds prev(h-1) to prev(h+5), 7
labels, under any stall pattern. The queue held 20. It now holds 7, and
``make lookahead`` proves the bound by k-induction on the sweep and the
grower (SymbiYosys with Z3, about 15 s), while ``make lookahead-bad`` shows
that the proof does not pass with a bound of 6. The component table
searched for a second free entry for an allocation in the next cycle, which
never comes, because the next bin inherits the new label; it now registers
its lowest free entry, and assertions hold the spacing. Mutants 7 (slot 11)
and 14 (the second free entry) of the earlier draw are gone with the logic.

Clock tree (trials on F3's placements)
--------------------------------------

The tree builder's log gives the cause of the spread: without a transition
of its own it aimed its leaves at 162.8 ps at ss and grew each cluster to
what ``clkbuf_16``, the largest buffer of its list, drives (about 87 fF).
Clusters over ``clkbuf_8``'s reach (52 fF) became ``clkbuf_16``, so small
moves of the sinks moved the count by hundreds. The builder now gets
``clkbuf_4`` and ``clkbuf_8`` only and a leaf transition of 190 ps at ss,
which is 120 ps at tt (specification, section "Clock tree"). All trials ran
from F3's placements at 4 threads; power is an OpenROAD estimate at default
activity, for comparison only:

==============================  ====  ==========  =========  ==========  ===========
setting                         rev   tree cells  clkbuf_16  ss setup    tree power
==============================  ====  ==========  =========  ==========  ===========
F3's settings                   A     784         347        +1.748 ns   16.55 mW
F3's settings                   B     672         168        +1.318 ns   13.16 mW
``clkbuf_4``, ``clkbuf_8``      A     607         0          +1.994 ns   10.57 mW
``clkbuf_4``, ``clkbuf_8``      B     762         0          +1.536 ns   12.47 mW
plus 10 sinks within 60 um      A     1,040       0          +1.877 ns   13.50 mW
plus leaf transition 0.17 ns    A     812         0          +1.715 ns   12.00 mW
plus leaf transition 0.19 ns    A     544         0          +1.822 ns   10.40 mW
plus leaf transition 0.19 ns    B     514         0          +1.434 ns   10.40 mW
0.19 ns, 200 um between bufs    A     765         0          +1.751 ns   13.24 mW
==============================  ====  ==========  =========  ==========  ===========

The 0.19 ns setting gave the same tree in four repeated runs. A buffer
distance of 200 um pushed A's insertion to 3.98 ns, over the cap. Repair
sized 233 of A's gate copies down to ``sdlclkp_1``, past their load budget;
the smaller gates are now barred after the copies are made. One tap a build
still grows to 50 to 95 cells, but the tree's power stays steady.

Windowed density (runs D-F3, D-F4)
----------------------------------

``make density-windows`` runs the kit's windowed density script (700 um
windows stepped by 70 um, 35% to 60% on li1 and met1 to met4) on a final
GDS and fails only when the script cannot run; ``make density-windows-bad``
shows it failing on a missing GDS and on a file that is not one. On F3's
and F4's layouts every window lies under 35% on at least one layer, and no
window is over 60%. Each run took about 50 minutes, most of it in the tiles
over the SRAMs. Lowest and highest window by layer:

=====  ===============  ===============  ===============  ===============
layer  A, F3            B, F3            A, F4            B, F4
=====  ===============  ===============  ===============  ===============
li1    7.3 to 30.2%     7.5 to 31.3%     7.3 to 38.1%     10.5 to 31.4%
met1   17.4 to 31.4%    17.3 to 30.9%    17.5 to 33.1%    17.3 to 31.4%
met2   12.8 to 32.9%    11.5 to 31.7%    13.6 to 32.7%    12.2 to 31.6%
met3   9.8 to 27.8%     10.6 to 23.4%    10.2 to 27.2%    9.8 to 21.8%
met4   13.6 to 42.0%    12.5 to 37.7%    13.0 to 42.1%    12.1 to 37.3%
=====  ===============  ===============  ===============  ===============

The block's fill already takes every gap 3 um from a wire; what is left at
that spacing would raise the lowest window by at most 0.6 points. Inside
the SRAMs met3 and met4 cover 3.3% and 1.0%, so no fill outside them
reaches 35% over them, and denser fill near the wires would add coupling
that the sign-off extraction would then carry. The fill was left as it is,
and the integration notes (section "Windowed density") say what a top must
waive. The script also reads the last row and column of windows up to 5
points high, because it prorates them with the wrong fraction.

Whole run F4
------------

On 2026-12-26 a clean clone of commit ``1e12719`` was made with an empty
build folder, and ``make signoff`` was run from 20:24 to 23:04. The sign-off
command gave::

    SIGNOFF PASS santee_pcd-a: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS santee_pcd-b: 31 passed; not applicable: rebuilt, levels, record

Every project check passed on revision A, and on revision B every check
but two that could not run: the floorplan check and the chain and flush
check. At 22:34, a picture target run from another checkout with its layout
folder pointed at F4's build rewrote F4's stage stamps with that checkout's
hashes. F4's next floorplan checks found the stamps changed and rebuilt both
layouts in place. Revision A's rebuild came out byte for byte equal to its
sign-off inputs. Revision B's collided with the picture target's own
rebuild of the same folder and stopped, so the floorplan check failed and
the chain check found no final netlist. The final DEF and GDS of both
revisions still carry the checksums that their sign-off runs recorded.
Run G5 then rebuilt both layouts at ``1e12719`` in a clean clone from F4's
synthesis, and both final DEFs equal F4's byte for byte (the GDS differs
only in its time stamp). On G5, revision B's floorplan check (48.25%), the
chain check (8,942 flops, 0 errors), the flush (``SCAN PASS: 8 chains,
longest 1118``) and the two netlist proofs (B placed against A stitched, B
routed against A routed) passed. The layout pictures in ``doc/images`` were
drawn from G5's final DEFs.

Among the project checks: ``make lookahead`` passed and ``lookahead-bad``
did not prove the bound of 6; the clock script passed at every corner on
both revisions; the timing models agree with the netlist within 9.5 ps (A)
and 5.0 ps (B); the trial tops route 224 nets with 0 opens, router, design
rule and antenna violations; the current density check passed (worst 58.7%
on A, 46.4% on B); every bad input failed as it must.

==========================================  ==================  ==================
check                                       revision A          revision B
==========================================  ==================  ==================
power, workload (mW, estimate)              80.1                79.7
  of which SRAM view / allowance            19.7 / 32.0         19.7 / 32.0
  clkbuf and clkinv cells                   11.6                10.8
  clock gates                               6.0                 6.1
  flops and the lockup latch                7.3                 7.3
  without the allowance                     48.1                47.7
setup ss func / shift (ns)                  +1.547 / +3.804     +1.471 / +3.095 ns
hold ff (ns)                                +0.137              +0.129
clock insertion ss, clk / ring_clk (ns)     3.174 / 1.564 ns             2.757 / 2.098 ns
clock-pin slew at tt (ps)                   122.0               120.3 ps
tree cells under the taps (clkbuf_16)       493 (0)             383 (0)
clock buffers and inverters, all            833                 1,014
utilization                                 43.24%              48.25%
worst drop, VDD / VSS                       0.54% / 0.48%       0.54% / 0.53%
current density, worst                      58.7%              46.4%
density, worst metal (deck maximum 60%)     24.3% (met4)        22.7% (met2)
router violations, DRC, LVS                 0, 0, clean         0, clean, 0, 0
model check, worst difference (ps)          9.5 ps           5.0 ps
mutants, all / control                      29 of 30 / 16 of 20 29 / 16 (97% / 80%)
==========================================  ==================  ==================

The tree builder's cells under the tap nets came to 493 (A) and 383 (B) in
F4, 497 and 518 in G4, with no ``clkbuf_16``, against 756 and 645 (341 and
163 ``clkbuf_16``) in F3's final layouts. All clock buffers and inverters,
including the repair's ``clkbuf`` cells on data nets, number 833 (A) and
1,014 (B) against 1,098 and 1,323 in F3. Revision A's count moved by 4
cells between G4 and F4, revision B's by 135, and their power stayed within
0.3 mW: the clkbuf and clkinv group drew 11.4 (A) and 11.1 mW (B) in P4 on G4, and 11.6 and 10.8 mW in F4.

Mutant survivors of F4's draw: 16 (count saturation), 90 and 92 (lost
resets), 109 (the ring's configuration bundle), each caught by a
``[[fault]]`` patch that the command's ``faults`` check runs, and 93, which
changes no output under any legal input. The surviving mutants 3 and 14 of
an intermediate run came from an output buffer storage written as one
memory on 15 clocks, which the command's prover could not model; with the
storage as plain registers they were proved or set aside.

Release bars (run R4)
---------------------

R4 applied the release bars (``signoff run --release``) to F4's layouts and
build, in F4's clone with F4's record in ``runs/signoff.csv``, one revision
at a time, each into a folder of its own so that F4's project checks could
go on reading F4's reports. Revision A ran from 22:33 to 23:36 on
2026-12-26. Revision B's first run (from 23:36) was stopped at 00:35 after
every group through ``goals`` had passed, before the command wrote its
verdict and ``report.json``; it decides nothing and is not counted. Revision
B was run again on the same layouts (final DEF checksum unchanged,
``027b1cbb9a4c...``) from 00:53 to 01:54 on 2026-12-27::

    SIGNOFF PASS santee_pcd-a: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS santee_pcd-b: 32 passed; not applicable: rebuilt, levels

Figures of the release bars (the command's ``figures:`` line): power A
80.08 mW, B 79.66 mW; setup slack at ss A +1.547 ns, B +1.471 ns; hold
slack at ff A +0.137 ns, B +0.129 ns. The ``record`` check passed on both
(17 items: every figure measured and recorded, each equal to F4's record
within the command's tolerance).

Not run or not checked
----------------------

- Flop groups with a low load duty other than the output buffers' storage
  stay on the free clock (about 2.3 mW by estimate, table above).
- The clock tree still leaves one tap a build with 50 to 95 cells, and the
  count under the taps moved by 135 cells on revision B between G4 and F4.
- Every window of the kit's windowed density script lies under 35% on some
  layer; it is a top's waiver, not a sign-off check.
- Power and drop rest on the typical-only SRAM view and are estimates. The
  SRAM view's power follows its clock pins, so the gated saving is only as
  good as the view's model of an idle port.
