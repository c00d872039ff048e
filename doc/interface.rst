Santee-PCD interface
====================

Santee-PCD bins the photon events of one strong/weak beam pair into voxel
counts, forms a neighborhood density for every height bin when a column
closes, compares it with a tracked background threshold and labels the bins
above threshold as connected components. This document gives everything that
is visible at the ports and registers. A bench that checks the block against
it needs nothing else.

Conventions
-----------

Beam ``b`` is 0 or 1. All core-domain ports are sampled and driven on the
rising edge of ``clk``. Ring ports belong to ``ring_clk``. A valid/ready
transfer happens on a rising edge where both are high. ``COMPONENT_DEPTH``
(written ``N`` below) is 48 unless stated otherwise, and every rule below
holds for any ``N`` from 16 to 48.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 82 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, at most 20 MHz, at any lower frequency and any
       phase against ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``event{b}_valid``
     - in
     - 1
     - clk
     - event word offered
   * - ``event{b}_ready``
     - out
     - 1
     - clk
     - event word taken; driven by a register
   * - ``event{b}_data``
     - in
     - 32
     - clk
     - event word
   * - ``label{b}_valid``
     - out
     - 1
     - clk
     - record offered; driven by a register
   * - ``label{b}_ready``
     - in
     - 1
     - clk
     - record taken
   * - ``label{b}_data``
     - out
     - 32
     - clk
     - output record; driven by a register
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring frame present
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - forwarded frame present
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - forwarded frame
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; constant 0 before scan insertion

``event{b}_valid`` and ``label{b}_ready`` may change in any cycle. An offered
event word must stay unchanged until it is taken, and the block holds an
offered record unchanged until it is taken.

Event word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``height``
     - raw height bin, 0 to 511
   * - 15:9
     - ``flags``
     - bit 9 is ``discard``; bits 15:10 are ignored
   * - 30:16
     - ``shot``
     - shot index; on a close word it becomes the column tag
   * - 31
     - ``close``
     - column-close marker; the word carries no photon

A word with ``close`` = 1 is a close word, whatever its other bits. Any other
word is a photon event. An event with ``discard`` = 1 is taken and counts
nothing. Every other event increments the count of one voxel.

Binning
-------

Each beam has a ring of 12 columns, numbered 0 to 11, of 512 height bins
with an 8-bit count each. After a core reset every count is 0 and the filling
column is 0. Each close word closes the filling column ``c`` and makes
``(c + 1) mod 12`` the filling column.

An event is binned at height ``v = (height + offset) mod 512`` of the filling
column, where ``offset`` is the beam's window offset in effect for that
column. The count at ``v`` increments by one and saturates at 255. An event
that finds its voxel at 255, and an event with ``discard`` set, increments the
beam's dropped-event counter instead.

Events on the same voxel may arrive in consecutive cycles. Each is counted
exactly once, in arrival order, at one event per cycle.

The window offset in effect for a column is the core's copy of ``OFFSET``
(see Registers) at the moment the close word of the previous column is taken,
or, for the first column after a core reset, at the moment ``event{b}_ready``
first rises. A register write therefore never changes the offset inside a
column.

Column processing
-----------------

When column ``c`` of beam ``b`` closes, a sweep of that column is queued. One
sweep engine serves both beams in the order their close words reach it, that
is, in the order in which the close words are taken, a held close word
counting from the cycle in which ``event{b}_ready`` rises again. When
both beams' requests reach it in the same cycle, beam 0 is served first. A
sweep of column ``c`` computes, for every height ``h`` from 0 to 511:

* the running sum ``S(h)``, the sum of the counts at ``h`` of the 10 columns
  ``c-9`` to ``c`` (modulo 12). Columns that have never been filled since the
  core reset count as 0.
* the density ``D(h) = S(h-3) + S(h-2) + ... + S(h+3)``, where ``S`` outside
  0 to 511 is 0. ``D`` is at most 17,850 and is 15 bits wide.
* ``signal(h)``, which is true when ``D(h) > T``, where ``T`` is the beam's
  threshold for this column (see Background threshold).

Column ``(c + 2) mod 12`` (the column ``c - 10``) leaves the window during the
sweep and is cleared to zero, so it is empty when it becomes the filling
column.

Because the sweep of column ``c`` clears column ``c + 2``, a close word of beam
``b`` that would make column ``c + 2`` the filling column is held inside the
block until that clear is complete, which is before that sweep offers its
column-end record. While it is held, ``event{b}_ready`` falls no later than the
second cycle after the close word was taken, and at most one further word is
taken before it falls. No word is lost or reordered. With the columns of the
Minimum column length section, no close word is held.

Background threshold
--------------------

Each beam keeps a mean ``M``, an unsigned fixed-point number with 16 integer
and 6 fraction bits, reset to 0 by a core reset. Let ``m = M >> 6``.

At the start of each sweep of beam ``b``, the block takes that beam's ``K``
and ``FLOOR`` and computes the column's threshold:

#. ``e`` is the smallest even number with ``(m >> e) < 64``.
#. ``r = Q[m >> e] << (e / 2)``, where ``Q[i] = floor(16 * sqrt(i) + 0.5)``
   for ``i`` = 0 to 63, so ``r`` is ``sqrt(m)`` with 4 fraction bits.
#. ``p = K * r``, where ``K`` has 4 fraction bits, so ``p`` has 8.
#. ``T = max(min(m + (p >> 8), 65535), FLOOR)``.

After a core reset ``M`` is 0, so the threshold of the first column is
``FLOOR``.

During the sweep, for ``h`` = 0 to 511 in order, every bin with
``D(h) <= T`` updates the mean:

``M = M + (((D(h) << 6) - M) >>> 6)``

where the difference is a signed number and ``>>>`` is an arithmetic shift
(rounding toward minus infinity). Bins above the threshold leave ``M``
unchanged. At the end of the sweep, if fewer than 256 of the column's 512
bins had ``D(h) <= T``, the mean is raised once more:

``M = min(M + ((((T + 1) << 6) - M + 3) >>> 2), 2^22 - 1)``

This keeps the tracker from locking with every bin above threshold, even
with ``K`` or ``FLOOR`` at 0, while a broad return that covers less than half
of the column never enters the mean.

Component labeling
------------------

A component is a set of signal bins connected through 8-neighborhood across
height (same column) and across consecutive columns of one beam. Each beam
has ``N`` table entries. A label is a 6-bit number: 0 means no component,
``i + 1`` means entry ``i`` (``i`` = 0 to ``N - 1``), and 63 is the overflow
label.

For the sweep of column ``c`` of beam ``b``, let ``prev(h)`` be the label
given to bin ``h`` in the beam's previous sweep (0 after a core reset, 0 for
``h`` outside 0 to 511), taken after every merge so far, and let ``cur(h)`` be
the label given in this sweep (``cur(-1) = 0``). The overflow label counts as
0 in every rule below. Bins are decided in order ``h`` = 0 to 511. A bin
with ``signal(h)`` false gets label 0. For a signal bin:

#. Let ``A`` be the first non-zero label among ``cur(h-1)``, ``prev(h-1)``,
   ``prev(h)``, and ``B = prev(h+1)``.
#. If ``A`` and ``B`` are both non-zero and differ, ``B`` merges into ``A``:
   the bin gets ``A``, every later use of ``B`` (in this sweep and the next)
   reads as ``A``, and ``A`` takes over ``B``'s height extent, column span
   and photon count. Otherwise the bin gets whichever of ``A`` and ``B`` is
   non-zero.
#. If both are zero, the bin gets the lowest free entry, which starts a new
   component with a column span of 1. If no entry is free, the bin gets the
   overflow label and the beam's overflow counter increments.

A bin that gets a component's label extends that component: its height
extent widens to include ``h`` and its photon count grows by the count of
voxel ``h`` of column ``c`` (the column just closed, not the sum). At most
one merge happens per bin.

A component's height extent is its lowest and highest bin. Its column span
counts the columns in which it was extended, and after a merge it is the
larger of the two spans. A component counts as new in the sweep that created
it, until it absorbs a component that is not new. The span saturates at 1,023 and the photon count at
1,048,575, including when a merge adds two counts.

Closure. After bin 511 of a sweep, every entry ``i`` is visited in order 0 to
``N - 1``:

* an entry that merged into another in this sweep emits a merge record (loser
  ``i + 1``, survivor). The survivor is the component that the loser belongs to
  after the sweep's last merge. The entry is freed at the end of the beam's
  next sweep.
* a live entry that was not extended in this sweep emits its two summary
  words and is freed.
* a live entry that was extended has its span increased by one and emits
  nothing, unless it is new (its span of 1 already counts this column).

Then the column-end record is emitted. An entry freed here can be given to a
new component in the beam's next sweep.

Output records
--------------

Each beam's stream carries, per sweep: the bin records of the signal bins in
height order, then the closure records in entry order, then one column-end
record. All fields not listed are 0.

.. list-table::
   :header-rows: 1

   * - record
     - 31:30
     - fields
   * - signal bin
     - 0
     - 29:24 label, 23:15 height ``h``, 14:0 density ``D(h)``
   * - summary word 1
     - 1
     - 29:24 label, 23:15 lowest bin, 14:6 highest bin
   * - summary word 2
     - 2
     - 29:20 column span, 19:0 photon count
   * - merge
     - 3
     - 29 = 0, 28:23 loser label, 22:17 survivor label
   * - column end
     - 3
     - 29 = 1, 28:14 column tag, 13:4 number of signal bins, 0 overflow

Summary word 2 always follows word 1 of the same entry. The column tag is the
``shot`` field of the close word. The number of signal bins counts overflow
bins too. The overflow bit is 1 when any bin of the column got the overflow
label.

The two streams are independent. A consumer must drain each stream without
waiting for the other, because one stream's backpressure can delay the other
beam's queued sweep. Each stream has a 16-record buffer, and any pattern of
``label{b}_ready`` gives the same records in the same order.

Minimum column length
---------------------

A sweep takes at most 515 + 12 + (2N + 1) + 4 cycles with its stream ready:
515 bins (three past the top to finish the density), the pipeline, the closure
and its start. At ``N`` = 48 that is 628 cycles, and two sweeps back to back
take at most 1,256. A column of 1,300 words or more (the close word included)
on both beams, with both streams always ready, is therefore taken at one word
per cycle on each beam for every ``N`` from 16 to 48, including when both
beams close in the same cycle.

Registers
---------

Frames on the ring are 32 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - ``done``
   * - 30
     - ``write`` (1) or read (0)
   * - 29:26
     - ``hop``
   * - 25:24
     - reserved, 0
   * - 23:16
     - register address
   * - 15:0
     - data

Every frame taken on ``ring_in`` leaves on ``ring_out`` exactly one
``ring_clk`` cycle later. ``ring_out`` is driven from the edge that takes the
frame, so the next node takes it at the following edge. A frame with
``done`` = 0 and ``hop`` = 1 is executed by this slice and leaves with
``done`` = 1 and ``hop`` = 0. A write stores the data field in the register
and leaves with its data field unchanged. A read leaves with the register's
value in the data field, and the other fields unchanged. A frame with
``done`` = 0 and ``hop`` above 1 leaves with ``hop - 1``. Any other frame
leaves unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x00 + 0x10 b
     - ``K``
     - RW
     - 7:0
     - 0x30
     - sigma multiple, 4 integer and 4 fraction bits
   * - 0x01 + 0x10 b
     - ``FLOOR``
     - RW
     - 15:0
     - 20
     - lowest threshold
   * - 0x02 + 0x10 b
     - ``OFFSET``
     - RW
     - 8:0
     - 0
     - window offset added to each event's height
   * - 0x03 + 0x10 b
     - ``MEAN``
     - RO
     - 15:0
     - 0
     - ``M >> 6``
   * - 0x04 + 0x10 b
     - ``THRESHOLD``
     - RO
     - 15:0
     - 0
     - ``T`` of the beam's latest sweep
   * - 0x05 + 0x10 b
     - ``DROPPED``
     - RO
     - 15:0
     - 0
     - dropped events, saturating
   * - 0x06 + 0x10 b
     - ``OVERFLOW``
     - RO
     - 15:0
     - 0
     - overflow-labeled bins, saturating

A read of any other address returns 0. A write to any other address, or to a
read-only register, changes nothing but still sets ``done``. Unused bits of a
register read as 0.

The RW registers live in the ring domain. The core uses a copy, which follows
the registers within 10 ``ring_clk`` cycles plus 10 ``clk`` cycles of a write.
A write reaches the block's function only at the points that the Binning and
Background threshold sections name. The read-only registers are copies of
core-domain state and show it within the same time, counted from the cycle in
which the word that changes it is taken (for a word taken in the cycle after a
close word that is held, from the cycle in which ``event{b}_ready`` rises
again), or in which the sweep's column-end record is offered. After both clocks
have run for that long with no events, a read returns the value at the end of
the last sweep.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
assert asynchronously and release in step with their own clock. Each must be
held low for at least 4 cycles of its own clock. They may be asserted in any
order, alone or together, at any time.

Core reset. Every count, running sum and label is cleared, ``M`` and the
counters are 0, every entry is free, both output buffers are empty and any
queued or running sweep is abandoned. ``event{b}_ready`` and ``label{b}_valid``
are 0 while ``rst_n`` is low. After ``rst_n`` rises, the block clears its
memories (512 cycles) and then waits for one copy of the RW registers from
the ring domain. Only then does ``event{b}_ready`` rise, within 600 ``clk``
cycles plus 10 ``ring_clk`` cycles of ``rst_n`` rising. A core reset leaves
the RW registers unchanged, so the first column uses their current values.
The read-only registers take their reset values when ``rst_n`` falls, and
then follow the core as stated under Registers.

Ring reset. The RW registers return to their reset values, and
``ring_out_valid`` is 0 while ``ring_rst_n`` is low. A frame taken in the last
``ring_clk`` cycle before ``ring_rst_n`` falls is lost, and a write in it has
no effect. A frame offered while ``ring_rst_n`` is low, or in the first 2
``ring_clk`` cycles after it rises, is dropped: it does not appear on
``ring_out``, and it has no effect. Later frames are handled normally. The core
domain keeps running. Its copy of the RW registers takes the reset values
within the time stated under Registers, and from then on they reach the
function at the usual points. The read-only registers keep following the core
while ``ring_rst_n`` is low, so the first frame handled after the release
reads the core's state.

Scan and test
-------------

With ``test_mode`` = 0 and ``scan_en`` = 0 the block is in functional
operation, and ``scan_in`` is ignored. ``scan_out`` is driven by the last flop
of each scan chain once the chains are stitched.

With ``test_mode`` = 1 each reset acts straight from its pin, bypassing the
synchronizers, so the domain leaves reset in the cycle in which the pin rises
rather than two cycles later. No frame is then dropped after ``ring_rst_n``
rises, and ``event{b}_ready`` can rise 512 cycles after ``rst_n``. With
``scan_en`` = 0 the block otherwise works as in functional operation, which is
how scan capture sees it. ``test_mode`` must only change while both resets are
asserted.

With ``scan_en`` = 1 every flop shifts along its chain and the clock gates
are open. ``scan_en`` must be 0 whenever ``test_mode`` is 0.
