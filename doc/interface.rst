Interface of karshi-fru
=======================

karshi-fru takes jittered, foveated samples and the previous frame's
history, and gives full-resolution pixels and the new history. Samples
and history come in on the west edge, pixels and history leave on the
east edge, and software programs the unit over APB on the south edge.
Everything here is seen at the ports of ``karshi_fru``. How the pixels
are computed is in ``doc/specification.rst``.

Bits are numbered from 0. Colours are three unsigned 12-bit channels
packed as ``{B, G, R}`` in 36 bits (R in bits 11:0). Motion is two signed
12-bit components in eighth pixels, x then y. A positive x means that the
content moved right since the previous frame, so its history lies at a
smaller column.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.35 GHz (740.7 ps)
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous to both clocks, low active
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, asynchronous, low active
   * - ``s_smp_tvalid``, ``s_smp_tready``
     - in, out
     - 1, 1
     - Sample stream handshake (AXI4-Stream, ``clk``)
   * - ``s_smp_tdata``
     - in
     - 192
     - Three sample words, lane k in bits 64k+63:64k
   * - ``s_smp_tuser``
     - in
     - 66
     - Lane coordinates and beat marks
   * - ``s_hpf_tvalid``, ``s_hpf_tready``
     - in, out
     - 1, 1
     - History prefetch handshake (AXI4-Stream, ``clk``)
   * - ``s_hpf_tdata``
     - in
     - 256
     - One 2x2 quad of texels, four 64-bit lanes
   * - ``s_hpf_tuser``
     - in
     - 22
     - Column-pair marks
   * - ``m_pix_tvalid``, ``m_pix_tready``
     - out, in
     - 1, 1
     - Pixel stream handshake (AXI4-Stream, ``clk``)
   * - ``m_pix_tdata``
     - out
     - 128
     - Three pixels of one group
   * - ``m_pix_tlast``
     - out
     - 1
     - Last beat of a band
   * - ``m_pix_tuser``
     - out
     - 2
     - Bit 0 first beat of a frame, bit 1 eye
   * - ``m_hwb_tvalid``, ``m_hwb_tready``
     - out, in
     - 1, 1
     - History write-back handshake (AXI4-Stream, ``clk``)
   * - ``m_hwb_tdata``
     - out
     - 128
     - Three texels of one group
   * - ``m_hwb_tlast``
     - out
     - 1
     - Last beat of a band
   * - ``m_hwb_tuser``
     - out
     - 2
     - Bit 0 first beat of a frame, bit 1 eye
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control (``pclk``)
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, word aligned
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains (shift mode only)

Every stream output comes straight from a register, and no stream input
reaches a stream output through logic alone.

Frame, band and group
---------------------

A frame of each eye is ``W`` columns by ``24 * NB`` rows, with ``W`` a
multiple of 4 from 32 to 3840 and ``NB`` bands from 1 to 160 (register
``GEOMETRY``). A band is 24 rows. The unit processes left band 0, right
band 0, left band 1 and so on, so a frame is ``2 * NB`` bands. Within a
band it walks the columns from 0 to ``W - 1``, and within a column it
finishes group 0 to group 7, group ``g`` being band rows ``3g`` to
``3g + 2``. This band-column order is the order of every stream.

Sample stream
-------------

Each beat carries up to three samples. A sample word is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 35:0
     - Colour
   * - 47:36
     - Motion x, signed, eighth pixels
   * - 59:48
     - Motion y, signed, eighth pixels
   * - 63:60
     - Flags, passed unchanged to every pixel of the sample's cell

``s_smp_tuser``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 18k+11:18k
     - Lane k column (k = 0 to 2)
   * - 18k+16:18k+12
     - Lane k band row (0 to 23)
   * - 18k+17
     - Lane k valid
   * - 54
     - Release: this beat releases the next group
   * - 55
     - Band start: first beat of a band; bits 56 to 65 are read only here
   * - 56
     - Frame start (band start of left band 0)
   * - 57
     - Eye, 0 left and 1 right
   * - 65:58
     - Band index within the eye's frame

The column and band row give the pixel on which the sample lies. The
sample belongs to the cell that holds that pixel (cells are described in
the specification), and it must lie at the cell's origin plus the jitter
phase modulo the cell size. Samples come in band-column order of their
cells (cell column, then cell row), each cell once, each lane filled in
any order of its beat. A beat may carry no sample, and it may release a
group with or without samples.

Rules for the render pipe:

* Every sample that a group needs is sent in or before the beat that
  releases the group.
* No sample is sent more than 64 columns ahead of the first group that
  needs it.
* Exactly ``8 * W`` releases are sent in each band, and the first beat of
  each band carries band start with its frame start, eye and band index,
  so the beat after a band's last release is the next band's band-start
  beat.

The unit accepts and drops, and records in ``ERRORS``, any sample that is
not in the order above (``SMP_ORDER``), whose cell column is left of the
next group to be released (taken before the beat's own release) or more
than 76 columns to its right (``SMP_WINDOW``), or whose offset in its cell
differs from the jitter phase (``SMP_JITTER``). A missing or dropped
sample makes the pixels whose neighbourhoods use it undefined, and
nothing else. A band-start beat
whose frame start, eye or band index differs from the unit's own count
sets ``SMP_MARK``, and the unit then drops beats until the next beat with
frame start, from which it runs normally. A release beyond the band's
``8 * W`` is dropped in the same way, and so is a band-start beat with its
release bit set and a release in the beat taken in the cycle right after a
band-start beat. No legal stream has either, because group 0 needs seven
cells or more, which is three beats. After any beat that sets
``SMP_MARK``, the pixels of the groups released in the ten cycles before
it are undefined as well, because the unit drops the samples that it has
not yet delivered to the tiles.

``s_smp_tready`` is low for every beat while the next group cannot be
issued on its fixed schedule. It never depends on ``s_smp_tvalid`` or on
the beat offered.

The unit lays out each band, a new frame's first band included, before
its band-start beat. With the band before's last release taken in cycle
``t``, ``s_smp_tready`` is then high in ``t + 1`` and ``t + 2`` unless the
output buffers or the history hold the stream, so the band-start beat and
the beat after it can be taken there, and the band's first release can be
taken in ``t + 3``. A band-start beat taken later is followed by ``s_smp_tready`` low in the next cycle, or in the second
cycle after it for a band that the unit could not lay out ahead (the first
after a core reset or a mark mismatch).

History prefetch stream
-----------------------

A band's history window is band rows -2 to 25. The display processor's
DMA sends it as column pairs ``p = 0`` to ``W/2 - 1``, each pair as 14
beats ``q = 0`` to 13. Beat ``q`` of pair ``p`` carries the quad of band
rows ``2q - 2`` and ``2q - 1`` and columns ``2p`` and ``2p + 1``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Texel
   * - 63:0
     - Row ``2q - 2``, column ``2p``
   * - 127:64
     - Row ``2q - 2``, column ``2p + 1``
   * - 191:128
     - Row ``2q - 1``, column ``2p``
   * - 255:192
     - Row ``2q - 1``, column ``2p + 1``

A texel lane holds the colour in bits 35:0 and the sample count in bits
39:36. Bits 63:40 are ignored. Rows -2 and -1 are the last two rows of
the band above in the same eye, rows 24 and 25 the first two of the band
below. Rows outside the frame may hold any value, because the unit never
uses them.

``s_hpf_tuser``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Pair start: first beat of a column pair
   * - 11:1
     - Pair index ``p``
   * - 12
     - Eye
   * - 13
     - Frame start (pair 0 of left band 0)
   * - 21:14
     - Band index

The marks are read only on a pair-start beat. Bands follow the sample
stream's order. A pair is sent as a burst: once its first beat has been
accepted, ``s_hpf_tvalid`` stays high until its fourteenth. The unit
raises ``s_hpf_tready`` only at a pair start that it can take whole, and
then keeps it high for the pair. The unit finishes a band without any
pair of the next band, so the DMA may hold a band's prefetch until the
band before has left. A gap inside a pair sets ``HPF_GAP``. A
pair whose marks differ from the unit's count sets ``HPF_MARK``; the unit
then takes the rest of the frame's pairs at the pace of its window and
drops them, and after that accepts and drops beats until the next pair
with frame start. After a core reset, and from a sample mark mismatch
on, prefetch beats are accepted and dropped until a pair with frame start,
which may come before or after the sample stream's next frame start, so
that both streams restart at left band 0. A pair with frame start whose
pair index, eye or band index is not 0 ends no such drop: it sets
``HPF_MARK`` and is dropped as well. The cycle in
which ``s_hpf_tready`` rises again after such a drop is not specified,
and may come before or after the end of a pair that was in burst when the
drop began: every beat up to the next pair with frame start is dropped
whenever it comes, so no master has a reason to depend on it. After a core
reset the DMA must restart the prefetch at a frame's left band 0, because
pairs of the next frame that it sent before the reset are lost.

History memory image
--------------------

The DMA keeps two history images for each eye, A and B. Frame ``n``'s
write-back of an eye fills image ``n mod 2`` of that eye, and frame
``n``'s prefetch reads image ``(n + 1) mod 2``, which holds frame
``n - 1``. The images are therefore never read and written in the same
frame, and rows -2 and -1 of a band always come from the previous frame.

An image holds one 64-bit word per texel, laid out in band-column order:
the texel of column ``x`` and frame row ``y`` is word
``(y div 24) * 24 * W + 24 * x + (y mod 24)``, its bits 39:0 as in a
prefetch lane and bits 63:40 zero. The write-back stream writes exactly
this order, three texels a beat. Software initializes both images of each
eye before the first frame, normally to zero, in which case the first
frame blends with count 0 (the weight ``BLEND[0]``).

Pixel and write-back streams
----------------------------

Each beat carries the three pixels (or texels) of one group, lane k
holding band row ``3g + k`` in bits 40k+39:40k. Bits 127:120 are zero.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits of a lane
     - ``m_pix_tdata``
     - ``m_hwb_tdata``
   * - 35:0
     - Colour
     - Colour
   * - 39:36
     - Flags of the pixel's own sample
     - Sample count, 1 to 15

``tlast`` marks group 7 of column ``W - 1``; ``tuser`` bit 0 marks the
first beat of left band 0 and bit 1 gives the eye. Both streams carry the
same groups in the same order. Each reads a shared group store with a
pointer of its own, so either may be held back by its ``tready`` without
the other. A stream whose ``tready`` stays high takes each group exactly
24 cycles after the beat that released it was accepted, whether or not the
other stream is held back (the specification derives the figure). While a
stream is held back the unit stops releasing groups once the store cannot
take every group in flight for that stream, so at most 27 groups, one of
them in the port register, are released and not yet taken. No pixel is
ever lost.

APB registers
-------------

The registers sit on ``pclk`` behind an APB3 slave with no wait states,
so ``apb_pready`` is 1 in every access phase outside the APB reset. The
decode uses all 12 bits of ``apb_paddr`` and no register has an alias. An
access to an offset that is not in the table, or whose bits 1:0 are not
zero, completes with ``apb_pslverr`` at 1, reads 0 and changes nothing. A
write to a read-only register completes without an error and is ignored.
Unlisted bits read 0, and writes to them are ignored.

The settings (``GEOMETRY`` to ``BLEND3``) are written into a programmed
set, which the core takes up only when software commits it. A setting
reads back from the programmed set, so a read after a write returns the
written value whether it has been committed or not. The settings take
their reset values on ``presetn``, and ``rst_n`` leaves them as they are.
The status registers show the core, so they return to 0 on ``rst_n`` and
``presetn`` alone does not clear them.

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 14 7 9 40

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     -
     - RO
     - 0x4B465255
     - Constant, "KFRU" in ASCII
   * - 0x004
     - ``CTRL``
     - 0
     - ``COMMIT``
     - WO
     - 0
     - Write 1 to copy the programmed set into the transfer set and send
       it to the core. Ignored while ``STATUS.PENDING`` is 1
   * -
     -
     - 1
     - ``CLEAR_ERRORS``
     - WO
     - 0
     - Write 1 to clear ``ERRORS``. One write may set both bits, and
       ``CTRL`` reads 0
   * - 0x008
     - ``STATUS``
     - 0
     - ``PENDING``
     - RO
     - 0
     - 1 from a commit until the core has applied it, and while the core
       reloads its set after a core reset
   * -
     -
     - 1
     - ``CORE_READY``
     - RO
     - 0
     - 1 while the core is out of reset and holds a loaded set
   * -
     -
     - 31:16
     - ``COMMIT_FRAME``
     - RO
     - 0
     - Core frame count of the frame that applied the last completed
       commit, 0 where a reload after a core reset completed it
   * - 0x00C
     - ``ERRORS``
     - 0
     - ``SMP_WINDOW``
     - RO
     - 0
     - A sample whose cell column lay left of the next group to be
       released or more than 76 columns to its right
   * -
     -
     - 1
     - ``SMP_ORDER``
     - RO
     - 0
     - A sample out of cell order, or sent twice
   * -
     -
     - 2
     - ``SMP_JITTER``
     - RO
     - 0
     - A sample whose offset in its cell differs from the jitter phase
   * -
     -
     - 3
     - ``SMP_MARK``
     - RO
     - 0
     - Band-start marks that differ from the unit's count, a band start
       inside a band, a release beyond the band's ``8 * W``, or another
       beat after a band's last release
   * -
     -
     - 4
     - ``HPF_MARK``
     - RO
     - 0
     - Prefetch pair marks that differ from the unit's count
   * -
     -
     - 5
     - ``HPF_GAP``
     - RO
     - 0
     - A gap inside a prefetch pair
   * -
     -
     - 6
     - ``SMP_OVERFLOW``
     - RO
     - 0
     - A sample dropped on a full write queue of the neighbourhood buffer
   * - 0x010
     - ``FRAME_COUNT``
     - 15:0
     -
     - RO
     - 0
     - Frame starts accepted since the last core reset, wrapping at 16
       bits
   * - 0x014
     - ``REVISION``
     - 3:0
     - ``METAL``
     - RO
     - 0
     - Metal revision, from tie cells of the layout (see Revision)
   * -
     -
     - 23:16
     - ``MINOR``
     - RO
     - 3
     - Minor release number, from the RTL
   * -
     -
     - 31:24
     - ``MAJOR``
     - RO
     - 1
     - Major release number, from the RTL
   * - 0x020
     - ``GEOMETRY``
     - 9:0
     - ``WIDTH4``
     - RW
     - 960
     - Frame width in units of 4 pixels (``W / 4``), 8 to 960
   * -
     -
     - 23:16
     - ``BANDS``
     - RW
     - 160
     - Bands per eye ``NB``, 1 to 160
   * - 0x024
     - ``JITTER``
     - 1:0
     - ``X``
     - RW
     - 0
     - Jitter phase ``jx``
   * -
     -
     - 3:2
     - ``Y``
     - RW
     - 0
     - Jitter phase ``jy``
   * - 0x028
     - ``THRESHOLD``
     - 11:0
     -
     - RW
     - 256
     - Rejection threshold ``T``
   * - 0x030
     - ``FOVEA_LEFT``
     - 11:0
     - ``COLUMN``
     - RW
     - 1920
     - Fovea centre column ``cx`` of the left eye
   * -
     -
     - 27:16
     - ``ROW``
     - RW
     - 1920
     - Fovea centre row ``cy`` of the left eye
   * - 0x034
     - ``FOVEA_RIGHT``
     -
     -
     - RW
     -
     - The same fields for the right eye
   * - 0x038
     - ``REGION_LEFT``
     - 7:0
     - ``FOVEA_W``
     - RW
     - 16
     - Fovea half width ``fw`` in 4-pixel blocks, left eye
   * -
     -
     - 15:8
     - ``FOVEA_H``
     - RW
     - 16
     - Fovea half height ``fh``
   * -
     -
     - 23:16
     - ``MIDDLE_W``
     - RW
     - 64
     - Middle region half width ``mw``
   * -
     -
     - 31:24
     - ``MIDDLE_H``
     - RW
     - 64
     - Middle region half height ``mh``
   * - 0x03C
     - ``REGION_RIGHT``
     -
     -
     - RW
     -
     - The same fields for the right eye
   * - 0x040 + 4n
     - ``BLEND0`` to ``BLEND3``
     - 8k+7:8k
     - entry ``4n + k``
     - RW
     - see below
     - Blend weight ``BLEND[4n + k]``, a fraction of 256, for a history
       count of ``4n + k``

The reset values of whole words are:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Register
     - Reset
   * - ``STATUS``, ``ERRORS``, ``FRAME_COUNT``
     - 0x00000000
   * - ``REVISION``
     - 0x01030000 in release 1.3, before any metal change
   * - ``GEOMETRY``
     - 0x00A003C0
   * - ``JITTER``
     - 0x00000000
   * - ``THRESHOLD``
     - 0x00000100
   * - ``FOVEA_LEFT``, ``FOVEA_RIGHT``
     - 0x07800780
   * - ``REGION_LEFT``, ``REGION_RIGHT``
     - 0x40401010
   * - ``BLEND0``
     - 0x405580FF
   * - ``BLEND1``
     - 0x20252B33
   * - ``BLEND2``
     - 0x15171A1C
   * - ``BLEND3``
     - 0x10111214

So the blend table resets to 255, 128, 85, 64, 51, 43, 37, 32, 28, 26, 23,
21, 20, 18, 17 and 16 for counts 0 to 15.

The unit does not check the ranges of ``GEOMETRY``. A set outside them is
stored and read back, and the unit's behaviour with it is not specified.
The unit places the fovea in 4-pixel blocks (``cx div 4``, ``cy div 4``),
so bits 1:0 of ``COLUMN`` and ``ROW`` are kept and read back but change no
pixel.

Revision
--------

``REVISION`` tells software which release and which metal revision of
the unit it runs on. ``MAJOR`` and ``MINOR`` are constants of the RTL
(1 and 3 in release 1.3) and change only with a new RTL release, which
also means new base layers. ``METAL`` starts at 0 in each release and
counts the metal-only revisions of its layout.

Each ``METAL`` bit is the output of a tie cell that the RTL instantiates
and the layout keeps: a pair of cells side by side, one tying low and one
tying high, with the bit's net on the low cell's output and the high
cell's output left open. A metal revision moves a bit's net from one
cell's output pin to the other's, which changes only wires and vias, so
each bit can be flipped, and flipped back, by a metal-only change. The
pairs stand beside the APB registers at the top; their instances are
``u_regs.u_metal.g_bit[k].u_lo`` and ``u_regs.u_metal.g_bit[k].u_hi``
for bit ``k``. A metal change that fixes the design sets ``METAL`` to the
next value, so four bits count 15 metal revisions of one release.

Like ``ID``, ``REVISION`` has no reset and reads the same value at every
access.

Commit and status
-----------------

A write of 1 to ``CTRL.COMMIT`` copies the programmed set into a transfer
set and sets ``STATUS.PENDING``. The core applies the transfer set at the
next beat with frame start that it accepts on the sample stream, and every
group of that frame and no earlier group uses it. ``PENDING`` then
clears at most 4 ``pclk`` cycles after that beat (Status timing), and
``COMMIT_FRAME`` shows the core's frame count of that frame (the count
after the frame start was counted).
A commit written while ``PENDING`` is 1 is ignored, and one written while
it is 0 is always taken. Software therefore writes the settings, commits,
and can tell from ``COMMIT_FRAME`` which frame took them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Write
     - Takes effect
   * - A setting
     - In the programmed set at the access, and in the read of the next
       access. The core sees nothing of it until a commit
   * - ``CTRL.COMMIT``
     - In the transfer set and in ``PENDING`` at the access. The
       geometry, fovea centres, regions and jitter change with the first
       frame-start beat that the core accepts from the fifth ``clk`` cycle
       after the core confirms the set (four ``clk`` cycles after it
       captures the set). The threshold and the blend table change in the
       cycle in which that frame's first group reaches the tiles, cycle 12
       after its releasing beat
   * - ``CTRL.CLEAR_ERRORS``
     - In the core before the next ``pclk`` edge. ``ERRORS`` reads 0 at
       most 3 ``pclk`` cycles after the write (Status timing), unless a
       new error has set a bit since

The core needs a few cycles of both clocks to take the set, so a commit
must come some time before the frame start that should apply it. A commit
whose write completes 11 or more ``clk`` cycles before the ``clk`` edge
that takes a frame-start beat is applied by that frame, and a later one
at a later frame start. In silicon the bound can be one cycle longer
(Status timing). A set that the core confirms after it has laid out the new
frame but in time for the frame-start beat is applied there, and that
frame start then holds ``s_smp_tready`` low for about 12 cycles while the
frame is laid out again.

Note that the handshake between the clocks still returns to idle for a
few ``pclk`` cycles after ``PENDING`` clears. A commit written then reads
as pending at once and goes to the core when the handshake is idle, so it
is applied at a later frame start like any other.

``PENDING`` is also 1 while the core reloads after a core reset, from the
fourth ``pclk`` edge after ``rst_n`` rises until the reload ends, and a
commit written then is ignored, because the reload reads the transfer
set. A commit that completes before the fourth edge is completed by the
reload with ``COMMIT_FRAME`` 0. Where a commit was pending when ``rst_n``
rose, ``PENDING`` stays 1 from that commit until the reload ends and reads
0 from the fourth or fifth edge. At the end of the reload ``CORE_READY``
reads 1 one cycle before ``PENDING`` falls. ``STATUS`` and ``FRAME_COUNT`` read 0 while the core is in reset,
from the second ``pclk`` edge after ``rst_n`` falls until the second edge
after it rises. Up to the first of these edges ``FRAME_COUNT`` reads the
count from before the reset or 0, and never a mix of the two.
``COMMIT_FRAME`` is not lost by this and reads again afterwards. After an
APB reset alone, ``PENDING`` and ``COMMIT_FRAME`` read 0 and
``CORE_READY`` stays 1, because the core keeps running.

Reads have no side effects. An ``ERRORS`` bit stays set until
``CLEAR_ERRORS`` or a core reset clears it. ``FRAME_COUNT`` and ``ERRORS``
are core values seen through synchronizers, so ``FRAME_COUNT`` counts a
frame start up to 3 ``pclk`` cycles after its beat and ``ERRORS`` shows a
bit up to 2 cycles after the core sets it (Status timing). An error that
happens in the cycle of a clear stays set.

Status timing
-------------

The status registers follow the core through the two-flop synchronizers
and registered status of the specification (Clocks, resets and modes).
Each bound below counts the rising ``pclk`` edges after the edge of its
event. An APB read completes on the ``pclk`` edge that ends its access
phase and returns what the registers held just before that edge, so a
bound of N cycles means that every read which completes on edge N + 1 or
later returns the new value.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - Register
     - Counted from
     - Bound
     - Before the bound
   * - ``STATUS.PENDING`` falls, ``COMMIT_FRAME`` loads
     - The ``clk`` edge that takes the frame-start beat which applies the
       commit
     - 4 cycles, 0 from edge 5
     - 1, or 0 with the new ``COMMIT_FRAME``
   * - ``FRAME_COUNT`` counts a frame start
     - The ``clk`` edge that takes the frame-start beat
     - 3 cycles, new count from edge 4
     - The old count or the new one
   * - ``ERRORS`` after ``CTRL.CLEAR_ERRORS``
     - The ``pclk`` edge that completes the write
     - 2 cycles, 0 from edge 3
     - The bits set before the clear, or 0
   * - ``ERRORS`` after an error
     - The ``clk`` edge at which the core sets the bit
     - 2 cycles, set from edge 3
     - 0 or 1

The core sets an error bit at most four ``clk`` edges after the edge that
takes the beat at fault, or for ``HPF_GAP`` after the cycle in which
``s_hpf_tvalid`` is low.

The core registers a frame start on the ``clk`` edge after the one that
takes its beat, or on the edge after that where the beat waits in the
west port register while the plan is flushed after a band mark mismatch.
The core's acknowledge of an applied commit rises on the next edge, and
the Gray copy of the frame count changes one edge later. Both have
changed by the fourth ``clk`` edge after the beat (3.0 ns), so before the
second ``pclk`` edge. A synchronizer passes a change on the second
``pclk`` edge after it, so the APB side has the acknowledge on edge 3 at
the latest and drops its request, and with it ``PENDING``, on edge 4.
``FRAME_COUNT`` is decoded from the synchronizer's output and has the new
count after edge 3. For example, if the beat is taken 1 ns before a ``pclk`` edge, the
acknowledge rises 0.5 ns after that edge, which is then edge 1, and
``PENDING`` falls on edge 4. A ``CLEAR_ERRORS`` write toggles its flag on
its own ``pclk`` edge. The core's synchronizer passes the toggle on the
second ``clk`` edge after it and the core clears its bits on the third,
at most 2.2 ns after the write, and the error bits' synchronizer passes
the cleared bits on the second ``pclk`` edge after the write.

These are the bounds of a simulation, in which no flop goes metastable.
In silicon a synchronizer flop that does can keep the old value for one
more edge of its clock, so each bound above can be one ``pclk`` cycle
longer, and the core's clear one ``clk`` cycle later, which is still
before the next ``pclk`` edge.

Resets
------

Both resets are asynchronous inputs, synchronized inside the unit. Each
must be held low for at least 8 ``pclk`` cycles (80 ns), which covers
both synchronizers and one full round of the handshake between the
clocks. From the third ``clk`` cycle after ``rst_n`` falls until the core
is ready again, ``s_smp_tready`` and ``s_hpf_tready`` are 0 and
``m_pix_tvalid`` and ``m_hwb_tvalid`` are 0; a beat offered in the first
two cycles may be accepted and is then lost with the rest. Over the same
span ``m_pix_tlast``, ``m_pix_tuser``, ``m_hwb_tlast`` and ``m_hwb_tuser``
are 0, and they stay 0 until the first beat after the reset. The data
buses are not reset and may hold any value until then. The core is ready
again once it has reloaded the transfer set. ``s_hpf_tready`` can rise
from the next cycle, and ``s_smp_tready`` six cycles later.
``apb_pready`` follows the APB reset's synchronizer: it is 0 from the
second ``pclk`` edge after ``presetn`` falls until the second edge after
it rises, so an access in the two cycles after the rise waits. The APB
master is in reset with the unit, so no access is made while ``presetn``
is low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Everything in flight in the core is dropped, the frame count and
       ``ERRORS`` return to 0, and the core reloads the transfer set (the
       last committed set, or the reset values) before ``s_smp_tready``
       first rises. A commit that the core had not applied by the reset, or
       that is written while the core is in reset, is completed by that
       reload with ``COMMIT_FRAME`` 0; one applied before the reset keeps
       its frame. The programmed set is kept. Both input streams are then
       dropped until their next frame start.
   * - ``presetn`` alone
     - The programmed and transfer sets return to their reset values,
       ``PENDING`` clears and ``COMMIT_FRAME`` reads 0. The core keeps
       running on the set it has. A commit pending at the reset is applied
       whole at the next frame start if the core had already taken it, and
       not at all otherwise; either way it never completes a later commit,
       and it leaves ``COMMIT_FRAME`` at 0.
   * - Both
     - Reset values everywhere.

The first access or beat after a reset ends is taken normally: an APB
access in the first ``pclk`` cycle after ``presetn`` rises, and a sample
beat in the first cycle in which ``s_smp_tready`` is 1.
