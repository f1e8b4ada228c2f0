Design review
=============

The plan was reviewed against the requirements before design work
started, by working concrete cases through it. A second set of cases came
from another reading of the plan, and a few more turned up while we wrote
the specification. Every case below was fixed in the specification unless
the last column says otherwise. The runs named here are the testbench
runs of ``doc/verification.rst`` (``+test=NAME``), the assertions in the
RTL, and the flow and sign-off runs recorded in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A sample left the neighbourhood buffer at its first release, but
       reprojection needed the cell's motion up to 56 cycles later.
       Reading the single-port SRAMs again needed 9 accesses a cycle from
       8 macros, so throughput fell to 2.67 pixels a cycle.
     - high
     - Motion mirror in flops beside the ingest, filled at broadcast.
       Write queues keep 3 writes and 3 reads a cycle apart.
     - ``workload`` and ``lead`` (all-foveal band, render pipe 0, 8 and 16
       beats ahead, every sample with its own motion); macro access
       assertion in the ingest
   * - 2
     - At a fovea edge at column 1600, pixel (1600, 10) asked for 1x1
       samples in column 1599, which is in the 2x2 region and has none.
     - high
     - Nine positions around the own cell, each taking the cell that holds
       it at its own rate.
     - ``workload`` and ``coarse`` (vertical and horizontal edges inside
       bands), sticky errors stay clear
   * - 3
     - Pixels without their cell's sample had their weight shifted, so
       count 1, weight 128, history 1000 and estimate 2000 gave 1031, not
       1500.
     - high
     - The table weight is used unchanged for every pixel.
     - ``coarse``; model self-test
   * - 4
     - With no band marks on the streams, one extra release or a core
       reset in mid-band misaligned every later group for good.
     - high
     - Band marks on the sample stream, pair marks on the prefetch, drop
       until frame start after a mismatch or a core reset.
     - ``errors`` (extra and missing release, wrong band mark),
       ``reset_core``
   * - 5
     - A per-frame jitter commit applied at the core's own frame start
       could land one frame late without any error.
     - high
     - Commit applied at the stream's frame-start beat, with ``PENDING``
       and ``COMMIT_FRAME``.
     - ``commit`` (offsets -8 to +8 around a frame start)
   * - 6
     - A toggle handshake made an APB reset alone load the defaults after
       an odd number of commits.
     - high
     - Level handshake, each reset synchronized into the other domain,
       outcomes of each reset stated.
     - ``reset_apb``, ``reset_core``, ``reset_both`` (minimum length, in
       each cycle of the handshake, random start state)
   * - 7
     - A window sliding by column pairs kept history at even columns and
       rejected it at odd ones for the same motion, and a right-eye pixel
       at column -3 read the left eye's columns.
     - high
     - One fixed band test per pixel after clamping to the frame.
     - ``motion`` (-10 to +8 pixels at both parities and every frame edge)
   * - 8
     - No bound on how early samples may come: a render pipe 86 columns
       ahead filled the buffer and deadlocked.
     - high
     - 64-column lead bound, 85-column window, ``s_smp_tready`` never
       depends on buffer room, out-of-window samples dropped and flagged.
     - ``lead`` (maximum lead), ``errors`` (one beyond, dropped, late)
   * - 9
     - Refusing only releasing beats put a 119 ps path from a west input to
       a west output.
     - medium
     - ``s_smp_tready`` from a register.
     - Placed timing of the west port paths at SS (``runs/``)
   * - 10
     - In a 4x4 cell all 16 pixels share one last sample, so no order gives
       them one latency from that sample.
     - medium
     - The release beat is the origin; the two readings agree in foveal
       regions.
     - ``workload`` prints both latencies
   * - 11
     - Write-back and prefetch formats differed, so frame N's write-back
       did not define frame N+1's prefetch.
     - medium
     - Memory image stated in ``doc/interface.rst``.
     - ``loopback``
   * - 12
     - Tiles of 87 x 60 um left no room for growth, and a 437 um die left
       4 um for the collector.
     - medium
     - Tile sized from first synthesis plus 20%, die about 470 x 260 um.
     - First synthesis and placement records in ``runs/``, floorplan check
       in CI
   * - 13
     - 24 SRAMs at 6 mW in one south strip drew about 6.4 W/mm2, about 4%
       of drop against a 2% share.
     - high (estimate)
     - Split 0.5% tile and 2.5% top, bumps 25 um apart over the SRAM
       strips, M5 to M7 straps over the macros.
     - ``signoff ir`` on the placed top (not run yet)
   * - 14
     - With clock-gate test enables on ``scan_en`` held at 1, the flow never
       repaired hold on shift paths between gated groups.
     - medium
     - The flow's constraints leave ``scan_en`` free; only sign-off's shift
       mode holds it.
     - ``signoff timing`` shift hold at the fast corner (not run yet)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - With one history image per eye, rows -2 and -1 of band 5 were
       gathered from band 4 after the current frame had overwritten it.
     - high
     - Two images per eye, swapped every frame.
     - ``loopback`` through the bench's memory model at the stated
       addresses
   * - 16
     - With the lead free, eight single-port banks cannot keep 3 writes
       and 3 reads a cycle apart by mapping alone.
     - high
     - A write queue per bank; reads win and search the queue.
     - ``lead``; macro access and queue assertions in the ingest
   * - 17
     - After a core reset in mid-frame, prefetch marks without frame start
       or band index let history lock 41 bands off.
     - high
     - Frame start and band index in the pair marks; prefetch dropped until
       frame start after a core reset or a resynchronization.
     - ``reset_core``, ``errors``
   * - 18
     - At a fovea's left edge the own cell's motion could still be in SRAM
       when reprojection needed it, and waiting broke the latency.
     - high
     - Own cells of reloading slots pop on a priority lane in cycles 2 and
       3; reprojection takes the motion in cycle 7.
     - ``coarse`` and ``lead`` (fovea at the frame's left edge, columns 0
       and 1 sent early)
   * - 19
     - A commit at frame start changed the threshold and blend table of
       the previous frame's last 39 pixels in flight.
     - high
     - The tile settings switch when the new frame's first group reaches
       the tile inputs.
     - ``commit`` (settings change every frame, no gap between frames)

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A column pair's slot frees only after the last read of the pair it
       replaces, about 5 cycles after the last release of that column. A
       release gate that waited for the new pair to be complete left 11 of
       the 14 beats' time, and throughput fell by a sixth.
     - high
     - Prefetch pairs come as bursts, so the release gate may count a pair
       whose last beat lands before the group's history read.
     - ``workload`` (pixels_per_cycle), ``backpressure``; the gate never
       looks past a band's last column, held by ``errors`` (DMA held at
       each frame start) and the history unit bench
       ``tests/unit/pixel/tb_fru_history.sv`` with ``+hold_band=1
       +errors=0``, which stalls with the earlier gate
   * - 21
     - A neighbourhood sample needed by a group can arrive in that group's
       own releasing beat, so it can never be read ahead of the release.
     - medium
     - Broadcast values pop after the release, in cycles 2 to 8; the
       latency grows from the plan's 21 to 24 cycles, within 26.
     - ``workload`` (latency figures)
   * - 22
     - With more than two bands of one eye in the history window, the base
       slot of a band is ambiguous.
     - low
     - Width of at least 32 pixels, so a window never holds two bands of
       one eye.
     - ``apb`` (geometry limits), model cases at W = 32
   * - 23
     - A resynchronization or core reset in the last band of a frame, after
       the DMA had already sent the next frame's first pairs, left the
       prefetch a frame behind the samples.
     - medium
     - After a core reset the DMA restarts at a frame's left band 0
       (interface rule). After a mark mismatch without reset the case is
       still open.
     - ``reset_core``; the mismatch case is not covered yet

Review of the specification
---------------------------

The specification was then reviewed by working cases through it alone,
with small scripts enumerating the delivery plan for about 300
geometries.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - At a band turn at rate 4, value (0, 8) went with group 1 and was
       captured into entry 16 of slot 15 before slot 15's task of column
       3839 had read that entry, so pixel (3839, 15) of every band took a
       wrong minimum and maximum. The reload condition had been read for
       the group's own slots only.
     - high
     - The condition holds for every reloading slot in each popped value's
       enter set, at column 0 against the previous band's last column.
     - Plan unit bench; ``workload`` and ``coarse``
   * - 25
     - ``s_smp_tready`` decided for the next group only let the group after
       it release unchecked when both came in consecutive beats.
     - medium
     - The decision holds for the next group and the one after it.
     - ``workload``, ``coarse`` at region edges
   * - 26
     - A geometry commit applied at the frame-start beat changed the frame
       clamp of the old frame's last 7 groups still in reprojection.
     - medium
     - Every group carries its width, band count and band index.
     - ``commit`` (not yet with a geometry change)
   * - 27
     - With a synchronous APB reset, ``apb_pready`` could not both stay 0
       during reset and take the first access after it without a lost
       write.
     - medium
     - ``apb_pready`` is 0 until the synchronized reset ends; an access in
       those two cycles waits.
     - ``reset_apb``, ``apb``
   * - 28
     - After an APB reset, a set the core had taken but not applied could
       complete the next commit, reporting the wrong set.
     - medium
     - The APB side waits for an acknowledge left from before its reset to
       fall before it takes a new one; a set the core had taken is applied
       whole without an acknowledge.
     - ``reset_apb`` (commit, reset, commit sequence); a commit while
       the acknowledge returns reads as pending and is sent once it has
       fallen, test ``commit`` of ``tests/unit/control/control_tb.sv``
       and ``reset_both`` (``STATUS`` right after both resets)
   * - 29
     - Counted from the last needed sample, foveal pixels in columns shared
       with coarse rows take 27 to 33 cycles, because a coarse slot needs
       the foveal cell up to 8 groups earlier.
     - medium
     - None in the design: the release beat is the latency origin, and the
       specification says where the two readings differ.
     - ``workload`` prints both figures
   * - 30
     - Requirement 7's register-file region had no size or place in the
       floorplan plan.
     - medium
     - A region for ``u_regfile`` in the tile floorplan, held by the
       floorplan check.
     - ``scripts/check_floorplan.py`` on the placed tile
   * - 31
     - A beat offered in the first two cycles of a core reset can still be
       accepted.
     - low
     - Stated in the interface; the beat is lost with the rest.
     - ``reset_core``
   * - 32
     - ``COMMIT_FRAME`` and the Gray frame count could be sampled in the
       middle of a core reset as a mix of old and new bits.
     - low
     - ``COMMIT_FRAME`` loads only while the acknowledge is low, and all
       of ``STATUS`` reads 0 while the core reset's ``pclk`` copy is
       asserted.
     - ``reset_core`` (``STATUS`` read late in each core reset)
   * - 33
     - A 40 ns reset did not cover a full round of the handshake (about
       60 ns with the worst phase).
     - low
     - Minimum reset length raised to 8 ``pclk`` cycles.
     - Reset runs at 80 ns
   * - 34
     - The window check was on the sample's column in one document and on
       its cell's column in the other.
     - low
     - Cell column, taken before the beat's own release.
     - ``errors``
   * - 35
     - East port registers have about 230 ps for clock latency once the
       370 ps output budget and the flop delay are taken.
     - low
     - Clock-tree target for the port registers set in the flow.
     - Clock tree stage (not reached yet)
   * - 36
     - The 3x3 clamp does not see the row below the band.
     - low
     - None: positions are clipped to the band by design, which keeps the
       buffers to one band.
     - Model and ``workload``

Review of the clock gating
--------------------------

The clock gating of every register bank (``doc/specification.rst``, Clock
gating) was reviewed before its RTL, from the requirements and the changed
specification alone, by working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - The tile's capture registers take their enable from the top's bus
       register across the die, and registering it a cycle earlier would
       write an entry after the task of cycle 12 has read it.
     - medium
     - No bank takes an enable from an earlier cycle. The capture gates
       keep the enables that arrive with the data, inside the tile's
       input budget.
     - Tile sign-off's slack and the port budgets of ``cap_en``
   * - 38
     - Registering a load condition a cycle earlier moved reprojection's
       history read and the mirror's load by a cycle, and let a paused
       plan queue take a second word when full.
     - medium
     - The remedy was removed. Each gate's enable is the condition that
       the enable mux selected with, so no register changes cycle.
     - Every testbench run with unchanged results, the plan's unit bench
       with random pauses
   * - 39
     - The core reset reaches the enable of every gated bank, a die-wide
       net on the gate's shorter budget.
     - medium
     - None in the specification. The reset comes from a register (the
       synchronizer's output) and is timed to every gate like any enable.
     - Sign-off's slack at SS in both modes
   * - 40
     - ``scan_en`` is free in the flow's func mode, so its paths to every
       gate's test enable look untimed there.
     - medium
     - None: unchanged from the gates that exist. Sign-off holds it at 0 in
       func (``[[inserted]]``) and at 1 in shift.
     - Sign-off's ``constrained`` and ``slack`` checks, scan flush run
   * - 41
     - The stream port registers load on an input handshake, with 300 to
       370 ps of the cycle taken outside.
     - medium
     - Port registers stay on the free clock, and the west one loads in
       nearly every cycle anyway.
     - Sign-off's port budgets
   * - 42
     - No skew target for gated against free branches, and a bank of 64 or
       258 registers behind one gate needs a leaf tree of its own.
     - medium
     - The tree builder balances gated branches against free ones, and
       the project's clock-tree check reads skew and slew over all
       registers and tree pins.
     - ``make check-clock-tree`` on the final layouts
   * - 43
     - A gate on the destination of a crossing puts the qualifier into the
       clock path, which the crossing check may not accept.
     - medium
     - The two qualified crossings were already gated by their
       synchronized qualifier, and the check accepts that scheme.
     - Sign-off's ``crossings``
   * - 44
     - ``FRAME_COUNT`` clears in one edge at a core reset, so the APB side
       can sample a mix of Gray bits that never existed.
     - medium
     - ``FRAME_COUNT`` reads 0 while the core reset's ``pclk`` copy is
       asserted, as ``STATUS`` does.
     - Control unit bench, reads in each ``pclk`` cycle of a core reset
   * - 45
     - The tile's task, filter, clamp and blend registers load once in
       four cycles but were not named as gated banks.
     - low
     - Named, and gated.
     - Tile testbench runs, tile synthesis report
   * - 46
     - A gated pointer whose enable held only the load and the reset kept
       its value through a plan flush.
     - low
     - The enable is every condition under which the bank takes a new
       value, flush and clear included.
     - ``errors`` (mark mismatch mid-stream)
   * - 47
     - The threshold's reason said that small banks save no clock power,
       which is not so.
     - low
     - The threshold rests on area: an ICG takes the area of two hold
       muxes, so banks of three bits or more are gated.
     - None needed

Review of the full register file and the prefill
-------------------------------------------------

The ring of register-file entries, the band test in the tile, the prefill
and the early band start (``doc/specification.rst``, Neighbourhood
delivery, Release control and Delivery rate) were reviewed before their
RTL, from the requirements and the changed specification alone. The first
two rows are the faults that the change itself fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The register file kept 24 of its 32 entries in flops (row 3 of each
       half dropped its captures) and the tile never read the motion
       bits, so the routed tile held about 960 of the 2,048 bits.
     - high
     - A ring of 16 entries for each row slot with a base for each block
       row, so that every entry takes every grid role. Port 0 reads all
       64 bits of the centre, and the tile makes the band test from its
       motion.
     - Plan unit bench (every capture's entries and every task's base
       against ``plan_rules.py``, which also fails on two positions in one
       entry); tile testbench with every entry as the centre; tile
       synthesis flop count
   * - 49
     - The sustained run stalled 113 cycles at band starts and region
       edges, 2.979 pixels a cycle against 2.99.
     - medium
     - Prefill of a reload column's offsets 0 and -1 into the empty groups
       of the column before, and the plan started in the next band before
       its band-start beat.
     - ``workload`` (2.991 pixels a cycle, 48 cycles without a pixel beat
       between the first and the last, latency 24 for every pixel); plan
       unit bench, ``workload`` 55 stall cycles against
       108 and ``edges_stream`` 55 against 108. Partly open: ``edges`` fails
       at four edges (x = 96 left 5 against 2, x = 160 left 4 against 2,
       x = 96 right 11 against 3, x = 160 right 13 against 12), at the frame
       start (11 against 10) and in total (56 against 41), because a fovea
       exit gains nothing from the prefill and a full-height fovea entry
       keeps 48 values in its reload column
   * - 50
     - The mirror's next entry was picked by a bit that flipped at the
       slot's change of own cell. With the release of group 1 of a foveal
       column held for 5 cycles after group 0, the capture of ``(x + 1,
       3)`` overwrote the motion of ``(x, 3)`` before its read, and a
       prefilled own cell did the same.
     - high
     - Every mirror capture and every reprojection read carries a tag
       fixed by its column: bit 0 of the register-file entry, ``b + 4`` for
       the own cell. The 4-cycle rule for a prefilled own cell applies to
       its tagged entry.
     - Plan unit bench, whose model of the mirror checks in cycle 6 of
       every group that the tagged entry of each slot holds its own cell,
       at full rate, with random gaps and with 5 cycles of hold after
       every group 0 (``+hold=5``); top-level runs, every pixel against the
       model, with the tile's assertion that the task's fractions are those
       of the centre's motion. Prefilled own cells come in every full-height
       fovea entry (``workload``, ``edges``, ``edges_stream`` in the plan
       bench, all four stimuli, mirror checked in cycle 6 of every group),
       and the schedule model asserts for each one that its mirror entry
       was last read at least 5 groups before
   * - 51
     - Motion, band row and one clamp bit could not give the band test at
       the frame edges: ``x = 8``, ``mx = 73`` is kept and ``x = 9`` with
       the same motion is not, ``x = W - 7``, ``mx = -49`` is kept though the
       motion alone rejects it, and in y band 0 and the last band differ
       from the others.
     - medium
     - Per axis a clamp flag and the clamped axis's verdict, computed by
       reprojection (``task_clamp``), with the table of Arithmetic.
     - Reprojection unit bench (the seven pixels of the case, motion near
       64 and -48 in columns 0 to 9 and ``W - 9`` to ``W - 1``, the tile's
       test from the flags against ``fx`` and ``fy``), pixel chain bench;
       tile testbench
   * - 52
     - The stall figures called lower bounds were not bounds under the
       specification's own pop rules: a full-height fovea exit and a
       foveal column 0 meet every deadline with far fewer stalls.
     - medium
     - The rules that every figure follows are listed, and the bounds are
       derived from two of them (the reload check and three lanes) for
       each column, by ``schedule_model.py --rule-bound``. Figures are
       marked as measured, modelled or bound.
     - Plan unit bench, ``STALLS`` and ``+columns`` lines; ``edges``,
       whose limits are these bounds
   * - 53
     - The plan's set and its restart at a frame start followed the
       capture of a transfer set, while the core uses a set only once it
       is confirmed four cycles later. A capture one cycle before the walk
       reached the frame, with ``presetn`` dropping the request, laid the
       frame out with a set that was never applied.
     - medium
     - The plan's set, its restart and the apply at the frame-start beat
       are all keyed to the confirmation. A set confirmed after the
       frame-start beat waits for the next frame start.
     - ``commit_edge``: the commit swept from 56 cycles before the
       frame-start beat to 2 after, with and without ``presetn`` inside the
       four cycles, each frame checked against the model with the set it
       took and ``COMMIT_FRAME`` read back. The plan lays every frame out
       early, so the late offsets restart it. ``commit``
   * - 54
     - A band's first release cannot come in the second cycle after the
       band before's last, because group 0 needs at least 7 cells, and the
       ingest's assertion let such a release pass.
     - medium
     - The earliest first release is ``t + 3``, the release control checks
       the new band's history from its decision in ``t + 2``, and a
       band-start beat with its release bit set is a mark mismatch.
     - ``band_turn`` (band-start beat in ``t + 1`` and first release in
       ``t + 3``, and with the DMA holding the next band's first pairs until
       ``t``), ``band_early`` (a release in ``t + 2`` is dropped with the
       rest of the frame and sets ``SMP_MARK``); ``errors``
   * - 55
     - Nothing said what the bases and last-reader records become after a
       flush. With the plan ahead in band ``n + 1`` and a mark mismatch on
       its band-start beat, the next frame's column 0 could overwrite an
       entry of band ``n``'s last column one cycle before its read.
     - medium
     - A flush or restart takes every block row's base back to that of its
       last released group, and the mirror tags with it, and keeps the
       release age of every group index. The next column 0 then lies in
       the free entries of the grid that the ring holds.
     - Plan unit bench with a flush on the second band's start beat of
       every run (``+flush_band=1``, 11 lines, against the expectations of
       the run without the flush; with the bases left where the walk had
       them, 9 of the 11 failed); ``band_turn``, whose wrong band index
       falls on a band-start beat after the plan has laid that band out,
       every pixel of the band before against the model; ingest unit bench
       with ``+mark``; ``errors``
   * - 56
     - Stall figures did not add up (``workload`` 16,384 + 22 against
       16,398 cycles), because the fill after reset was counted in some
       and not in others.
     - low
     - Each figure's composition is given once, and the bench prints
       stalls by cause, the fill included.
     - Plan unit bench, ``STALLS`` line
   * - 57
     - A capture's last reader can be 24 to 32 groups back in a steady 1x1
       shift, not at most 16.
     - low
     - A reader 9 or more groups back needs no check, because a pop comes
       at least 2 cycles after its own group's release, so the group
       count saturates at 9.
     - Plan unit bench, last reader of every capture
       (``make plan-unit-case`` shows the check failing)
   * - 58
     - A prefilled value at offset 0 of a slot that was 1x1 in the column
       before goes into entry ``b + 13`` or ``b + 14``, which that slot's
       task read one column back, 1 to 8 groups before the prefilling
       group.
     - high
     - Such a value is not prefilled. The prefill takes only offsets 0 and
       -1 of column ``x`` into column ``x - 1``, where every other entry was
       read 9 or more groups back.
     - Plan unit bench, 11-cycle check on every capture at all four
       stimuli; schedule model, which asserts that every reader of a
       prefilled value's entries is 9 or more groups back
   * - 59
     - The reload check waited for the last reloading slot of every
       reloading value, which costs 2 to 5 cycles at each edge, though only
       the captures into ``b`` and ``b + 1`` have a reader within 9 groups.
     - medium
     - The check takes only the slots that capture a reload's offset +1
       values in grid rows 1 and 2.
     - Plan unit bench, 11-cycle check on every capture
   * - 60
     - The mask of the values that a group took from the next column is
       chosen in the step stage, after the group stage has moved on. If the
       group stage could reach the same group of the next column first, a
       value would go twice.
     - medium
     - The step stage writes the mask in the group's first cycle there,
       and the group stage reaches that group of the next column 7 advances
       later at the earliest. Each mask entry is cleared as the group stage
       leaves its group, and a flush clears all.
     - Plan unit bench (a value sent twice matches no value and fails),
       with a flush on a band-start beat
   * - 61
     - A prefilled value's cell must be sent by the release of the group it
       goes with.
     - high
     - Offset-0 values only up to the last row of the next column that the
       column's groups up to this one need, offset -1 values lie in an
       earlier column.
     - Schedule model, which asserts the cell order for every prefilled
       value; top-level ``workload`` and ``edges``, every pixel against the
       model, whose stream sends each sample at the latest beat that still
       allows a release in every beat

SRAM clock gates and split entry gates
--------------------------------------

A clock gate at each SRAM clock pin and four gates for each register-file
entry were reviewed against the requirements and the changed
specification before the RTL was changed, with the gate cells timed alone
in the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 62
     - An ICGx1 at a macro clock pin drives 25 fF of pin and about 2 fF of
       wire with 199 ps of delay and 385 ps of slew at SS, over the kit's
       320 ps and the project's 74.1 ps. The kit's settings keep repair
       from sizing clock gates.
     - medium
     - The layout sizes each SRAM gate to an ICGx4 SLVT and places it
       beside its pin.
     - Clock-tree check (slew at every tree pin at SS and FF), sign-off
       ``electrical`` and ``clocks``
   * - 63
     - The point at which an SRAM branch is balanced was not stated. At
       the macro pin, the gate's enable has 100 to 224 ps less than the
       macro's own enable pin had. At the gate, the macro clock comes a
       gate delay late, which costs hold at 2,896 macro inputs.
     - low
     - The gate's clock pin takes the place of the nearest register leaf
       buffer, so the macro pin is balanced with the registers, and the
       enables are registered or one gate level from a register.
     - Flow and sign-off ``slack`` (clock-gating checks at all 40 gates),
       clock-tree check (SRAM pins are sinks in its skew)
   * - 64
     - The motion-and-flags gate of an entry drives 28 flops: as an
       ICGx1 it gives 133 ps of slew with no wire, and 107 ps of delay over
       24 um, 46 ps after the entry's colour flops.
     - medium
     - Every tile gate is sized to an ICGx8DC in the layout before the
       tree is built (tile-20: slew 54.4 ps at SS).
     - Tile clock-tree check at SS and FF
   * - 65
     - A neighbourhood read gives word A in cycle 101, and the bank is idle
       in 101 and 102. A consumer that wrongly takes the data in 102 reads
       A from the gated macro, where the ungated model gave an unknown
       value, so the testbench no longer sees the fault.
     - low
     - None in the RTL: sign-off's design check refuses code that only
       simulation reads, so the wrapper cannot make the held data unknown.
       A late use still fails wherever the bank had another access in
       between, which the workload gives in 27% of its cycles.
     - Top-level testbench (every pixel against the model), mutants
   * - 66
     - The gate count of the top was not brought up to date.
     - low
     - 290 gates in the synthesized top, 250 for register banks and 40
       for SRAM pins.
     - Synthesis report

Review of the spare cells and the revision register
---------------------------------------------------

The spare cells (``doc/floorplan.rst``, Spare cells) and the ``REVISION``
register (``doc/interface.rst``, Revision) were reviewed before their RTL
and flow, from the requirements and the changed specification and
floorplan, with release 1.1's layouts for figures.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 67
     - A spare flop has its clock on a tie net. The scan stitcher, which
       takes every scan flop and walks its clock back to a port, stops on
       it, and the three scan checks count 24 tile and 100 top flops on no
       chain. Exempted by name alone, a spare that a fix has clocked but
       not stitched would pass too.
     - high
     - A spare flop is quiet while its ``CLK`` and ``SE`` are on its
       group's tie net. The stitcher and the three checks pass over
       exactly those, and any other scan flop must be on a chain.
     - Layout flow through placement; scan checks and scan flush on
       both levels; the floorplan check's ``spare_groups`` item
   * - 68
     - Spare flops held with ``dont_touch`` are known to stop the tree
       builder when they sit on the clock net.
     - high
     - None needed: their clocks are on the tie net, which the tree
       builder never takes up.
     - Tree stage of both levels
   * - 69
     - The revision's tie cells can be merged with the design's other
       constants in synthesis, folded into the read mux, or moved and
       cloned by the layout tool's tie repair, which at the top adds about
       1,500 tie cells. A metal change would then find no pair to move
       the bit between.
     - high
     - Synthesis holds the RTL's tie cells. The spare stage places each
       pair abutting beside the APB registers and holds both cells and
       their nets.
     - Synthesized and final netlists (each bit's net from ``u_lo`` to a
       read-mux gate); metal ECO try
   * - 70
     - After a metal change, the RTL, the equivalence checks and the
       bench still expect ``METAL`` 0, and the frozen check's ``logic``
       item refuses a rewired gate.
     - medium
     - A metal change carries an RTL patch of the revision bit (and of
       the fix), and the bench takes the expected ``METAL`` as a plusarg.
       Its own sign-off configuration keeps the base layers, pins, outline
       and ports, not ``logic``.
     - Metal ECO procedure (``doc/eco.rst``) and its try
   * - 71
     - The timing check's set-up check might count the held spare clocks
       as unclocked registers.
     - medium
     - Checked before the plan was kept: sign-off's early check of the
       placed tile with its spares passes ``constrained``.
     - ``signoff run --early`` on the tile (CI)
   * - 72
     - "The nearest leaf net" can give a new register the clock of an
       unrelated clock gate, or ``pclk`` for a ``clk`` fix, and leaves
       hold unchecked. A stitched spare with ``SE`` still tied breaks its
       chain in shift.
     - medium
     - A fix takes the leaf of the same gate (or ungated branch) as the
       registers it talks to, puts ``SE`` on ``scan_en`` and stitches into
       a chain of that clock, then reruns the clock-tree check and hold in
       both modes.
     - Metal ECO procedure
   * - 73
     - The fence's groups on its centre line leave its corners 32 um from
       a group, and sit where tile-23's global route is busiest.
     - medium
     - The fence's groups stand in its quieter west part. Placed before
       global placement anywhere in the fence they cost 6.5% more wire and
       left router markers, so they are placed right after it.
     - Floorplan check (``spare_spread``, ``spare_fence``,
       ``spare_congestion``); tile routing
   * - 74
     - A group 70 um from a fix adds about 195 ps to the path through it
       (30 um in the tile, about 72 ps), more than the setup slack left.
     - medium
     - The floorplan says which paths a distant spare can serve: the
       spread bound is for logic fixes with that much slack, and the
       dense groups sit at the likeliest places.
     - Documented; a fix's own sign-off run
   * - 75
     - The benches and the plan take 0x014 as an unmapped offset, and
       "reads the same in either reset" cannot be tested while
       ``apb_pready`` is 0 in the APB reset.
     - medium
     - The benches use another unmapped offset and check the whole
       ``REVISION`` word. The register map says it reads the same value at
       every access.
     - ``apb`` run and every run's first reads; control unit bench
   * - 76
     - Two groups at one channel crossing cannot be 8 um apart, and the
       top's central crossing is its busiest spot.
     - low
     - The delivery plan's two extra groups sit in the channel runs 16 um
       from the crossings.
     - Floorplan check (``spare_spread``, ``spare_congestion``)
   * - 77
     - The site table's arithmetic was wrong in places (one group for
       every 232 um2 east of the fence, not 70), and a site's move was not
       defined.
     - low
     - Figures corrected; a group is judged where the stage put it.
     - Spare stage log; floorplan check
   * - 78
     - The RTL now holds kit cells, so every own simulation needs their
       models.
     - low
     - Every RTL file list carries the kit's tie-cell models from the
       installed platform.
     - ``make bench``, control unit bench, reset simulation

Defects found in release 1.2
----------------------------

Tests of release 1.2 at the ports of ``karshi_fru`` found two RTL
defects, and a reading of the top's flow found a check weaker than the
requirements ask. Release 1.3 mends all three in the RTL and the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 79
     - With releases on consecutive beats, the history gate admitted
       group 0 of the next column on an answer formed at sample age 4,
       which had checked only the present column. With a prefetch slower
       than the pixels, a coarse column's group 0 read its window slot
       before its pair was written.
     - high
     - The gate looks into the next column from sample age 4.
     - ``slow_prefetch``, ``slow_prefetch_random``, the bench's history
       check on every release
   * - 80
     - A release in the beat taken right after a band-start beat set
       ``SMP_MARK`` but was still issued, so a group from a dropped beat
       left both east streams.
     - high
     - The ingest drops such a beat whole, its release and its samples.
     - ``band_early``
   * - 81
     - Behind the clock tree the top's flow timed the functional mode
       only, so hold in the shift mode was neither repaired nor checked
       before sign-off.
     - medium
     - Stages after the tree and after the ECO repair hold at the scan
       inputs and outputs in the shift mode, and the final top's
       shift-mode slack is checked with the rest of its timing.
     - ``make check-slack`` and its bad case (``runs/shift_hold.rst``)

Defects found in release 1.3
----------------------------

Random runs of stream mark faults on release 1.3 found one RTL assertion
that stopped the simulation on a documented error path.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 82
     - A band-start beat inside band 0, a few beats after the frame
       start, flushes the delivery plan while the groups released just
       before it still have captures to come. Their tasks reached the
       tiles with another sample in the centre's entry, and the tiles'
       fraction assertions stopped the simulation on a documented error
       path.
     - medium
     - The top marks the tasks of the cycle of a flush and the ten cycles
       after it, and the tiles' fraction assertions skip them. Simulation
       code only, both netlists unchanged. A top assertion checks that
       every task comes ten cycles after its group's release. The
       interface states that the pixels of the groups released in the
       ten cycles before a beat that sets ``SMP_MARK`` are undefined.
     - ``band_start_inside``
