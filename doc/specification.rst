karshi-fru specification
========================

karshi-fru is the foveated reconstruction unit of an eye-tracked headset
display processor. It rebuilds full-resolution frames for both eyes from
jittered samples, rendered at full rate in the fovea and at half or
quarter rate per axis outside it, and from the previous frame's output,
the history. It runs at 1.35 GHz (740.7 ps) in ASAP7 and finishes 3
pixels a cycle inside a band, 4.05 Gpixel/s, against 3.54 Gpixel/s for
two 3840 x 3840 panels at 120 Hz. Band turns and vertical region edges
cost stall cycles (see Delivery rate), so the sustained rate falls just
below 3. The testbench's sustained run gives 2.979 pixels a cycle,
against the goal of 2.99.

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
so both readings give 24. Where coarse rows share the column with the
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
     - Per pixel: own motion, footprint, fractions, band test, bank
       addresses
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
     - 32 x 64 bits, 6 read and 2 write ports, write readable the next
       cycle through the bypass
   * - tile
     - clamp
     - 3x3 per-channel minimum and maximum, current estimate
   * - tile
     - history filter
     - Bilinear filter of the footprint, 3-bit fractions
   * - tile
     - blend
     - Clamp of the history, rejection, count, blend with rounding and
       saturation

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
     - Band test, bank addresses
     -
   * - 9 to 11
     - History read, macro output, output register
     -
   * - 12
     - Crossbar register, tile inputs
     - Tile task inputs (read addresses); last capture in 11
   * - 13 to 21
     - Tile: input register, filter, clamp, rejection, blend, output
       register (21)
     - Tile: register-file reads, minimum and maximum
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
be released, while broadcasts still read cells back to ``xr - 8``. The mapping puts the rows of a column, the cells of a 4x4 or
2x2 column and the same row of neighbouring columns in different banks.

Writes and broadcast reads can meet on a bank in any cycle, because the
lead is free. Each bank therefore has a write queue. A read always wins,
writes drain when their bank is idle, and a read also searches its bank's
queue, so a sample is readable from the cycle after it entered the west
port register. The queue depth covers every legal stream; a full queue
drops the sample and sets ``SMP_OVERFLOW``.

Each tile's register file holds, for each of its two row slots, a grid of
3 rows by 4 ring columns of neighbourhood positions at the slot's current
rate. The entry of position ``(i, j)`` of slot ``y`` is

.. code-block:: text

   16 (y div 12) + 4 j' + ((ox / s + i') mod 4)

where ``i' = 0`` if ``P(i, j)`` equals ``P(0, j)`` by clipping, else
``i``, and ``j' = 1`` if ``P(i, j)`` equals ``P(i, 0)`` by clipping, else
``j + 1``. Entries with ``j' = 3`` are spare.

For each column ``x`` and slot ``y`` the *mode* is

* reload, if ``x = 0`` or the slot's rate differs from column ``x - 1``:
  every position of the grid enters;
* shift, if the rate is the same and ``x mod s = 0``: the positions with
  ``i = 1`` enter, unless clipping makes them repeat ``i = 0``;
* same, otherwise: nothing enters.

A *value* is a position and a rate. The slots that a value enters at
column ``x`` form its enter set. A value is broadcast once for each column
in which its enter set is not empty, with the group of the first slot in
the set, and every slot in the set captures it into its own entry. The own
cell of a reloading slot, ``P(0, 0)``, is popped on a priority lane in
cycle 2 or 3 of the group it goes with, so that its motion is in the
mirror by cycle 6. Every value is needed by the group it goes with, so it is never read
before the render pipe has sent it.

Broadcast is three 64-bit buses to all tiles. A pop reads up to three
values in distinct banks, or two lanes may share a bank when they read the
same word (the same cell at two positions, as at a fovea corner), and gives each tile at most three captures in a
cycle and four in two. The tile writes two a cycle and holds the third
for the next. In a foveal column every group broadcasts three values
(rows ``3g + 1`` to ``3g + 3`` of column ``x + 1``; four for group 0, two
for group 7), so a group a cycle is sustained. In 2x2 and 4x4 regions far
fewer are needed. At a vertical region edge the slots that change rate
reload, up to 72 values in a column.

The motion mirror keeps, for each slot, the motion of the grid's centre
row at the two ring parities, written with every capture into the centre
row (``j' = 1``) with ``i'`` 0 or 1. It is read for the group's three
pixels in cycle 6, with a bypass from the bus registers, and reprojection
takes the registered motion in cycle 7.

Release control
---------------

``s_smp_tready`` is set for the next cycle only when the next group can
issue on the schedule above. Because the decision is made a cycle ahead,
it must hold both for the next group and, should the beat accepted in the
current cycle release that group, for the one after it. The conditions
are:

* the delivery plan of the group is ready;
* its values, with those still queued, can all pop by cycle 8;
* for every value the group pops, every reloading slot in the value's
  enter set has had its task of the previous column (at column 0, the
  last column of the band before) read the register file before the
  value's capture, which, with the task reading in cycles 13 and 14 of
  its group, means a pop no earlier than cycle 11 after that task's
  release;
* the own cells of the group's reloading slots can pop in cycles 2 and 3;
* every history pair that the group's column may read is written, or is
  being written in a burst that ends before the group's history read;
* both output buffers can take every group in flight and this one.

A beat that is refused waits; samples are never refused for lack of room,
since the lead bound keeps every write inside the window. After a band
mark mismatch or a core reset the ingest accepts and drops beats until
the next frame start, and ``s_smp_tready`` is 1 meanwhile, except in the
cycle right after a mismatch, while the plan is flushed. Around a band
start ``s_smp_tready`` also drops for two cycles, after the beat that
may release the band's last group and after the band-start beat, so that
the plan has the new band before any release of its group 0. The first
release of a band therefore comes at the earliest in the fourth cycle
after the last release of the band before, and the history gate relies on
that (see History window). An assertion in the ingest fails a simulation
in which a band's first release comes earlier. Each bank's write queue is
4 deep: a bank gets at most 2 of any 3 consecutive samples in cell order
and 4 of any 9.

Delivery rate
-------------

The plan is a chain of stages: the column walk, the group stage, the step
stage, the packer and the word queue, with the release control at the
end. The group stage spends a cycle on every group, empty or not, which
is no faster than the releases. The plan therefore runs ahead of the
releases only by the lead that it builds while they stall, at a band
start or a region edge, and that lead has to carry it through columns
that need more words than groups. The release control holds 10 group
records behind its window of three and the packer 12 values, so the plan
can run up to 12 groups ahead, which is as far as the 5-bit group tags of
the word queue allow.

The step stage issues a group's values up to four a cycle, in the order
of the broadcast, in steps: the priority values, the other values of
offset 0, those of offset +1 and those of offset -1, each for the group's
first block row and then for its second. Where the two block rows differ
in rate, their values of one kind go out together when they are four or
fewer, because block 1 follows block 0 in that order anyway. Two
consecutive steps also share an issue when they hold four values or
fewer. The step stage makes that choice a cycle ahead, and the group
stage makes it for a group's first issue. Neither rule changes the order,
so the words stay the same and only the plan gets faster.

Mixed columns, in which foveal rows share the column with 2x2 and 4x4
rows, need about 30 words for every 4 columns (32 groups), but unevenly.
In the sustained run, columns with ``x mod 4`` of 0 and 2 need 9 and 7
words, while the others need about 4 and have four empty groups each.
With 8 records and 7 values the plan fell behind in the heavy columns,
and they cost 5 stall cycles every 4 columns. With the deeper queues they
cost nothing.

Stalls remain at region edges, where slots reload and a column needs far
more words than groups, and at a band start, where the plan refills. The
table gives the cycles that each column of the sustained run's geometry
(``workload``, 1024 columns, one band per eye) takes beyond its eight,
as the plan's unit testbench measures them (run ``workload`` of
``tests/unit/plan/cases.txt`` with ``+columns``).

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Where
     - Stall cycles
     - Cause
   * - Band start
     - 12
     - The two cycles of hold around the band-start beat, then the plan
       refills before group 0's layout is ready
   * - Entering a full-height fovea from a 2x2 region
     - 29
     - Every slot reloads, 72 values in the column. A group's values stay
       in its own words, and a tile takes at most four captures in two
       words, so a group needs about five words
   * - Entering a 2x2 region from a 4x4 region
     - 11 to 13
     - Reload of the slots that change rate, 35 to 39 values
   * - Entering a fovea of two block rows inside a 2x2 region
     - 12
     - Reload of the foveal rows, 43 values
   * - Leaving a fovea
     - 6 to 13
     - Reload to the coarser rate
   * - Leaving a 2x2 region
     - 7
     - Reload to 4x4
   * - Mixed column
     - 0
     - The plan's lead covers the heavy columns

The run has 120 stall cycles in 16,384 groups, against 781 before the
queues were deepened, when the mixed columns alone cost 640. Pairing the
steps saved 16 of them, at the band starts and the region edges. The
top-level testbench gives 2.979 pixels a cycle, against 2.865 before.

The goal of 2.99 allows at most 54 stall cycles in this run. The same
edges and band turns in two 3840-column bands would cost about 0.2%, for
about 2.994 pixels a cycle, but the 1024-column run weighs them 3.75
times as much. Reload columns are limited by the rules of the broadcast:
one cell per bank and four captures a tile in two words, at most two
groups in a word, and each group's values in its own words. A word that
carried values of a later group ahead of the earlier group's last values
would wait at the head of the word queue for the later group's release,
and the stream may pause there, so the earlier group could miss cycle 8.
Cutting the band start needs the plan to start the next band before its
band-start beat, which is open.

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
past the band's last column. The next band's first release needs its
band-start beat, and with the hold around that beat the gate has already
moved to the new band when it decides that release. A band's last groups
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
frame's first release, which comes at least three beats later because group
0 needs at least seven cells, sent in cell order. Groups of the old frame may still be in
reprojection then, so every group carries its own width, band count and
band index down the pixel path, and reprojection and the band test use
those. The threshold and blend table reach the tiles through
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
``scan_en``. The flow's constraints leave ``scan_en`` free, so that shift
paths through clock gates get hold repair; only sign-off's shift mode
holds it at 1.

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
231 gates in all. Reprojection has no bank to gate, because every one of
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
