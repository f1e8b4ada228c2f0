karshi-fru specification
========================

karshi-fru is the foveated reconstruction unit of an eye-tracked headset
display processor. It rebuilds full-resolution frames for both eyes from
jittered samples, rendered at full rate in the fovea and at half or
quarter rate per axis outside it, and from the previous frame's output,
the history. It runs at 1.35 GHz (740.7 ps) in ASAP7 and finishes 3
pixels a cycle inside a band, 4.05 Gpixel/s, against 3.54 Gpixel/s for
two 3840 x 3840 panels at 120 Hz. Region edges and band turns cost a few
stall cycles, which Delivery rate counts.

The unit is a top level, ``karshi_fru``, with 24 SRAM macros and 12
instances of one hardened tile, ``fru_tile``. The ports, stream formats,
registers and resets are in ``doc/interface.rst``. This document gives the
function, bit-exact, and the structure and timing that produce it.

Processing order
----------------

A frame is processed in bands of 24 rows, the eyes alternating band by
band (left band 0, right band 0, left band 1). Within a band the unit
walks the columns from left to right. Within a column it finishes one
group of three vertically adjacent pixels a cycle: group ``g`` holds band
rows ``3g`` to ``3g + 2``, so a column is 8 groups. Every stream travels
in this band-column order, and the display pipe's band buffer turns bands
into lines.

Tile ``t`` (0 to 11) computes band rows ``t`` and ``t + 12`` of every
column. Its first pixel is in group ``t div 3`` and its second in group
``4 + t div 3``, four groups later, so each tile takes a pixel every 4
cycles and the 12 tiles give 3 pixels a cycle. The band height is fixed
at 24 and the tile count must divide it; 12 is built.

We call a band row that a tile computes a *row slot*. Slot ``y`` (0 to
23) belongs to tile ``y mod 12``, in its half ``y div 12``.

Rate regions and cells
----------------------

Each eye has two nested rectangles around its fovea centre ``(cx, cy)``,
in units of 4-pixel blocks. With ``bx = x div 4``, ``by = Y div 4`` for
frame column ``x`` and frame row ``Y``, and ``c = (cx div 4, cy div 4)``,
the block's rate ``s`` is

* 1 if ``c.x - fw <= bx < c.x + fw`` and ``c.y - fh <= by < c.y + fh``
  (the fovea),
* else 2 if ``c.x - mw <= bx < c.x + mw`` and ``c.y - mh <= by < c.y + mh``
  (the middle region),
* else 4,

with the half sizes ``fw``, ``fh``, ``mw`` and ``mh`` from ``REGION_LEFT``
or ``REGION_RIGHT``. A pixel's cell is the ``s`` x ``s`` square, aligned
to ``s``, that holds it: its origin is ``ox = x - x mod s`` and
``oy = y - y mod s``. Because blocks are 4-aligned, a cell never crosses
a block or a band. Every cell has one sample. The sample lies at
``(ox + jx mod s, oy + jy mod s)``, ``(jx, jy)`` being the frame's jitter
phase, and the sample stream gives that pixel. The unit finds the cell by
clearing the low bits of the position, and drops a sample whose low bits
differ from the jitter phase.

For example, with jitter ``(3, 1)`` a sample at column 103, band row 9 in
a 2x2 block belongs to the cell at (102, 8), because
``103 mod 2 = 3 mod 2`` and ``9 mod 2 = 1 mod 2``. In a 4x4 block the same
position gives the cell at (100, 8), since ``103 mod 4 = 3`` and
``9 mod 4 = 1``, while a sample at column 102 would be refused there.

The neighbourhood
-----------------

A pixel of rate ``s`` and cell origin ``(ox, oy)`` has nine neighbourhood
positions

.. code-block:: text

   P(i, j) = (clip_x(ox + i*s), clip_y(oy + j*s))     i, j in {-1, 0, 1}

where ``clip_x`` limits a column to 0 to ``W - 1`` and ``clip_y`` a row to
the band, 0 to 23. Each position takes the sample of the cell that holds
it, at that position's own rate, so a neighbourhood across a region edge
uses samples that exist. The *current estimate* ``E`` is the sample of
the pixel's own cell, ``P(0, 0)``. Its flags are the pixel's flags.

For example, with a fovea starting at column 1600, pixel (1600, 10) has
rate 1 and takes column 1599 from the 2x2 cell at (1598, 10). Pixel
(1599, 10) has rate 2, cell (1598, 10), and takes columns 1596, 1598 and
1600, the last from the 1x1 cell at (1600, 8), (1600, 10) and (1600, 12).

Clipping at the band edges keeps the sample stream at one sample a pixel
at most, so a fully foveal column is exactly 8 beats.

Arithmetic
----------

All colour channels are unsigned 12-bit, processed channel by channel.

Reprojection. With frame row ``Y = 24 b + y`` of band ``b`` and the own
sample's motion ``(mx, my)``, the history position in eighth pixels is

.. code-block:: text

   hx = clamp(8x - mx, 0, 8(W - 1))      hy = clamp(8Y - my, 0, 8(24 NB - 1))
   fx = hx >> 3    ax = hx & 7           fy = (hy >> 3) - 24 b    ay = hy & 7

The footprint is the 2x2 of history texels with top left ``(fx, fy)``;
where ``ax`` is 0 its right column repeats the left one, and where ``ay``
is 0 its lower row repeats the upper one. The history is *outside the
band* unless ``x - 8 <= fx``, ``fx + (ax != 0) <= x + 6``, ``-2 <= fy`` and
``fy + (ay != 0) <= 25``. This is one fixed range for every pixel and both
column parities, so motion of about 6 pixels across and 2 rows up or down
is kept.

The tile makes this test from the own sample's motion, the slot's band
row and four clamp flags that reprojection sends with the task
(``task_clamp``). On an axis that is not clamped the test of ``fx`` or
``fy`` reduces to the motion:

.. code-block:: text

   -48 <= mx <= 64                 -8 (25 - y) <= my <= 8 (y + 2)

An axis is clamped when ``8x - mx`` lies below 0 or above ``8(W - 1)``
(in y, ``8Y - my`` below 0 or above ``8(24 NB - 1)``). A clamped axis has
a fraction of 0 and a fixed footprint, so its verdict depends on the
position alone, and reprojection computes it:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Clamp
     - Footprint
     - Passes when
   * - x below 0
     - ``fx = 0``
     - ``x <= 8``
   * - x above ``8(W - 1)``
     - ``fx = W - 1``
     - ``x >= W - 7``
   * - y below 0
     - ``fy = -24 b``
     - ``b = 0``
   * - y above ``8(24 NB - 1)``
     - ``fy = 24 (NB - b) - 1``
     - ``b = NB - 1``

``task_clamp`` holds, from bit 0: x clamped, the clamped x axis passes,
y clamped, the clamped y axis passes. For example, pixel ``x = 8`` with
``mx = 73`` is clamped to ``fx = 0`` and kept, while ``x = 9`` with the
same motion is outside. Pixel ``x = W - 7`` with ``mx = -49`` is kept
although the motion alone would reject it.

Bilinear filter, 3 fraction bits, rounded half up:

.. code-block:: text

   H = ((8-ax)(8-ay) T00 + ax(8-ay) T01 + (8-ax)ay T10 + ax ay T11 + 32) >> 6

``T01`` is right of ``T00`` and ``T10`` below it. The history count
``n`` is the count of the texel nearest the position: the right column if
``ax >= 4``, the lower row if ``ay >= 4``.

Clamp and rejection. ``lo`` and ``hi`` are the minimum and maximum of the
nine neighbourhood samples. The clamped history is ``Hc = clamp(H, lo,
hi)``. The history is rejected if it is outside the band, or if in any
channel ``H < lo - T`` or ``H > hi + T``, with ``T`` the ``THRESHOLD``
register (compared without wrap-around).

Blend. A rejected pixel gives ``E`` and count 1. Otherwise, with
``w = BLEND[n]``, an 8-bit fraction of 256,

.. code-block:: text

   O = sat12(Hc + ((w * (E - Hc) + 128) >>> 8))
   count = min(n + 1, 15)

where ``>>>`` is an arithmetic shift (floor), so products round half up,
and ``sat12`` limits to 0 to 4095. The pixel leaves with ``O`` and its
flags, the texel with ``O`` and the count. For example, with ``n = 1``,
``w = 128``, ``Hc = 1000`` and ``E = 2000``, ``O = 1500``.

The reference model, ``model/fru_model.py``, computes exactly this from a
frame's samples and history and gives every pixel and texel.

Release and latency
-------------------

Each sample beat can carry a release bit, which releases exactly one
group, the next in order. The render pipe must have sent every sample that
the group needs in or before the releasing beat, and no sample more than
64 columns ahead of the first group that needs it. A group *needs* the
samples of the cells that its pixels' neighbourhood positions fall in.

The latency of a pixel is counted from the cycle in which its releasing
beat is accepted to the cycle in which its beat is accepted at the east
port, with ``m_pix_tready`` high. It is exactly 24 cycles for every pixel
(derived below), against the limit of 26.

The requirement counts latency from the last sample that a pixel needs.
In a column whose every row is foveal, with samples sent as late as the
release rule allows, the releasing beat carries the group's last sample,
so both readings give 24, except in column ``W - 1``, whose cells column
``W - 2`` already needed. Where coarse rows share the column with the
fovea, the cell order makes the render pipe send the foveal samples of the
next few columns ahead of the 4x4 cell four columns on, so there too the
release beat is the last input that counts. In 2x2 and 4x4 regions up to 16 pixels share one last sample and
cannot all leave at once at 3 a cycle, so no order can give them one
latency from that sample; there the release beat is the last input that a
pixel depends on, and the fixed figure is counted from it. The testbench
prints both figures for every pixel.

Note that this is a reading of the requirement, not the requirement's own
words. Counted from the last needed sample, foveal pixels in a column
shared with coarse rows take 27 to 33 cycles, because a coarse slot can
need a foveal cell up to 8 groups before the foveal pixel itself is
released, and coarse pixels take longer still. Only the release-beat
figure is constant.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Job
   * - top
     - ingest
     - Sample port, neighbourhood buffer (8 x ``fakeram_256x64``), the
       delivery plan, sample broadcast to the tiles, motion mirror,
       release control
   * - top
     - history
     - Prefetch port, history band buffer (16 x ``fakeregfile_128x64`` as
       4 copies x 4 banks), window bookkeeping
   * - top
     - reprojection
     - Per pixel: own motion, footprint, fractions, frame and band clamps,
       bank addresses
   * - top
     - crossbar
     - Each copy's 4 banks to its 3 tiles, with the 2x2 parity swap
   * - top
     - collector
     - Tile results to the pixel and write-back streams, output buffers
   * - top
     - registers
     - APB3 slave on ``pclk``, programmed and transfer sets, commit
       handshake, status synchronizers
   * - tile
     - register file
     - 32 x 64 bits, a ring of 16 entries for each row slot, 6 read
       ports (port 0 all 64 bits, ports 1 to 5 the colour) and 2 write
       ports, write readable the next cycle through the bypass
   * - tile
     - clamp
     - 3x3 per-channel minimum and maximum, current estimate
   * - tile
     - history filter
     - Bilinear filter of the footprint, 3-bit fractions
   * - tile
     - blend
     - Band test from the own sample's motion, clamp of the history,
       rejection, count, blend with rounding and saturation

SRAMs, clock gates and synchronizers sit behind wrappers
(``fru_ram_sp``, ``fru_rf_1r1w``, ``fru_clock_gate``, ``fru_sync``).

Pipeline
--------

Cycle 0 is the cycle in which the releasing beat is accepted. Every
group goes through the same steps at the same cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - History path
     - Neighbourhood path
   * - 1
     - West port register
     - West port register
   * - 2 to 8
     -
     - Broadcast pops (own cells in 2 and 3): buffer read, output
       register, bus register, three cycles each
   * - 7
     - Own motion (from the mirror), reprojection
     -
   * - 8
     - Frame and band clamp flags, bank addresses
     -
   * - 9 to 11
     - History read, macro output, output register
     -
   * - 12
     - Crossbar register, tile inputs
     - Tile task inputs (read addresses); last capture in 11
   * - 13 to 21
     - Tile: input register, filter, band test (15 and 16), clamp,
       rejection, blend, output register (21)
     - Tile: register-file reads (the centre's motion and flags on port
       0), minimum and maximum
   * - 22
     - Wire stage
     -
   * - 23
     - Collector
     -
   * - 24
     - East port register, beat accepted
     -

The register file is read with six ports in the cycle after the task
arrives and three in the next. A broadcast value on the tile's capture
inputs in cycle ``c`` is visible to a task on its inputs in cycle
``c + 1``, so a pop in cycle ``p`` (bus register in ``p + 3``) serves a
task in cycle ``p + 4``. Pops in cycles 2 to 8 serve the tasks of cycle
12. The figure of 24 is the plan's 21 cycles plus 3 spent on this
broadcast window, leaving 2 of the 26.

The band test takes the centre's motion from port 0 of the first batch,
whose data register loads in cycle 14, and its result is ready in cycles
15 and 16 for the blend's stage 4 register in cycle 17, so it adds no
cycle. The fractions come with the task from the top rather than from
the register file, which would start the filter two cycles later. The
tile asserts in simulation that the fractions of an axis that is not
clamped equal those of the motion that it reads.

The west port register is also where ``s_smp_tready`` is made, so no path
runs from a west input to a west output.

Neighbourhood delivery
----------------------

The neighbourhood buffer holds each sample from its arrival until it has
been broadcast for the last time. It is 8 single-port banks of 256 x 64.
The cell with origin ``(x, y)`` lives in

.. code-block:: text

   bank = (y + (y >> 3) + x) mod 8        address = 3 (x mod 85) + (y >> 3)

which is one word for each of the 24 x 85 positions of a circular window
over the band. The window covers the 64-column lead plus the
neighbourhood's reach: a sample is accepted only if its cell column lies
from ``xr`` to ``xr + 76``, ``xr`` being the column of the next group to
be released, while broadcasts still read cells back to ``xr - 8``. The
mapping puts the rows of a column, the cells of a 4x4 or 2x2 column and
the same row of neighbouring columns in different banks.

Writes and broadcast reads can meet on a bank in any cycle, because the
lead is free. Each bank therefore has a write queue. A read always wins,
writes drain when their bank is idle, and a read also searches its bank's
queue, so a sample is readable from the cycle after it entered the west
port register. The queue depth covers every legal stream. A full queue
drops the sample and sets ``SMP_OVERFLOW``.

Each row slot owns the 16 entries of its half of the tile's register file
and uses them as one ring. A grid column of three rows takes three
consecutive entries, so the grid of 3 by 3 positions takes 9 and 7 are
free. With the slot's base ``b`` (4 bits, kept by the plan), position
``(i, j)`` of slot ``y`` is in entry

.. code-block:: text

   16 (y div 12) + (b + 3 (i' + 1) + j') mod 16

where ``i' = 0`` if ``P(i, j)`` equals ``P(0, j)`` by clipping, else
``i``, and ``j' = 1`` if ``P(i, j)`` equals ``P(i, 0)`` by clipping, else
``j + 1``.

For each column ``x`` and slot ``y`` the *mode* is

* reload, if ``x = 0`` or the slot's rate differs from column ``x - 1``:
  every position of the grid enters, and the base moves by 9 (by 6 at
  column 0, where ``i = -1`` is clipped);
* shift, if the rate is the same and ``x mod s = 0``: the positions with
  ``i = 1`` enter at ``b + 9`` to ``b + 11``, unless clipping makes them
  repeat ``i = 0``, and the base moves by 3;
* same, otherwise: nothing enters.

The base starts at 0 after a core reset and runs on across bands. Because
3 is prime to 16, every entry holds every grid position in turn, the
centre included. All slots of a block row share a mode in every column,
so the plan keeps one base for each of the six block rows.

A shift writes only free entries. A reload writes the seven free entries
and the old grid's entries ``b`` and ``b + 1``, because the old and the new
grid need 18 entries between them. At column 0 the new grid, ``b + 9`` to
``b + 14``, lies in the free entries, so it never touches the grid of the
band before's last column. For example, slot 5 with ``b = 14`` in a 2x2
region holds entries 14, 15 and 0 to 6. A fovea that starts at column 240
reloads it with ``b = 7``: positions 239, 240 and 241 of rows 4 to 6 go to
entries 7 to 9, 10 to 12 and 13 to 15, the last two of them over the old
grid's left column.

The task carries the slot's base in place of a ring column. Its
descriptor (``task_nb``, 9 bits) holds the half in bit 0, the base in bits
4 to 1, and the clips at the left, right, top and bottom in bits 5 to 8.

A *value* is a position and a rate. The slots that a value enters at
column ``x`` form its enter set, and every slot in the set captures it into
its own entry. A value is broadcast once for each column in which its enter
set is not empty. It goes with the group of the first slot in the set,
unless it is prefilled.

Prefill
^^^^^^^

A reloading grid needs its columns ``i' = -1`` and ``i' = 0`` only from
the reload column on, and they go into free entries (``b + 9`` to
``b + 14`` of the grid before), so they can be broadcast a column early,
in a column that has lanes to spare. The rule is kept simple enough for
the plan to follow one group at a time:

* only a reload column ``x`` (``x`` a multiple of 4 and not 0) gives
  values, and only to column ``x - 1`` of the same band;
* the candidates of group ``g`` of column ``x - 1`` are the values of
  group ``g`` of column ``x`` at offsets 0 and -1 (its reloading slots'
  columns ``i' = 0`` and ``i' = -1``), own cells included;
* group ``g`` of ``x - 1`` takes candidates only if it has no values of its
  own, and then the first three that are allowed, in the order offset 0
  before offset -1, then by owning slot, then above, own and below;
* an offset-0 value is allowed only if its row is at most the last row of
  column ``x`` that the groups of column ``x - 1`` up to ``g`` need (each
  slot's origin plus one cell, at most 23). An offset -1 value lies in a
  column before ``x`` and is always allowed;
* an offset-0 value that some slot captures in grid row 1 or 2 is not
  allowed if that slot was 1x1 in column ``x - 1``.

A prefilled value follows its new group's other values (it has none) and
is captured with the bases of column ``x``. It loses the priority of an own
cell. For example, at the full-height fovea that starts at column 240 of
``workload``'s right band inside a 2x2 region, column 239 is a 2x2 column
without values, so each of its groups takes three of column 240's values,
and column 240 carries 48 values instead of 72. At a fovea exit the column
before is full and nothing is prefilled.

The row limit is the release rule at work. Every slot's grid in
column ``x - 1`` reaches column ``x``, so the release of group ``g`` of
``x - 1`` guarantees every cell of column ``x`` up to that row in cell
order, and every cell of a column before ``x``.

The last rule keeps the 11-cycle rule. A slot that was 1x1 in column
``x - 1`` shifted there, so its entries ``b + 13`` and ``b + 14`` (relative
to the base of ``x - 1``) were read by its task in column ``x - 2``. A
value in its grid rows 1 or 2 at offset 0 goes into one of them, and group
``g`` of ``x - 1`` is fewer than 9 groups after that task whenever the slot
is in group ``g`` or later, which every capturing slot of a candidate of
group ``g`` is. Every other entry that a candidate goes into was last read
in column ``x - 3`` or before, at least 9 groups earlier, and a pop comes at
least 2 cycles after its own group's release, so those captures need no
check. For slots that were 2x2 or 4x4 the base did not move in column
``x - 1`` and all of ``b + 9`` to ``b + 14`` were read two columns back or
more. The schedule model (``tests/unit/plan/schedule_model.py``) asserts
for every prefilled value of every run that its group guarantees its cell,
that every reader of its entries is at least 9 groups back and that its
mirror entry was last read at least 5 groups back.

The own cell of a reloading slot that is not prefilled, ``P(0, 0)``, is
popped on a priority lane in cycle 2 or 3 of the group it goes with, so
that its motion is in the mirror by cycle 6. A prefilled own cell belongs
to a slot that was 2x2 or 4x4 in column ``x - 1``, because the last rule of
the prefill leaves out the others. It is written to the mirror entry
tagged by its column, whose last read came in column ``x - 3`` or before,
at least 9 groups back, well over the 4 cycles that the mirror needs.

Broadcast is three 64-bit buses to all tiles. A pop reads up to three
values in distinct banks, or two lanes may share a bank when they read the
same word (the same cell at two positions, as at a fovea corner), and gives
each tile at most three captures in a cycle and four in two. The tile
writes two a cycle and holds the third for the next.

The motion mirror keeps two entries for each slot. Every capture into a
slot's centre row with ``i'`` of 0 or 1 writes the mirror, and the plan
tags it with the entry it writes: bit 0 of the register-file entry that
takes it. A group's reprojection read is tagged the same way from the
task's base, bit 0 of ``b + 4``, the own cell's entry. The tags belong to
the column that the cell serves, so a stall between groups or a capture
well ahead of its column never moves them. The own cell's tag flips with
every change of own cell, because the base moves by an odd amount at a
shift or a reload. At column 0 it moves by 6 and the tag stays. The band
before's last mirror read comes in cycle 6 of its last group, released in
``t``, and the new band's first own cell pops in cycle 2 of a group
released in ``t + 3`` at the earliest and is written in ``t + 8``, two
cycles after that read. A prefilled own cell writes its
tagged entry at least 4 cycles after the last reprojection read of that
entry. The mirror is read for the group's three pixels in cycle 6, with a
bypass from the bus registers, and reprojection takes the registered
motion in cycle 7.

For example, take slot 3 in a 1x1 region at column ``x`` with base ``b``.
The own cell ``(x, 3)`` sits in entry ``b + 4`` and the next, ``(x + 1,
3)``, in ``b + 7``, so their tags differ. If the release of group 1 is held
for 5 cycles after group 0 of column ``x``, the capture of ``(x + 1, 3)``
with group 0 writes the tag of ``(x - 1, 3)``, whose last read came with
column ``x - 1``, and the motion of ``(x, 3)`` waits for its read in
group 1.

The tile reads all 64 bits of the centre position on port 0 of the first
batch. The colour and flags give the current estimate, and the motion
gives the band test of Arithmetic, which the tile makes from the motion,
the slot's band row and, for a position clamped at the frame or band edge,
the clamp flags that the task carries. The other ports read the colour.

Release control
---------------

``s_smp_tready`` is set for the next cycle only when the next group can
issue on the schedule above. Because the decision is made a cycle ahead,
it must hold both for the next group and, should the beat accepted in the
current cycle release that group, for the one after it. The conditions
are:

* the delivery plan of the group is ready;
* its values, with those still queued, can all pop by cycle 8;
* the group is released at least 9 cycles after the group of the last
  reader of any entry that it overwrites within 9 groups, so that every
  pop comes 11 cycles after that read. Only a reload's offset +1 values in
  grid rows 1 and 2 have such readers, because they overwrite ``b`` and
  ``b + 1``, the old grid's left column, which column ``x - 1`` read. The
  plan gives each reloading group the group of the last such slot, which
  lies up to 4 groups on. Every other capture was last read 9 or more
  groups back (a shift, a reload's other values, a prefilled value and a
  column 0), and a pop comes at least 2 cycles after its own group's
  release, so it needs no check;
* the own cells of the group's reloading slots that are not prefilled can
  pop in cycles 2 and 3;
* every history pair that the group's column may read is written, or is
  being written in a burst that ends before the group's history read;
* both output buffers can take every group in flight and this one.

A beat that is refused waits. Samples are never refused for lack of room,
since the lead bound keeps every write inside the window. After a band
mark mismatch or a core reset the ingest accepts and drops beats until the
next frame start, and ``s_smp_tready`` is 1 meanwhile, except in the
second cycle after the mismatching beat, while the plan is flushed.

The plan starts the next band when its walk finishes the band before,
because the eye and band index follow the unit's own count, and the
band-start beat is checked against that count. This holds at a frame start
too. So ``s_smp_tready`` does not drop around a band start that the plan
has laid out: the band-start beat can be taken in the cycle after the
band's last release, and the beat after it in the next cycle. That beat is
taken unchecked, so a release on it is a mark mismatch. A band that the
plan gets only with its band-start beat (the first after a core reset or
a mismatch) keeps ``s_smp_tready`` low in the second cycle after that
beat.
With the band before's last release in
cycle ``t`` and the band-start beat in ``t + 1`` at the earliest, the
band's first release comes in ``t + 3`` at the earliest, because group 0
needs at least 7 cells and a beat carries 3 (at 4x4, the six cells of
column 0 and two of column 4). The release control decides
``s_smp_tready`` for ``t + 3`` in ``t + 2``, and from that decision on it
checks the history of the new band's group 0. A band-start beat never
releases a group; one with its release bit set is a mark mismatch. An
assertion in the ingest fails a simulation in which a band's first release
comes before ``t + 3``.

At a frame start the plan's set, its restart and the set applied at the
frame-start beat are all keyed to the cycle in which the core confirms a
captured transfer set, four cycles after the capture (see Settings and
commit). The ingest counts a confirmed set from the fifth cycle after the
confirmation, when the new frame's rate bounds from it are ready, and one
flag decides both uses. A set that counts in the cycle in which the walk
reaches the new frame lays the frame out. A set that comes to count later,
up to the last cycle in which the frame-start bounds load, is applied at
the frame-start beat, and that beat flushes the plan and lays the frame
out again, so that frame start costs about 12 cycles. A set that counts
only after that waits for the next frame start. A capture that an APB
reset cancels inside the four cycles is never confirmed and changes
nothing.

A flush or a restart drops the plan's look-ahead and takes every block
row's base back to the base of its last released group, which is the grid
that the ring still holds. The mirror tags follow from the bases, so they
return with them. The release age of every group index is kept, and only a
core reset clears it. The next column laid out is a column 0, whose grid
(``b + 9`` to ``b + 14``) lies in the free entries of that grid. Their last
readers are two columns back or more, at least 11 cycles before any pop of
the new column, so a column 0 waits for no reader, whatever came before
it. A flush comes in the third cycle after a band's last release at the
earliest, and by then every pop of a released group is done, because the
last column of a band carries no values (its right column is clipped, or
it is not a shift column). For example, if band ``n`` ends with a 1x1
column ``W - 1``, the plan has laid out columns 0 and 1 of band ``n + 1``
and the band-start beat mismatches, the next frame's column 0 goes into
the entries after band ``n``'s last grid, not into entries that its tasks
still read.

Each bank's write queue is 4 deep: a bank gets at most 2 of any 3
consecutive samples in cell order and 4 of any 9.

Delivery rate
-------------

The plan is a chain of stages: the column walk, the group stage with the
prefill candidates, the step stage with the prefill choice, the packer and
the word queue, with the release control at the end. The release control
holds 10 group records behind its window of three and the packer 12
values, so the plan can run up to 12 groups ahead, as far as the 5-bit
group tags of the word queue allow. The group stage keeps the next column
in a register and a second row table, shifted in step with its own, so
that group ``g`` of column ``x + 1`` is known while group ``g`` of column
``x`` is laid out. With the register empty, as at a band start, a column
goes straight to the table, so that the register costs no cycle of fill.
The step stage issues the prefilled values in an issue of their own, the
group's last, with the context of column ``x + 1``, and writes what it
took into a table of 8 masks in the group's first cycle there. The group
stage reads the mask of group ``g`` as it moves to that group of column
``x + 1``, at least 7 groups later, and clears it when it leaves.

The values that each slot of a group owns are registered in the group
stage, beside ``g``. We work them out a cycle ahead twice, once for the
table as a load leaves it and once for the table shifted by a group, each
with the mask of the group that it moves to, and pick one at the edge.
Whether the prefill offers the group anything is registered in the same
way. It is whether one of the group's slots has an origin that enters
column ``x + 1`` and owns a row there, because every offset 0 candidate is
also an offset -1 one. The step sizes, the pair choice of the group's
first issue and the group's valid then start from registers. The step
stage keeps the phase and block row of its two pending steps in
registers beside the one-hot steps. Its output register holds copies of
what the cell address of a value needs: the rate of each pick, and for
lanes 1 to 3 the column's ``x_low`` and cell base, so that no lane's
adders wait for another lane's fan-out.

Inside a region every column needs at most 24 values, which the buses
carry in its 8 cycles. At a region edge the prefill moves part of the
reloading grid into the column before it where that column has empty
groups, and at a band turn the plan is already in the next band. What is
left is set by these rules, which every figure below follows: pops in
cycles 2 to 8 of their group, three lanes a cycle, the reload check of
Release control (9 cycles after the last reader of ``b`` and ``b + 1``),
own cells of reloading slots in cycles 2 and 3, at most four captures of
one tile in two cycles, a group's values in its own words, and the
prefill rule above.

Two of these rules give lower bounds on the stall cycles of a column with
a continuous stream. The reload check gives ``r + 1`` cycles where a
reloading group's last such reader lies ``r`` groups on: 2 cycles at an
edge into 2x2 or 1x1 (``r = 1``) and 4 at an edge into 4x4 (``r = 3``, the
slots of the cell below an origin in rows 8 to 11). The lanes give
``ceil(N / 3) - 7 - (j - i)`` cycles for the ``N`` values of groups ``i``
to ``j``, which pop between cycle 2 of ``i`` and cycle 8 of ``j``. The
schedule model prints both per column (``--rule-bound``), and the bound of
an edge is the largest over its columns. They are bounds, not estimates:
the model and the RTL stall more, mostly where a column's values crowd a
few groups, through the tile capture limit, the priority lanes and the
packer's rules. A stall cycle is a cycle in which a beat is offered while
the band is open and ``s_smp_tready`` is low, so the fill after a reset
(10 cycles in the RTL at full rate) is part of every run's figure and is
not bounded by these rules. The band-start beat is a beat, not a stall.

The plan's unit testbench prints every run's stall cycles by cause
(``STALLS``: the fill, column 0 of a band, and the other columns) and the
cycles that each column took beyond its eight (``+columns``). It runs
every case at full rate, with random gaps, with 5 cycles of hold after
every group 0, and at full rate with a flush on the second band's start
beat after the plan has laid that band out, against the same
expectations. It checks every capture, the 11-cycle rule for every
overwritten entry and, in cycle 6 of every group, the mirror entry that
reprojection reads. ``plan_rules.py`` lists every column that needs more
than 24 values, with the values due by each of its groups against the
pops that the column's own cycles allow.

The table gives the runs at full rate: the RTL before the prefill, the
RTL as built, the schedule model of the rules as built, and the bound
from the two rules above without the fill.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - Run
     - RTL before
     - RTL
     - Model
     - Bound
     - Where the RTL stalls
   * - ``workload``
     - 108
     - 55
     - 53
     - 21
     - Fill 10, full-height fovea entry at x = 240 and exit at x = 560
       (right band), 2x2 to 4x4 at x = 896
   * - ``edges``
     - 128
     - 71
     - 57
     - 20
     - Fill 10, fovea edges of 16 rows at x = 24, 40 and 48
   * - ``edges_stream``
     - 108
     - 55
     - 53
     - 21
     - As ``workload``, at x = 96 and 160
   * - ``corners``
     - 50
     - 36
     - 30
     - 15
     - Fill 10, fovea corners, column 0 of band 3
   * - ``stalls``
     - 148
     - 99
     - 92
     - 24
     - Fill 13, foveal and 2x2 columns 0, full-height fovea edges
   * - ``random``
     - 150
     - 80
     - 69
     - 38
     - Fill 10, columns 0 of bands 1, 2 and 5, small regions
   * - ``all1``, ``all2``, ``all4``
     - 40, 15, 10
     - 40, 15, 10
     -
     -
     - Fill and column 0 only, no region edges
   * - ``widths``, ``sweep``
     - 144, 691
     - 74, 375
     -
     -
     -

For ``workload`` the RTL takes 16,431 cycles from the first release to the
last for 16,384 groups in the plan's bench, 2.9914 pixels a cycle, and the
top-level run measures 2.991, with 48 cycles without a pixel beat between
its first and last pixel beats. The model's figure is 53 stall cycles.
Of the region edges, a fovea exit gains nothing from the prefill, because
the foveal column before it is full, and a full-height fovea entry keeps
48 values in its reload column, because the rule takes only column
``x - 1``. These are the places where a longer reach would
pay.

Directed run
^^^^^^^^^^^^

Run ``edges_stream`` of ``tests/unit/plan/cases.txt`` crosses one edge of
every kind with a continuous stream (a beat offered every cycle, and every
output ready) and prints the stall cycles of every column and band start.
The top-level run ``edges`` has the same geometry, and sends each sample
in the latest beat that still lets every beat after the band's first few
release a group. The run is two
bands of 256 columns, left then right eye, with a middle region from
column 64 to 191, over rows 4 to 19 in the left band and over every row in
the right. The left band has a fovea of two
block rows (rows 8 to 15) from column 96 to 159, the right band a
full-height fovea over the same columns.

The table gives the stall cycles of each edge's columns (left band, right
band) in the top-level run ``edges`` before and after the prefill, and the
bound of each edge, which is also the limit that the run checks except at
the full-height fovea exit (12).

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14 14

   * - Edge
     - Column
     - Before
     - RTL
     - Bound
   * - 4x4 to 2x2
     - 64
     - 11, 13
     - 2, 2
     - 2, 2
   * - 2x2 to a fovea of two block rows
     - 96
     - 12
     - 5
     - 2
   * - Fovea of two block rows to 2x2
     - 160
     - 6
     - 4
     - 2
   * - 2x2 to 4x4
     - 191, 192
     - 7, 7
     - 4, 4
     - 4, 4
   * - Band start in 4x4, inside a frame
     - 255, 0
     - 0
     - 0
     - 0
   * - 2x2 to a full-height fovea
     - 95, 96
     - 29
     - 11
     - 3
   * - Full-height fovea to 2x2
     - 159, 160
     - 13
     - 13
     - 2

The column before a band start holds two beats without a release: the
band-start beat and the beat after it, which cannot release because group
0 needs seven cells or more. A render pipe that sends its cells as late as
the release rule allows spends at least one more beat there at 4x4, and 9
beats before a foveal column 0, because group 0 needs all of column 0 and
the first rows of column 1 in cell order.

History window
--------------

The history band buffer is a window of 28 rows (band rows -2 to 25) by 18
columns (9 column pairs), held in 4 identical copies. Each copy is 4
banks by row parity and column parity, 126 of 128 words used, so a
footprint reads one word from each bank in one cycle. Texel ``(c, r)``
lies in bank ``((r + 2) mod 2, c mod 2)`` at address
``14 slot + (r + 2) div 2``, ``slot`` being the column pair's window
slot. Slots are given to pairs in turn, counting on across bands and
eyes, so the first pairs of a band fill while the last columns of the
band before still run.

Column ``x`` may read pairs ``(x - 8) div 2`` to ``(x + 6) div 2``
(floor, limited to the band), eight pairs. A pair's slot is free once
every pixel that could read the pair it replaces has read. Each prefetch
beat is written to the same address in all 16 macros.

The history gate looks ahead into the next column of the band, but never
past the band's last column. It moves to the new band with the band's
last release: for a last release taken in ``t``, the ingest shows the
gate column 0 of the new band from ``t + 1``, and the gate's answer formed
in ``t + 1`` is the one for that column alone, from the new band's pairs.
That answer is used in ``t + 2`` for the decision on ``t + 3``, the
earliest first release (see Release control). A band's last groups
therefore never wait for pairs of the next band, and the DMA may hold a
band's prefetch until the band before has been released. An earlier gate
that looked into the next band from the last column stopped the sample
stream for good when the DMA did so and the stream had gaps.

Tile ``t`` reads copy ``(t mod 3 + t div 3) mod 4``, so the three pixels
of a group always read three different copies and each copy serves three
tiles, one a cycle. The crossbar takes each copy's four bank outputs to
the tile whose pixel it read, swapped by the footprint's row and column
parity into ``T00`` to ``T11``, with the repeat for zero fractions.

Collector
---------

The three tiles of a group deliver in the same cycle, and the collector
packs them into one beat for each stream. Each stream has a buffer of 26
groups, which holds every group in flight (at most 24, plus the one that
the look-ahead of ``s_smp_tready`` may let through, plus one for the free
count that follows the handshake a cycle late) while the stream's
``tready`` is low, so a stalled east port never stalls the pipeline. The
two buffers share their storage: a group is written once, each stream
reads it with its own pointer and free count into its own port register,
and the colour that a tile's pixel and texel both carry is kept once. The
buffers sit on the east and south sides of the die.

Settings and commit
-------------------

The core applies a committed set at the frame-start beat. The ingest's
geometry, regions and jitter change with that beat, ahead of the new
frame's first release, which comes two beats after the frame-start beat at
the earliest, because group 0 needs at least seven cells, sent in cell
order. The delivery plan lays out the new frame before that beat, with
the set that the core has confirmed when its walk reaches the frame, and
restarts at the beat if the core confirms a transfer set after that (see
Release control). Groups of the old frame
may still be in reprojection then, so every group carries its own width,
band count and band index down the pixel path, and reprojection, with the
clamp flags that it gives the tile's band test, uses those. The
threshold and blend table reach the tiles through
``cfg_threshold`` and ``cfg_blend``, which the top switches in the cycle
in which the new frame's first group reaches the tile inputs (cycle 12),
so that every pixel uses its own frame's set. The tiles read the settings
only with a task.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 46

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 740.7 ps, func
     - Core; 22 ps setup and 8 ps hold uncertainty on every clock
   * - ``pclk``
     - ``pclk``
     - 10 ns, func
     - APB, asynchronous to ``clk``
   * - ``clk``, ``pclk``
     - same
     - 10 ns, shift
     - Scan shift from the tester

Modes are func and shift (``scan_en`` held at 1). Every register is a
scan flop; ASAP7's scan flops have no asynchronous reset, so every reset
is synchronous, from a two-flop synchronizer in its own domain (``rst_n``
to ``clk``, ``presetn`` to ``pclk``). No scan chain mixes clocks. Clock
gates are ICG cells behind ``fru_clock_gate`` with their test enable on
``scan_en``. The tile's flow leaves ``scan_en`` free, so that the shift
paths get hold repair. The top's flow leaves it free up to the clock tree
and holds it at 0 behind it. There, a stage after the tree and one after
the ECO repair the hold of the scan inputs and outputs in the shift mode
(``scan_en`` at 1), and the final top's shift-mode slack is checked with
the rest of its timing.

Settings cross from ``pclk`` to ``clk`` only as the held transfer set,
under a request and acknowledge handshake. The core captures the set when
it sees the request, and uses it only if the request is still high four
cycles later, so an APB reset in the middle of a transfer leaves the core
on its old set. Status crosses from ``clk`` to ``pclk`` only through
synchronizers: the frame count in Gray code, ``COMMIT_FRAME`` held under
the acknowledge, and each error bit on its own. The ``pclk`` side also has the
core reset through its own synchronizer, and ``STATUS`` and
``FRAME_COUNT`` read 0 while that copy is asserted, so no half-reset value
is ever seen. ``COMMIT_FRAME`` is
kept through a core reset alone and reads again once the reset ends. Each reset is also
synchronized into the other domain, so the handshake re-aligns after a
reset of either domain alone. After a core reset the core asks for the
transfer set by its own handshake and raises ``s_smp_tready`` only when it
holds it.

Minimum reset length (``doc/interface.rst``): 8 ``pclk`` cycles, 80 ns,
for either reset. A round of the handshake takes the request's two
``pclk``-to-``clk`` synchronizer stages, a few ``clk`` cycles for the
core, the acknowledge's two stages back, and the same again for the fall,
about 60 ns with the worst phase. The reset must outlast that, so that the
other domain sees the handshake end before the reset is released.

Clock gating
------------

A register bank is the set of registers in one module that load under the
same condition. Every bank of three bits or more that does not load in
every cycle takes its clock from its own ``fru_clock_gate``, at both
levels. Banks of one or two bits keep an enable mux, because the ICG cell
takes the area of two such muxes. Pipeline registers that load in every
cycle run on the free clock.

The gate's enable is every condition under which the bank takes a new
value: its load, and its synchronous reset, flush or clear where it has
one (``load | flush | reset``). A gated bank is therefore cleared in the
same cycle as an ungated one. The enable is the same signal that the
enable mux would have selected with, so gating moves no register to
another cycle and the pipeline and its latency stay as they are. Each
gate's test enable is ``scan_en``, so every gated register shifts in
shift mode and the scan chains see no gate.

The port registers of the four streams stay on the free clock. They load
on an input handshake, so their enable would be a port input with less of
the cycle than a register input, and the west port register loads in
nearly every cycle of a sustained stream. The tile's capture registers
are gated by the capture enables, which arrive from the top's bus
registers in the same cycle as the data and within the tile's input
budget.

The destination banks of the two qualified crossings (the core's copy of
the transfer set and the APB side's ``COMMIT_FRAME``) are gated by their
synchronized qualifier, a scheme that the crossing check accepts.

SRAM clocks
^^^^^^^^^^^

The macros' clock pins draw their internal energy on every edge, read or
not, so each SRAM clock pin has its own ``fru_clock_gate`` inside the
macro's wrapper, placed at the pin. The gate's enable is the very signal
that the macro samples at that edge:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Pin
     - Enable
   * - Neighbourhood buffer (``fru_ram_sp``)
     - ``clk``
     - ``ce``: a read from the delivery plan, or a queued write draining
   * - History bank (``fru_rf_1r1w``)
     - ``rclk``
     - ``re``: the copy's read enable
   * - History bank (``fru_rf_1r1w``)
     - ``wclk``
     - ``we``: the registered write enable of all 16 banks

Every access therefore gets its edge, and a cycle without an access gets
none. A read of a macro gives its word in the next cycle, as before, and
the logic behind takes the read data only in that cycle (the bank's merge
stage at ``p + 1``, the history's read register under ``read_done``).
Between accesses a gated macro holds its read data, where the ungated
neighbourhood-buffer model made them unknown after every cycle without a
read. A use of the data one cycle late would therefore read the right
word whenever the bank was idle in between, and fails in the testbench
only where the bank had another access in that cycle (27% of the
workload's cycles). The history model held its data before and still
does.

A history read and write in one cycle open both gates of that macro from
the same clock, so the two pins see one edge, as before, and the rule
that the two never meet on one address is unchanged. In a core reset the read and write enables are
cleared, and a write that an ingest bank drains in a reset cycle is
harmless, because the macros hold no state that a reset defines. In shift
mode the test enable opens every gate, and the macros see the free clock,
as they did.

An ICGx1 cannot drive a macro's 25 fF clock pin within the slew targets
(385 ps of slew at SS), so the layout sizes each SRAM gate to an ICGx4
SLVT and places it beside its pin. Its clock pin takes the place of a
register leaf buffer: it sits on the input net of the leaf nearest the
macro pin, so the macro's clock arrives with the registers' clock, later
by the gate's delay less the leaf buffer's. The enable at the gate
therefore has the cycle less the gate's own setup and the leaf buffer's
delay, about 100 ps less than the macro's own enable pin had. The three
enables are registered or one gate level from a register (the bank's
``rd || drain``, the copy's read enable and the history write register),
and the timing of all 40 gates is checked as clock-gating setup and hold
at both corners.

Register-file entry gates
^^^^^^^^^^^^^^^^^^^^^^^^^

A register-file entry is written as a whole, but its 64 flops are spread
over the whole register-file region, next to the read multiplexers of
their bits. One gate per entry would drive a leaf tree across the region.
Each entry therefore has four gates with the same enable (the entry's
write hit on either port): one for each colour channel (bits 11:0, 23:12
and 35:24, read by all six ports) and one for the motion and flags (bits
63:36, read by port 0 alone). They are ``u_gate_red``, ``u_gate_green``,
``u_gate_blue`` and ``u_gate_motion`` in ``g_entry[k]``. The split adds 96
clock gates to the tile, 145 in all. Equivalence pairs every flop with its
RTL register as before, because every gate is in the RTL.

An ICGx1 would give 133 ps of slew into 28 flops, and repair would grow
the gates after the tree is built, behind leaves sized for the small
gate. The tile's tree is left to the tree builder, from a root near the
``clk`` pin, which stands at the middle of the south edge. Every gate
takes its final size (ICGx8DC) at the middle of its registers before the
tree is built, so that the builder sizes its leaves for the gates' clock
pins. The builder reaches the 128 entry gates and the 17 larger gates
(stages, captures, skid, read addresses and read data) through its own
buffers, and adds leaf buffers behind the larger gates only. A tree
planned from the pin, with the same gates, reached its latest register
17.9 ps later and had 23.6 ps more skew (``runs/trees.rst``).

The gate's clock pin is ahead of its registers in the tree by the gate's
own delay and the leaf tree behind it, so its enable has that much less of
the cycle than a register input. The tree builder balances the gated
branches against the free ones, and the project's clock-tree check reads
the skew over all registers, gated or not.

In the top the gated banks are those of the ingest behind its port
register (band and plan registers, write queues), the delivery plan's
stages and queues, the motion mirror, the history window's bookkeeping
and the history write and read registers, the crossbar's task buses and
the collector's buffers, besides the APB registers and the core settings,
250 gates in the synthesized top (13 of them for the prefill), and with
the 40 SRAM gates 290 in all. Reprojection has no bank to gate, because every one of
its registers loads in every cycle. In the tile they are the register
file's entries and skid, and the task, filter, clamp and blend registers,
which load once in every four cycles.

Floorplan
---------

The tile is sized from its first synthesis with about 20% room for scan,
clock tree and repair growth, at 64% utilization and at most 1.5:1. At
the planned 24,000 cells it comes to about 94 x 64 um. The top is 1.8:1,
west to east. The tiles stand in 3 rows by 4 columns with 12 um channels,
column ``c`` holding the three tiles that read copy ``c``, with copy
``c``'s four history macros in a south strip directly below its column.
The west strip holds the eight neighbourhood-buffer macros (two columns of
four, pins facing the logic), the ingest and the reprojection; the east
and south strips hold the collector and its buffers. The streams enter
west and leave east; APB and test pins are on the south edge. With these
sizes the die is about 470 x 260 um. The figures measured from each
synthesis and placement are in ``runs/``.

Tiles route on M1 to M5 with their power pins on M5. The top routes
signals on M6 and M7 over the tiles, with repeaters in the channels, and
power on M8 and M9, with M5 to M7 straps over the macros' M4 rails. The
drop analysis feeds the grid at bump positions 25 um apart or closer over
the SRAM strips. The 3% drop limit is split, 0.5% to the tile and 2.5% to
the top, because the SRAM strips draw about 6 W/mm2.
