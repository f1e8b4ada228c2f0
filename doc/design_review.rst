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
