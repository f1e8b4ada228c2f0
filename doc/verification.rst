Verification
============

The top-level testbench, ``karshi_fru_tb``, drives ``karshi_fru`` only at
its ports and judges it only from its ports, against the specification
and the expected results that the reference model writes into
``tests/cases`` (the case files are described in ``model/README.rst``).
It never looks inside the design, so the same bench runs on the RTL and on
the netlists.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``tests/tb/karshi_fru_tb.sv``
     - Top: clocks, resets, the design, the run of each test, the commit
       and reset sweeps, the final checks and the verdict
   * - ``tests/tb/fru_tb_pkg.sv``
     - Case loading, shared run state, register map, check counters
   * - ``tests/tb/fru_tb_apb.sv``
     - APB3 master with the ``apb_pready`` and ``apb_pslverr`` checks
   * - ``tests/tb/fru_tb_sample.sv``
     - Sample stream driver, one gate at every frame start
   * - ``tests/tb/fru_tb_dma.sv``
     - History DMA: two images per eye, column pairs as 14-beat bursts
   * - ``tests/tb/fru_tb_east.sv``
     - Checker of one east stream, with its ``tready`` pattern
   * - ``tests/tb/runs.txt``
     - The runs, one line of plusargs each
   * - ``tests/tb/run.sh``
     - Builds the bench once with Verilator and runs every line of
       ``runs.txt`` (``tests/tb/run.sh commit apb`` runs two of them). A
       line with ``+expect_assertion=PATTERN`` passes only when an RTL
       assertion whose message matches the pattern stops the run, with no
       check failed before it

``make bench`` runs every line in the simulator that the team uses,
through ``tools/bench_sim.sh``. The three lines that start from a random
state (``+verilator+rand+reset+2``) run there from a random two-state
start of ``karshi_fru`` drawn from the line's ``+seed``, and again in
Verilator through ``run.sh``, because sign-off runs the bench in Verilator.

``clk`` runs at ``+period_ns`` (0.7407 ns by default) and ``pclk`` at 10 ns,
with a phase drawn from ``+seed``. The pclk edges are kept off the clk
edges by at least 5 ps, so that an offset between a commit and a frame
start is an exact number of cycles. Every reset is held for the minimum
length of ``doc/interface.rst``, 80 ns, and both are held from time 0, so
no output is judged before they end. Inputs change on the falling edge of
their clock.

The control process picks the case frame for every frame of the run and
opens the gate of the sample driver and of the DMA at that frame's start.
Before a frame it writes the registers that differ from the programmed
set and commits, at least 96 cycles (``+commit_margin``) ahead of the
frame start. Frames are independent given the history image, so a sweep
can run the same case frame many times. The DMA fills the image that a
frame reads from the expected write-back of the case frames before it,
so a defect in one frame does not spread. In the loopback run it uses the
unit's own write-back instead, and a pair waits until every texel it
reads has been written.

Outside the sustained run the bench adds what the unit must tolerate:
random gaps in both input streams (20% of beats), random values in the
fields that the interface says are ignored (invalid lanes, band marks of
other beats, prefetch marks of other beats, bits 63:40 of a texel, rows
outside the frame), and in 10% of cycles a probe that flips every stream
input for a tenth of the cycle.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Pixels and texels
     - Every beat on ``m_pix`` and ``m_hwb`` equals the expected group,
       ``tlast`` and ``tuser`` included, except lanes that ``undef.hex``
       marks. Bits 127:120 are 0. A frame that took another frame's
       settings is held to ``pix_b.hex`` and ``hwb_b.hex``. The groups
       released in the ten cycles before a band-start beat inside their
       band are left free, as the interface allows
   * - Groups
     - Every delivered group arrives once, in order, on both streams. A
       group of a frame that has not started fails
   * - Latency
     - From the acceptance of the releasing beat to the acceptance of the
       east beat, exactly 24 cycles on both streams while both ``tready``
       are high, and never below 24 otherwise. The latency from the beat
       with the group's last sample is recorded for foveal groups
   * - History before release
     - Every pair that the group's column ``x`` may read, ``(x - 8) div 2``
       to ``(x + 6) div 2`` of its band, has its last beat accepted before
       cycle 9 after the releasing beat, in which the group reads its
       history (Release control and Pipeline in the specification). Not
       judged in a frame with a prefetch fault or a core reset
   * - Stream handshake
     - An east beat, once valid, stays valid and unchanged until taken
   * - No path through
     - The probe must leave ``s_smp_tready``, ``s_hpf_tready`` and both east
       streams unchanged within the cycle
   * - Prefetch bursts
     - Once a pair's first beat is taken, ``s_hpf_tready`` stays 1 for its
       other 13 beats (not after a core reset until the next frame-start
       pair)
   * - Core reset
     - From the fourth clk edge after ``rst_n`` falls until it rises, both
       input ``tready`` and both east ``tvalid`` are 0, and ``STATUS``
       reads 0 late in the reset. Once ``s_smp_tready`` rises after the
       reset it stays 1 until a frame start is taken
   * - APB
     - ``apb_pready`` is 0 at every pclk edge while ``presetn`` is low and 1
       in every access phase, except that an access begun within two
       cycles of the rise of ``presetn`` may wait up to three cycles.
       ``apb_pslverr`` follows the register map, and no read returns an
       unknown bit
   * - Revision
     - The first APB access after the power-up resets reads ``REVISION``,
       which must be exactly 0x01030000 with ``METAL`` set to ``+metal``
       (0 unless given)
   * - Status
     - After every frame start: ``FRAME_COUNT`` equals the frame starts
       since the last core reset, ``CORE_READY`` is 1, and ``PENDING`` and
       ``COMMIT_FRAME`` show whether a pending commit was taken there
   * - Status timing
     - The bounds of ``doc/interface.rst`` (Status timing), below
   * - Errors
     - ``ERRORS`` is 0 at the end of the run, or, where ``errors.hex`` has
       errors, matches it after every frame and clears with
       ``CLEAR_ERRORS``
   * - Watchdog
     - No handshake on any port or APB transfer for 5,000 cycles, or more
       than 3,000,000 cycles, ends the run as failed
   * - Case files
     - A missing, short or inconsistent case file fails the run

Status timing
~~~~~~~~~~~~~

The register map bounds the time that ``PENDING``, ``FRAME_COUNT`` and
``ERRORS`` take to follow the core, in ``pclk`` edges after the event. The
bench reads them back to back after each event and counts the edge on
which every read completes from the time of the event's own edge, so a
read lands on each edge in turn over a run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Reads and rule
   * - Every frame start
     - ``FRAME_COUNT``, and ``STATUS`` in turn with it while a commit is
       pending, up to edge 7. ``FRAME_COUNT`` must hold the new count from
       edge 4, and the old or the new count before. Odd run frames start
       their reads one cycle later, and every other pair of frames reads
       ``STATUS`` first
   * - Every commit that a frame start applies
     - ``PENDING`` must read 0 from edge 5. The bench tells that the frame
       start applied the commit from its read of ``STATUS`` 8 cycles after
       it
   * - Every ``CLEAR_ERRORS``
     - ``ERRORS`` up to edge 7, 0 from edge 3 and before that 0 or the bits
       read before the clear. Every other clear starts its reads one cycle
       later. The read 8 cycles after the write follows

The reads end before the bench's own read 8 cycles after the event, so
every later access keeps its time. A frame start is skipped where a core
reset came after it, or where the control process reaches it too late for
a read by edge 7. Each run prints the latest edge on which a read still
returned the old value and the number of events read, in a line that
begins ``status timing:``.

``make bench-status-case`` runs the ``errors`` and ``apb`` lines with
``tests/cases/status_sync_slow.sv``, a synchronizer of four flops, in
place of ``fru_sync``. Both must end in ``BENCH FAIL``, ``errors`` with a
read of ``ERRORS`` after a clear and ``apb`` with reads of ``PENDING`` and
``FRAME_COUNT`` past their bounds.

Runs
----

Each run ends with a line ``N passed, M failed`` and then ``BENCH PASS``
or ``BENCH FAIL``. A run's case, frame count and sweep size can be changed
with ``+case``, ``+frames``, ``+passes``, ``+trials``, ``+fine_steps``,
``+coarse_ns``, ``+settle`` and ``+commit_margin``. ``+then=CASE`` plays
each frame of another case once after the run's own frames, without gaps
in either input stream and without a reset between, so that the geometry
changes with a commit as between any two frames. ``+metal=N`` sets the
``METAL`` field that ``REVISION`` must read, for a later metal revision.

.. list-table::
   :header-rows: 1
   :widths: 13 10 47 30

   * - Run
     - Case
     - What it does
     - Covers
   * - ``workload``
     - workload
     - Both input streams valid in every cycle and both ``tready`` high.
       Prints the figures below, and fails if the sample stream had an
       idle cycle or if the pixel stream stalls for more than 48 cycles
       between its first and last beat
     - Req. 1 (3 pixels a cycle), Req. 5 (latency), exit criterion on the
       sustained run, findings 1 and 10, delivery rate; activity for power
   * - ``backpressure``
     - motion
     - Each east ``tready`` low at random, independently, in holds of up to
       8 cycles and sometimes 40 to 160
     - No pixel lost, both streams equal, ``tready`` of one stream holds
       back only that stream's beats
   * - ``reset_core``
     - reset
     - 16 trials of ``rst_n`` alone, one a frame: two in mid-band with both
       streams going on, and 14 at 0 to 5 clk cycles and then every 7 ns
       up to 53 ns after a commit. In those the frame start is offered
       through the reset and must be the first beat taken. The core must
       come back with ``PENDING`` 0 and ``COMMIT_FRAME`` 0
     - Findings 4 and 6; output matches from the next frame start, the
       pending commit is completed by the reload with ``COMMIT_FRAME`` 0,
       ``FRAME_COUNT`` restarts, random start state
   * - ``reset_apb``
     - commit
     - 10 trials of ``presetn`` alone at 0 to 4 clk cycles and then every
       12 ns up to 52 ns after the commit of frame 3, with frame 2 running.
       The first access reads ``GEOMETRY``
     - Finding 6; the core keeps running at 24 cycles, the frame uses the
       new settings whole or not at all, ``COMMIT_FRAME`` stays 0, the next
       commit is not disturbed, registers return to reset values
   * - ``reset_both``
     - reset
     - 8 trials of both resets: two in mid-band and 6 every 8 ns from 0 to
       40 ns after a commit. The settings are written again before the
       next frame
     - Finding 6; reset values everywhere, output matches from the next
       frame start, random start state
   * - ``errors``
     - errors
     - The eight error frames of the case, with ``ERRORS`` read and
       cleared after each, then four frames of its own (below)
     - Findings 4 and 8; the stated pixels undefined and nothing else,
       recovery at the next frame start; ``HPF_GAP`` and ``HPF_MARK``
   * - ``commit``
     - commit
     - A commit at every offset from 8 cycles before to 8 cycles after a
       frame start. Before the frame start it commits frame 3's settings
       over frame 2's, and ``COMMIT_FRAME`` tells whether frame 3 is held
       to ``pix.hex`` or ``pix_b.hex``. From the frame start on it commits
       frame 2's own settings again, since the commit must then go to the
       next frame
     - Finding 5; a commit after the frame start is never applied to it,
       and the earliest late offset lies after the latest taken one
   * - ``motion``
     - motion
     - Motion swept over -10 to +10 pixels at every column and row in
       frames 0 and 1. In frame 2 every cell's motion lies within 9
       eighth pixels of the lower or the upper limit of the band test for
       its own row, and the threshold rejects nothing
     - Req. 2, finding 7; the band test at every band row
   * - ``lead``
     - lead
     - Render pipe 0, 8 and 16 beats ahead and at the 64-column bound.
       Every sample's colour is a ramp over its cell's column and row, and
       the first frame's history is one colour at the ends of the range
     - Findings 1 and 8; every corner of every neighbourhood in the first
       frame
   * - ``loopback``
     - loopback
     - Three frames with the write-back fed back through the two images.
       The samples come without gaps, and each frame is held to its stall
       cycles (below)
     - Finding 11; delivery rate at region edges that move every frame
   * - ``coarse``
     - coarse, then prefill_hold
     - All 2x2 and all 4x4 frames, region corners across band and frame
       edges, a middle region 9 blocks high on each side of the centre.
       Then the two frames of ``prefill_hold`` (``+then``)
     - Req. 2, findings 2 and 3; a geometry change between cases
   * - ``apb``
     - reset
     - Reset values, every setting written with ones, zeros and a random
       value and read back, writes to read-only registers (``REVISION``
       with its value inverted, which must complete without
       ``apb_pslverr`` and leave it as it was), 17 unmapped and 3
       unaligned addresses, ``CTRL`` with 0 and with ``CLEAR_ERRORS``,
       then a second commit while ``PENDING`` with another ``GEOMETRY``,
       which frame 0 must ignore. Frames 1, 3, 5, 7 and 9 then each take a
       commit while ``CTRL.COMMIT`` is written back to back from before
       their start until 24 ``pclk`` cycles after it (below)
     - Registers and commit in ``doc/interface.rst``
   * - ``edges``
     - edges_stream
     - The specification's directed run: one frame of two bands of 256
       columns, both input streams valid in every cycle and both east
       streams ready. Prints the stall cycles of every column and every
       edge and fails above the expected figures (below)
     - Delivery rate, directed run; latency 24 at every edge and band
       start
   * - ``mirror_stall``
     - mirror_stall
     - Holds of ``m_pix_tready`` that make the release control wait 5
       cycles or more between two groups, after every group of a foveal
       column and after each group of the four columns before a fovea
       (below). Every cell has a motion of its own
     - Motion mirror while a foveal column is held between its groups,
       and after an own cell sent ahead of its column
   * - ``edge_motion``
     - edge_motion
     - Motion at the limits of the band test in the columns and rows at
       the frame and band edges, with the seven pixels below
     - Band test at clamped history positions (Arithmetic)
   * - ``commit_edge``
     - commit_edge
     - A commit that completes 56 cycles before to 2 cycles after a frame
       start that follows the frame before without a gap, at every offset
       once without and once with ``presetn`` just after it (below)
     - Settings and commit at a frame start, with an APB reset in the
       handshake
   * - ``band_turn``
     - band_turn
     - Band turns with the prefetch held back until the band before has
       been released and without, and a band-start beat with a wrong
       band index after a foveal column, followed at once by a frame start
       (below)
     - Release control at a band turn, history gate, plan flush after a
       mark mismatch
   * - ``band_early``
     - band_early
     - Frame 1 releases the right band's group 0 in the beat taken right
       after the band-start beat (below)
     - The beat dropped whole with the rest of the frame, ``SMP_MARK``, the
       next frame exact
   * - ``band_start_inside``
     - band_start_inside
     - Frames 1 and 3 take a band-start beat inside left band 0, in the
       cycle after the release of group 7 and of group 6. ``m_hwb_tready``
       low at random in holds of up to 80 cycles, ``m_pix_tready`` high
       (below)
     - ``SMP_MARK``, the rest of the frame dropped, the next frame exact,
       pixel latency 24 with the write-back held
   * - ``prefill_hold``
     - prefill_hold
     - A prefill group followed by seven empty groups, with its release
       held back by the render pipe, at four columns of each frame. Both
       input streams without gaps (below)
     - Prefill mask of the delivery plan while the plan runs ahead
   * - ``slow_prefetch``
     - slow_prefetch
     - 40 idle cycles before every prefetch pair, samples without gaps,
       both east streams ready (below)
     - History gate of the release control with the prefetch behind, at
       4x4, 2x2 and mixed regions
   * - ``slow_prefetch_random``
     - slow_prefetch
     - 10 to 60 idle cycles before every pair, at random, and each east
       ``tready`` low at random as in ``backpressure``
     - The same, with the east streams holding the releases back

The sweep runs choose their frames from the expected files that exist.
The commit case has a second result only for frame 3 on frame 2's
settings, so a trial before the frame start runs frame 3 after frame 2. A
late commit costs two more frames, one to take it and frame 2 to bring
the core back. A frame start that ``s_smp_tready`` holds back lands on
another offset, which then counts as tried, and the run fails if 34
trials do not reach all 17 offsets. Each trial prints its offset and the
frame that took the commit.

The ``commit_edge`` case has a second result for frame 3 on the whole
set of frame 2 (``pix_b.hex``, ``hwb_b.hex``, ``undef_b.hex`` and
``errors_b.hex``), and its trials always run frame 3 after frame 2. The
run aims at every offset from ``+offset_min`` to ``+offset_max`` (-56 and
2 by default) and fails if three tries for each do not reach them all.

Figures
-------

The sustained run prints these lines, which sign-off takes up.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Meaning
   * - ``pixels_per_cycle``
     - Three times the pixel beats, over the cycles from the first to the
       last pixel beat
   * - ``latency_cycles_max``, ``latency_cycles_min``
     - Latency from the releasing beat, over every pixel
   * - ``latency_last_sample_max``, ``latency_last_sample_min``
     - Latency from the beat with the last needed sample, over foveal
       groups
   * - ``cycles``
     - Length of the run
   * - ``stall_cycles``
     - Cycles without a pixel beat from the first to the last pixel beat
   * - ``workload_from_ns``, ``workload_to_ns``
     - Times of the first and the last pixel beat, the window for power

The run has 48 cycles without a pixel beat between the first and the
last, and fails with more. These are not the stall cycles of the
specification's delivery-rate table, which count the cycles in which a
beat waits on ``s_smp_tready``.
The pixels alone cannot show a plan that issues its words later than it
could, since every group still leaves at its latency, so this count is
where a slower plan shows. A change that makes the plan faster must lower
the limit (``SUSTAINED_STALL_LIMIT`` in ``tests/tb/fru_tb_pkg.sv``) with
it.

The ``workload`` geometry has its region edges in fixed columns, so the
``loopback`` run holds a second geometry to the same kind of figure. Its
samples come without gaps (the prefetch keeps its random gaps), both east
streams stay ready, and each frame's stall cycles, from its first to its
last pixel beat, must not exceed the figure measured on this plan with
the bench line's seed 10. The prefetch gaps move them by a few cycles
from seed to seed. Over seeds 1 to 16 on release 1.3's RTL frame 0 always
took 192, frame 1 took 197 to 200 and frame 2 took 184 to 187.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``loopback`` frame
     - Stall cycles
     - Regions
   * - 0
     - 192
     - Fovea centres (16, 24) in both eyes
   * - 1
     - 197
     - (18, 20) and (14, 26), new jitter phase
   * - 2
     - 186
     - (22, 28) and (12, 22), new jitter phase

The table gives release 1.3's figures. Frame 2 took 185 on release 1.2's
RTL and takes 186 on 1.3's, because the repaired history gate looks into
the next column from sample age 4 and holds this run's late prefetch a
cycle longer. The history check passes in this run on both RTLs (with
seed 8, release 1.2's RTL fails it at column 2 of frame 2).

These include the cycles in which the render pipe's late schedule has no
release to send, so they are not the plan's stalls alone. A plan that
closes its words early shows here: one that counted a tile too many in
the capture limits of one lane took 296, 286 and 267. The limits sit in
``frame_stall_limit`` in ``tests/tb/fru_tb_pkg.sv`` and must be lowered
with a faster plan. ``+frame_stalls=1`` prints the figures of any run, and
fails where its case has none.

Region edges, band turns and frame starts
-----------------------------------------

Ten runs test the delivery with prefill and the full register file of the
specification. They drive the ports only and check pixels, texels, latency
and marks as every other run does. Where the present RTL does not yet do
what they check, they fail, as the last table of this section shows.

Stall cycles of the directed run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``edges`` run a stall cycle is a cycle in which a beat is offered
and ``s_smp_tready`` is low. A column owns the stall cycles from its group
0 release to the next column's, so the band-start beat and the beat after
it, which carry no release, fall in the last column of the left band. They
are beats, not stalls. The run prints every column that takes more than 8
cycles with its stall cycles and its beats without a release. The fill is
the stall cycles up to the first release. Each edge owns the columns from
16 before it to 15 after it, the band start owns the last 16 columns of
the left band and the first 16 of the right, and the frame start owns the
fill and the left band's first 16 columns. Every other column counts as
inside a region.

The run prints ``FIGURE stall_cycles_at_NAME`` for each of them and
``FIGURE stall_cycles`` and ``FIGURE fill_cycles`` for the whole frame. It
fails where one is over its limit below, or where the total is over 41,
the sum of the limits. The limits of the region edges are the bounds that
the specification's Delivery rate derives from the plan's rules (the reload
check and three lanes), since no edge can cost less. The full-height fovea
exit keeps 12 and the frame start the fill of 10. The right band's middle
region covers every row, so that its fovea ends in 2x2 alone, as the
edge's name says. With the middle over rows 4 to 19 only, rows 0 to 3
and 20 to 23 would also turn into 4x4 at column 160, and that edge would
need 42 values, not 39.

.. list-table::
   :header-rows: 1
   :widths: 18 38 10 16 18

   * - Figure
     - Edge
     - Limit
     - Before prefill
     - Present RTL
   * - ``frame_start``
     - Fill and the left band's first columns
     - 10
     - 11 (fill 10)
     - 11 (fill 10)
   * - ``x64_left``
     - 4x4 to 2x2
     - 2
     - 11
     - 2
   * - ``x96_left``
     - 2x2 to a fovea of two block rows (rows 8 to 15)
     - 2
     - 12
     - 5
   * - ``x160_left``
     - Fovea of two block rows to 2x2
     - 2
     - 6
     - 4
   * - ``x192_left``
     - 2x2 to 4x4
     - 4
     - 7
     - 4
   * - ``x0_right``
     - Band start in 4x4, inside a frame
     - 0
     - 0
     - 0
   * - ``x64_right``
     - 4x4 to 2x2
     - 2
     - 13
     - 2
   * - ``x96_right``
     - 2x2 to a full-height fovea
     - 3
     - 29
     - 11
   * - ``x160_right``
     - Full-height fovea to 2x2
     - 12
     - 13
     - 13
   * - ``x192_right``
     - 2x2 to 4x4
     - 4
     - 7
     - 4
   * - ``elsewhere``
     - Inside a region
     - 0
     - 0
     - 0
   * - Total
     -
     - 41
     - 109
     - 56

Mirror holds
~~~~~~~~~~~~

The left band of ``mirror_stall`` is foveal everywhere. In the right band
rows 0 to 7 are 2x2 up to column 31 and foveal from column 32, and rows 8
to 23 are 4x4, so the plan may send own cells of column 32 with groups of
columns 28 to 31. A hold drops ``m_pix_tready`` for 10 cycles once the
beat that releases its trigger group has been taken. The output buffers
then fill, and the release control stops after a few more groups (4 on
the present RTL, which the run measures and aims with). The run records
where the first gap in the releases falls and how long it is. Each frame
has seven holds in the left band, aimed after group 0 to 7 of a column in
turn, and one in the right band, aimed after the next of the 32 groups of
columns 28 to 31 that no gap of 5 cycles or more has followed yet. The
frame runs again until every place has had such a gap, 40 times at most,
and the run fails if one is left. With seed 14 it took 33 frames.

Each cell's motion is a pair of its own from -40 to 56 and -12 to 12
eighth pixels, all inside the band. The samples span the whole colour
range, the history lies in the middle of it with counts from 1 to 15, and
the threshold rejects nothing, so a pixel that reprojects with another
pixel's motion reads another footprint and comes out wrong.

Motion at the band limits
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``edge_motion`` case is 48 columns and 2 bands. In frame 0 the left
eye is foveal everywhere and the right eye has a fovea, a 2x2 and a 4x4
region at its left edge. Frame 1 swaps the eyes and puts the fovea at the
right and bottom edges. A cell with a pixel in columns 0 to 9 or 39 to 47,
or in row 0 or 23 of a band, takes in 7 of 10 cases a motion at which the
test changes: mx of -49 to -46 and 63 to 66, 8x - 1 to 8x + 1 and 8x + 9
around the clamp of the history column at 0, 8(x - W + 1) - 9 and
8(x - W + 1) - 1 to + 1 around its clamp at W - 1, 73 and -57, and for my
8(y + 2) - 1 to + 1 and + 8, -8(25 - y) - 8 and -8(25 - y) - 1 to + 1, the
values around the clamps at the first and last frame rows, 17, -17 and
200. The threshold is 4095 and every history count is 1 or more, so the
band test alone decides between the estimate and a blend, and the texel's
count (1, or n + 1) shows which. Of the case's 9,216 pixels, 2,136 have a
clamped history position, with both results of the test at each of the
four clamps and at the corners, and for 608 of them the clamp turns the
result that the motion alone would give. The model agrees with an array
evaluation of the formulas on both frames (``model/test_model.py``).
These pixels of the left eye in frame 0 are set exactly:

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 10 10 30 20

   * - Band
     - Column
     - Row
     - mx
     - my
     - History position
     - Band test
   * - 0
     - 8
     - 12
     - 73
     - 0
     - Column clamped at 0
     - Inside
   * - 0
     - 9
     - 12
     - 73
     - 0
     - Column clamped at 0
     - Outside
   * - 0
     - 41 (W - 7)
     - 12
     - -49
     - 0
     - Column clamped at W - 1
     - Inside
   * - 0
     - 40 (W - 8)
     - 12
     - -57
     - 0
     - Column clamped at W - 1
     - Outside
   * - 0
     - 20
     - 0
     - 0
     - 17
     - Row clamped at 0
     - Inside
   * - 1
     - 20
     - 0
     - 0
     - 200
     - Row clamped at 0, 24 rows above the band
     - Outside
   * - 1 (last)
     - 20
     - 23
     - 0
     - -17
     - Row clamped at the last frame row
     - Inside

Commits at a frame start
~~~~~~~~~~~~~~~~~~~~~~~~

Frame 3 of ``commit_edge`` moves both fovea centres by one block against
frame 2, with another threshold and blend table and the same jitter. Its
samples go as early as the 64-column bound allows, which at W = 40 is
before a band's first release, so on either set no sample comes after the
release that needs it. On frame 2's set, 1,140 of frame 3's 1,920 pixels
are undefined and ``SMP_ORDER`` and ``SMP_JITTER`` are set. A trial
programs frame 3's set while frame 2 streams and starts the commit at the
pclk edge from which it completes at the aimed offset, taking the time
left in frame 2 from the frame's last run. The gate holds the frame start
back to the cycle that gives the offset. The present RTL refuses the
frame start for one cycle in about half the trials, with the pclk phase,
and a missed offset is aimed again with the gate moved by the miss. The
core captures the set about two or three cycles after the write completes,
behind the two synchronizer stages, so the captures fall from about 53
cycles before the frame start to 5 after it. In the trials with
``presetn`` it falls 0 to 7 clk cycles after the completion, in turn,
which puts it in the four cycles after the capture for some of the delays.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Trial
     - Checks
   * - Without ``presetn``
     - ``COMMIT_FRAME`` and ``PENDING`` after the frame start tell which
       frame took the set, and the frame is held to that set's result. A
       commit that completes at or after the frame start is never taken
       by it, and every taken offset lies before every late one
   * - With ``presetn``
     - The frame matches one of the two sets whole, ``COMMIT_FRAME`` reads
       0, and the next frame, with no commit, matches one of them too. A
       frame on the new set must lie at most one cycle after the last
       offset taken without ``presetn``, and the next frame must be on the
       new set as well. A frame on the old set that is followed by one on
       the new set must lie at most one cycle before the first late offset
   * - Both
     - ``ERRORS`` after the trial frame holds the bits of the set that the
       frame ran on
   * - The sweep
     - Every offset is reached in both kinds of trial

Band turns
~~~~~~~~~~

The ``band_turn`` case has two bands for each eye, which end in a foveal
column and start in 4x4. It is streamed without gaps, so every band-start
beat is offered right after the band's last release. In frames 0 to 2 the
DMA holds back a band's first pair until the last group of the band
before has been released. Frames 0 and 1 end with a band-start beat that
carries a wrong band index, in right band 0 and in left band 1, and the
control opens the next frame at once, so that its frame start is offered
in the next cycle. ``ERRORS`` is read once the next frame has started.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Check, in cycles after the last release of the band before
   * - Band-start beat
     - Taken in cycle 1
   * - The beat after it
     - Taken in cycle 2
   * - First release
     - Taken in cycle 3 at the earliest, and in cycle 3 where the
       prefetch was not held back
   * - Band-start beat with a wrong mark
     - The next frame start taken at most 3 cycles after that beat, and every
       pixel of the band before, its foveal last column included, as the
       model gives
   * - Prefetch held back
     - No hold-up of the streams (watchdog)

The run prints every band turn with its figures and, where the prefetch
was held back, the cycle in which pairs 0 to 3 of the new band were in.

The ``band_early`` case has three frames of 32 columns. Frame 1 moves
the right band's first release into the beat after its band-start beat,
and takes the band's last release out, so the band still has ``8 * W``.
Streamed without gaps, the band-start beat is taken one cycle after the
left band's last release and that beat one cycle later, so the interface
drops it whole: no group of it is released, ``SMP_MARK`` is set and every
beat up to the next frame start is dropped. The expected files hold no
group of that right band, the errors file requires ``SMP_MARK`` in frame 1
and nothing in frames 0 and 2, and frames 0 and 2 are compared in full.
A pixel from the dropped release would arrive before frame 2 starts and
fail as a group of a frame that has not started. The run also fails if
the two beats were not taken 1 and 2 cycles after the last release, since
the case was then not reached.

The ``band_start_inside`` case has five frames of 32 columns. Columns 0 to
3 of the left eye are 2x2 and every other column is 4x4. In frames 1 and
3 a band-start beat with the marks of right band 0 follows the release of
group 7, and of group 6, of left band 0. Streamed without gaps, it is
taken in the cycle after that release, while column 0's groups are still
on their way to the tiles. The unit must drop it and every beat up to the
next frame start. The expected files hold only the groups released before
it, the errors file requires ``SMP_MARK`` in frames 1 and 3 and nothing
elsewhere, and frames 0, 2 and 4 are compared in full. The groups of frames
1 and 3 are checked in order, ``tlast``, ``tuser`` and latency. Their
lanes are left free where they were released in the ten cycles before
the beat, which leaves only group 0 of frame 1 compared in full. The write-back stream is held at random (8% of cycles
start a hold of 1 to 80 cycles) while the pixel stream takes every beat,
so every pixel must still leave 24 cycles after its release. The run
fails if the band-start beat was not taken in the cycle after the release
before it.

Slow prefetch
~~~~~~~~~~~~~

The ``slow_prefetch`` case is 64 columns and one band, in three frames,
with a threshold of 4095 and history counts of 1 to 15, so that every
texel that a pixel reads shows in its colour or count. Frame 0 is 4x4
everywhere and frame 1 2x2 everywhere, and every sample has a motion of
(-47, 0), so each pixel reads columns ``x + 5`` and ``x + 6``, which lie
in pair ``(x + 6) div 2``, the last that its column may read. Frame 2 has
a fovea of two block rows on the left and a full-height one on the right,
each inside a middle region, with motion at random inside the band. The
render pipe sends each sample as late as the release rule allows, so the
coarse columns have a release on every beat.

The DMA sends each pair as one burst after a run of idle cycles, 40 in
``slow_prefetch`` and 10 to 60 at random in ``slow_prefetch_random``, so
the prefetch brings a pair every 24 to 74 cycles while a coarse column pair
could go in 16. The history gate then holds the sample stream, and the
groups of a column are released in a run of consecutive beats once its
last pair is in. Every pixel and texel is compared with the model, and the
history check of every run holds every release to its column's pairs.

Prefill holds
~~~~~~~~~~~~~

The ``prefill_hold`` case is 32 columns and one band, in two frames. In
each eye rows 0 to 3 are 2x2 over one block of 8 columns (16 to 23 on the
left, 8 to 15 on the right) and every other row is 4x4, so the column
before each reload of those rows (15 and 23 on the left, 7 and 15 on the
right) has no values of its own. Its group 0 takes three values of the
reload column as prefill, and its groups 1 to 7 are empty. The render
pipe sends 24 empty beats before the beat that releases that group 0, so
the plan runs ahead of the release as far as its records allow, and the
group stage skips the seven empty groups and reaches group 0 of the
reload column while the prefill group waits for its release. The run
streams without gaps and checks every pixel and texel as every other run
does. The ``coarse`` line plays the case again after its own frames, so
that sign-off's mutants and coverage see it.

The case was written for mutant 91 of the top's draw (Mutants that no
input reaches, below), which needs the step stage to hold such a prefill
group for eight cycles. On the present RTL the step stage issues every
prefill group in the cycle after it takes it, in this case as in every
other run, so the case gives the shape that the mutant needs but not the
hold.

Results on the present RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on the RTL frozen at ``d1efe2a``, all 22 lines in
Verilator (``run.sh``) and with ``make bench`` in the four-state simulator
(``tools/bench_sim.sh``), with the same verdicts, check counts and
figures in both. All twelve runs of the earlier sections pass
(``workload``: 2.991 pixels a cycle, 48 cycles without a pixel beat,
latency 24 for every pixel, 17,083 cycles, and ``loopback`` at the
figures of its table). ``make bench`` took 16 min 42 s from an empty
build folder. The times below are the four-state simulator's in that run.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Run
     - Result
     - Figures and cause
   * - ``edges``
     - fail, 6 checks
     - 56 stall cycles against 41, 109 before the prefill. The edges into
       and out of 4x4 are at their bounds (64: 2 and 2, 192: 4 and 4) and
       the band start costs nothing. Over their limits are the frame start
       (11 against 10, the fill of 10 and one cycle in column 0), the
       fovea of two block rows (96: 5 against 2, 160: 4 against 2) and the
       full-height fovea (96: 11 against 3, 160: 13 against 12). At a fovea
       exit the column before is full, so nothing is prefilled, and at the
       full-height entry column 95 takes 24 of column 96's 72 values.
       Latency is 24 for every pixel
   * - ``mirror_stall``
     - pass, 9.7 s
     - Holds of 10 cycles after every group of a column, every pixel
       against the model
   * - ``edge_motion``
     - pass, 2.2 s
     - The band test in the tile, from the motion and ``task_clamp``
   * - ``commit_edge``
     - pass, 142 s
     - Every commit offset against the model, as before the prefill
   * - ``band_turn``
     - pass, 2.6 s
     - Band-start beat 1 cycle and first release 3 cycles after the band's
       last release. After a wrong mark the next frame start was taken,
       and every pixel of the band before matched
   * - ``band_early``
     - pass, 1.8 s
     - Band-start beat and the beat with the release taken 1 and 2 cycles
       after the left band's last release. The right band of frame 1 gave
       no group, ``ERRORS`` read ``SMP_MARK``, and frames 0 and 2 matched.
       On release 1.2's RTL the run stops at the ingest's band-turn
       assertion (band turn of 2 cycles)
   * - ``prefill_hold``
     - pass, 0.9 s
     - Every pixel and texel against the model, with the release of each
       prefill group held back by 24 beats. The step stage issued each of
       the 8 prefill groups in the cycle after it took it
   * - ``slow_prefetch``
     - pass, 2.7 s
     - Every pixel, texel and release against the model and the history
       check. On release 1.2's RTL 385 checks fail in all three frames:
       group 0 of an even column is released before the column's last
       pair was taken (159 times, first at column 8 of frame 0), and in
       frames 0 and 1 every such group differs from the model on both
       east streams
   * - ``slow_prefetch_random``
     - pass, 3.0 s
     - On release 1.2's RTL the same failures, and the run stops at the
       history buffer's assertion
   * - ``band_start_inside``
     - pass, 1.9 s
     - Both band-start beats taken in the cycle after the release before
       them, 66 and 65 cycles after their frame starts, with 8 and 7
       groups left free. ``ERRORS`` read ``SMP_MARK`` after frames 1 and
       3 and 0 after the others, and frames 0, 2 and 4 matched. Compared
       in full, groups 5 to 7 of frame 1 and group 6 of frame 3 differ
       from the model on both east streams. Release 1.3's RTL as frozen
       (``5fd8a22``) stops the run at ``a_fraction_y`` of tile 6, 12
       cycles after the first of those beats

Plan unit bench
~~~~~~~~~~~~~~~

``make plan-unit plan-unit-case`` runs the 12 runs of
``tests/unit/plan/cases.txt`` at four stimuli (48 lines), against the
expectations of ``plan_rules.py``, which lays the prefill out by the same
rule as the RTL. Every line passes, and the entry-reuse case fails as it
must. The table gives the stall cycles at full rate.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Run
     - Before prefill
     - Prefill
     - Note
   * - ``workload``
     - 108
     - 55
     - 16,431 cycles for 16,384 groups
   * - ``edges_stream``
     - 108
     - 55
     - Same geometry as the top-level ``edges``
   * - ``edges``
     - 128
     - 71
     -
   * - ``corners``
     - 50
     - 36
     -
   * - ``stalls``
     - 148
     - 99
     -
   * - ``random``
     - 150
     - 80
     -
   * - ``widths``, ``sweep``
     - 144, 691
     - 74, 375
     -
   * - ``all1``, ``all2``, ``all4``
     - 40, 15, 10
     - 40, 15, 10
     - No region edges
   * - ``prefill_age``
     -
     - 40
     - A fovea and a middle region ending in one column

Run ``prefill_age`` puts a 1x1 block row under a 2x2 one in the column
before a reload, where the prefill must leave out the value that goes into
an entry read one column back. With that condition taken out of both the
RTL and ``plan_rules.py``, the bench's 11-cycle check fails on it (value
477 of group 248 popped 8 cycles after the release of group 242), and the
schedule model's assertion fails as well. That was a trial outside the
repository, and no make target repeats it.

The plan's unit bench flushes the plan on the second band's start beat in
every run, after the plan has laid that band out (``+flush_band=1``). The
expectations are those of the run without the flush, because the bases
return to the last released groups. All 44 lines pass. With the bases left
where the walk had taken them, 9 of the 11 flush lines failed on the
task descriptors and the pops of the band after the flush.

Not covered
-----------

The bench has no access inside the design. The access of each SRAM
macro (finding 1) and the bound on new samples a group (finding 2) are
left to assertions in the RTL.

The model writes no expected results for a fault on the prefetch stream,
so the bench judges such a frame only in part. After its own frames the
``errors`` run (and any run given ``+extra_frames=1``) adds four frames
on the first case frame without errors: one with a one-cycle gap before
beat 5 of pair 2 in band 1 of the stream, one in which that pair's eye
mark is flipped, one in which a sample from the middle of the frame is
sent again, and a clean one. After a prefetch fault, ``ERRORS`` must show
``HPF_GAP`` or ``HPF_MARK`` and clear with ``CLEAR_ERRORS``, every group
must still arrive at its latency, and the lanes of the fault's band and
of every later band of the frame are not compared. The repeated sample
follows an empty beat and has its colour inverted. It must set
``SMP_ORDER`` (``SMP_WINDOW`` may come with it) and change no pixel, so
that frame is compared in full. The clean frame must match in full as
well, which shows that the unit recovered at the frame start.
The DMA can also drop a beat, open a gap inside a pair or flip the eye
mark of a pair when the case has a ``faults.hex`` (one 64-bit entry a
fault: frame in bits 15:0, band in stream order in 23:16, pair in 35:24,
beat in 39:36, kind in 47:40 as 1 drop, 2 gap, 3 eye mark).

The specification gives no time from a ``CTRL.COMMIT`` write to the
earliest frame start that can take it. The bench leaves 96 cycles.

The ten runs of the previous section are not in the sign-off bench list
(``design.json``), which takes at most twelve runs that last under 40
seconds together, but its ``coarse`` line plays the ``prefill_hold``
case. ``make bench`` runs all 22, and so does CI.

The bound on ``ERRORS`` after an error is not checked, because the ports
do not show the ``clk`` edge at which the core sets a bit. The status
timing is checked only as a simulation gives it, without the extra edge
that a metastable synchronizer flop can add in silicon.

``ERRORS`` is not judged in the ``reset_core`` and ``reset_both`` runs,
because the specification does not say whether beats dropped after a core
reset set ``SMP_ORDER`` or ``SMP_MARK``. The first beat after a reset of
both domains is not offered in the first cycle of ``s_smp_tready``, since
the core then holds the reset settings.

Tile bench
----------

``tests/unit/tile/fru_tile_tb.sv`` drives one ``fru_tile`` at its ports
and checks every result against a reference of the tile that we wrote
from the specification: a copy of the 32 entries that each capture
updates, the nine entries of each task, the clamp, the filter and the
blend. A task sees every capture up to its own cycle, as the tile's
register file promises. The bench is the tile's design bench in sign-off
(``designs/fru_tile.json``), with the runs below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it does
   * - ``+test=workload``
     - Replays the inputs of tile 0 in the top-level ``workload`` run,
       cycle for cycle: 17,123 cycles with 4,096 tasks and 5,578
       captures. Its activity gives the tile's power in sign-off
   * - ``+test=unit``, seeds 1 to 4
     - Captures in every pattern that the rules allow, from three cycles
       before a task to two after it, on every bus and through the skid,
       with an older value of the entry left in another bus register.
       Every clipping pattern, the threshold edges, the blend's rounding,
       every fraction pair, the nearest-texel count, and resets of 1 and
       8 cycles in traffic with a task in the first cycle after them.
       Seeds 2 and 4 start from a random state

The top-level bench cannot stand in for it. The top's schedule captures a
group's last value in cycle 11 and sends the task in cycle 12
(specification, Pipeline), so no top-level input ever captures into an
entry in the cycle of the task that reads it. The register file's bypass
from its capture registers therefore only shows in this bench, and a
release counts the design bench alone. Five mutants of that bypass
survived every top-level run when the top's bench was the tile's design
bench. The replay keeps the tile's power on the top's sustained traffic,
which the unit runs do not represent.

The trace lies in ``tests/cases/tile_workload``. Each of ``reset.hex``,
``capture.hex``, ``bus.hex``, ``task.hex`` and ``settings.hex`` holds a
record wherever its inputs change: the cycle in 24 bits, then the values,
taken at the falling edge. ``info.hex`` gives the cycles, the records of
each file and the tasks, captures and results seen out of reset. The
replay fails on a file that is missing, short, long or out of order, and
on counts that differ. ``tests/unit/tile/record_workload.sh`` writes the
files. It builds the top-level bench under ``fru_tile_trace.sv``, which
reads tile 0's ports, and runs ``+test=workload``. The trace must be
written again after a change to the top that moves tile 0's inputs, for
example clock gates on the broadcast registers. A stale trace still
passes, because the reference follows whatever it replays, but its
activity is then no longer the top's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target (``make -C tests/unit/tile``)
     - Runs
   * - ``zero-start``
     - ``+test=unit +seed=$(SEED)`` with every flop and memory at 0
   * - ``workload``
     - The replay
   * - ``workload-trace``
     - ``record_workload.sh``
   * - ``replay-case``
     - The replay of ``tests/cases/tile_workload_short``, whose
       ``task.hex`` lacks one of the records that ``info.hex`` gives, which
       must fail
   * - ``sim``, ``random-start``
     - ``+test=unit`` in the four-state simulator, from reset and from a
       random state

In Verilator the replay takes 0.2 s and a unit run 0.4 to 0.6 s.

Scan flush simulation
---------------------

The flow stitches the scan chains after the first global placement, so
the netlist is the only place where a chain can be checked whole. The
flush simulates a level's netlist with the kit's cell models and shifts a
pattern through every chain at once, with ``scan_en`` high, both clocks
on one 10 ns shift clock and every other input at 0. The pattern starts
with ``0011`` and goes on at random until the longest chain has been
filled twice. Every bit that leaves a chain from its length on must equal
the bit shifted in that many cycles before, inverted where the chain
inverts. ASAP7's scan flop ``SDFH`` has only ``QN``, so a chain inverts
once a flop and once an inverter on the path.

The length and polarity of each chain come from the netlist itself.
``tests/scan/scan_chains.py`` walks back from each ``scan_out`` through
buffers, inverters, scan flops and, at the top, through the tiles' two
chains, until it reaches a ``scan_in``. It fails on a chain that starts
elsewhere, on a flop or tile chain that is used twice or never, and on a
break, after which it walks forward from ``scan_in`` so that the flush
still runs with the whole length. The kit models the RVT cells only, so
``build/vsim/cells.v`` holds them and copies under the L and SL names.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Runs
   * - ``make scan-sim-tile``
     - ``build/fru_tile/final.v``, or ``place.v`` until the tile is routed
   * - ``make scan-sim-top``
     - The top's netlist with the tile's own netlist in each of its twelve
       places, chosen the same way (``NETLIST`` and ``TILE_NETLIST`` can
       be given)
   * - ``make scan-sim-case``
     - ``tests/cases/scan_shift_bad.v``, which must fail on both chains:
       chain 0 holds a flop with ``SE`` tied low, which only the
       simulation finds, and chain 1 is cut by a tie cell

Results, the top with the tile's routed netlist under it:

.. list-table::
   :header-rows: 1
   :widths: 22 42 16 20

   * - Netlist
     - Chains (flops)
     - Shifts
     - Result
   * - ``fru_tile``, placed and routed
     - 1,471 (inverting) and 1,470
     - 3,006
     - pass, 2 s
   * - ``karshi_fru``, placed
     - 0 to 11: 3,486 each, 2,941 of them in a tile. 12 to 14: 3,487.
       15 (``pclk``): 614
     - 7,038
     - pass, 8 s
   * - ``karshi_fru``, routed
     - 0 to 11: 3,486. 12 and 13: 3,487. 14: 3,490. 15: 615
     - 7,044
     - pass, 11 s
   * - case
     - 4 and 4
     - 72
     - fails as it must: chain 0 68 of 68 bits wrong, chain 1 broken
       and 38 of 68 wrong

The flow's own chain report counts 3,487 flops in the chains through a
tile, because it takes the longer tile chain twice.

Reset simulation
----------------

A short four-state simulation checks that no control output is unknown
after reset, starting from an unknown state in every register. Both resets
are held low from time 0 for their minimum length of 80 ns, with the clocks
running, and released off any clock edge. Later in the run ``rst_n`` and
``presetn`` are each pulsed alone at the same length. The stream valids
and the east ``tready`` are random in every cycle, also during the resets.
Stream data is random while its valid is high and unknown otherwise. The
APB master idles while ``presetn`` is low and otherwise makes random
accesses, among them unmapped and unaligned addresses.

The core's control outputs (``s_smp_tready``, ``s_hpf_tready``, and
``tvalid``, ``tlast`` and both ``tuser`` bits of each east stream) must
be 0 or 1 at every clk cycle from the fourth clk edge after ``rst_n``
first falls to the end of the run, and ``apb_pready`` and
``apb_pslverr`` at every pclk cycle from the second pclk edge after
``presetn`` falls. At the tile, ``res_valid`` must be known from the first
clk edge in reset, because the tile's reset is already synchronous there.
Tasks come at most one every four cycles and captures one a cycle, as the
tile's assertions require.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Runs
   * - ``make reset-sim-rtl``
     - Tile and top RTL (``reset-sim-tile-rtl``, ``reset-sim-top-rtl``)
   * - ``make reset-sim-synth``
     - ``build/fru_tile/synth.v`` alone, and ``build/karshi_fru/synth.v``
       with it under the top, with the kit's cell models
   * - ``make reset-sim``
     - All four
   * - ``make reset-sim-case``
     - ``tests/cases/reset_unreset_tile.sv``, a stand-in tile whose result
       valid is left out of the reset, which must fail

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Result
     - Unknown outputs
   * - Tile, RTL
     - pass
     - none in 3,215 clk cycles
   * - Tile, synthesized
     - pass
     - none in 3,215 clk cycles
   * - Top, RTL
     - pass
     - none in 4,362 clk and 321 pclk cycles
   * - Top, synthesized
     - pass
     - none in 4,362 clk and 321 pclk cycles
   * - Case
     - fails as it must
     - ``res_valid`` in 119 of 3,215 cycles

The check first failed at the top. ``m_pix_tlast``, ``m_hwb_tlast`` and
the ``tuser`` bits of both east streams were unknown in every cycle,
because they came from the output register of ``fru_collector_buffer``,
which had no reset and loads only when a beat leaves. That register now
resets its three mark bits and leaves the 120 data bits unreset. The
assertion at line 376 of ``fru_plan_pack.sv`` also fired at the first
edge, because every ``reset_seen`` flag took the synchronized reset while
that was still unknown. The flags are now set only by a reset that is
known to be 0. They exist in simulation only, and the synthesized tile is
unchanged.

The check sends no frame that the unit takes, so it does not show what
real traffic does to unknown state. The four-state run of the
``workload`` test (``tools/bench_sim.sh workload``) does. It first showed
``s_smp_tready`` unknown from cycle 435 and failed the history window's
assertions on ``occupied``. The history window raised ``s_hpf_tready``
straight after the reset, before the core had reloaded its transfer set,
so the first pair was checked against a width and band count that were
still unknown (in two states, any value). The pair count, then
``hist_ok`` and the sample port followed. ``s_hpf_tready`` now waits for
the reload, as the interface states, and the run passes with 2.979 pixels
a cycle and a latency of 24 cycles for every pixel.

Coverage and mutants
--------------------

Sign-off measures coverage over all of a level's runs together. On the
RTL frozen at ``96f94e7`` the twelve runs of the top reach 2,605 of 2,611
lines and 820 of 824 branches (99.8% and 99.5%), the same points as on
release 1.0's RTL (2,588 of 2,594 lines) and with the bench before and
after the additions below. Without the added frames of the ``errors`` run
the history window's handling of a wrong pair mark is missed. The tile's
own bench reaches all 194 lines and 56 branches of the tile. No exclusion
is used at either level (recording runs of ``runs/recording_96f94e7.rst``).

On release 1.2's RTL, with the bench of that release, the twelve runs reach
2,611 of 2,615 lines and 822 of 825 branches (99.8% and 99.6%), and
sign-off's draw of mutants gives the figures and survivors of the table
below, as on the frozen RTL (``runs/bench_1_2.rst``). The
``coarse`` line now reaches ``fru_ingest.sv`` line 536, ``replan`` set by a
frame start that takes a commit the plan had not laid out for: the commit
of the ``prefill_hold`` case comes after the plan has laid out the next
frame on ``coarse``'s set, so the frame-start beat lays it out again. These
branches of the top are not reached, and have no test yet:

* ``fru_plan_group.sv`` line 244, an advance out of group 7 with no
  column waiting to load
* ``fru_plan_group.sv`` line 643, a reload value four groups on
* ``fru_plan_release.sv`` line 375, an end word above 7

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Over all modules (bar 26 of 30)
     - In control logic (bar 14 of 20)
     - Lines and branches
   * - ``karshi_fru``
     - 26 of 30, 1 proved equivalent
     - 18 of 20
     - 99.8% and 99.6%
   * - ``fru_tile``
     - 30 of 30, 2 proved equivalent
     - 20 of 20, 1 set aside
     - 100% and 100%

A release counts the design bench alone, and each level now has only that
one, so these are also the release figures.

Several runs were given checks for the draw. The ``workload`` run's stall
limit catches a group stage that reloads its row table in every cycle
and a packer that gives a group's priority values a longer span, which
cost 6 and 40 cycles. The middle region of the ``coarse`` case's right
eye is 9 blocks high on each side, so a lost bit 3 of the height changes
the plan. The ``errors`` case sends a sample again in lane 0 after two
empty beats, which the order check must find against its last key alone,
so a wrong low key bit or a last key that is cleared in an idle cycle
lets the repeat overwrite the sample. The ``loopback`` run's stall
figures catch a plan value that counts one tile too many against the
capture limits, so that the packer closes words early. Every pixel stays
the same there, and the ``workload`` geometry shows no extra stall.

The ``lead`` case catches a register-file entry that its write port A
loads in an idle cycle with the last capture of bus 2. That happens where
bus 2 last captured the entry and bus 0 or 1 captured it again since, so
the entry falls back to its older value. Where we traced it, the older
value was the sample at the centre of the same neighbourhood, so the box
of nine samples changed only where the lost value was its only minimum or
maximum, and only a history beyond that edge of the box showed it. The
random cases never had such a history there. The ramp makes each corner
of a neighbourhood the only extreme of one channel, and the first frame's
history at the ends of the range makes every pixel blend from those
extremes.

Frame 2 of the ``motion`` case was added for a tile whose lower band limit
lost bit 2 of the band row. The limit of row ``y`` is ``my >= 8 (y - 25)``,
so row 12 needs ``my`` below -104 to be outside, and the sweep of frames 0
and 1 reaches the lower limit only in rows 15 to 23 (the upper one only in
rows 0 to 8). Tile 0 takes rows 0 and 12 alone, so the mutant changed row
12 of tile 0 only, for ``my`` of -136 to -105. Frame 2 sets every cell's
``my`` to the lower limit of its row plus -9 to +8 in one cell of two, or
to the upper limit plus the same offsets in the other, with ``mx`` inside
-48 to 64. With a threshold of 4095 the band test alone then chooses
between the estimate (count 1) and a blend (count ``n + 1``). The case has
two bands, so rows of band 0 reach below the band without a clamp.

The ``apb`` run's commit bursts were added for a handshake that starts a
new transfer while the last one is still acknowledged. Such a start in the
``pclk`` cycle in which the acknowledge arrives holds the request high, so
the acknowledge never falls and ``PENDING`` stays 1 for good. A commit
written at that cycle must be ignored (``PENDING`` still reads 1 there),
and the first one written after ``PENDING`` clears must be taken. The
burst writes ``CTRL.COMMIT`` every second ``pclk`` cycle, so each frame
start has an even chance of meeting the acknowledge, and five bursts are
run. After each burst ``PENDING`` must read 1, and it must read 0 after
the next frame start, which is left without a commit of its own.

Mutants that no input reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These mutants of the top's draws survive, and we know no input that
shows them at the ports. We list them as weaknesses of the bench, because
a test cannot tell them from the design.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why no output changes
   * - ``fru_crossbar.sv`` lines 83 and 84: ``ax`` bit 2 of pixel 0
       stuck at 1 in the column swap of ``T01`` or of ``T11``
     - It only changes which bank feeds ``T01`` or ``T11`` when ``ax`` is
       0. The filter weighs ``T01`` by ``ax (8 - ay)`` and ``T11`` by
       ``ax ay``, which are then 0, and the count is taken from the right
       column only when ``ax >= 4`` (specification, Arithmetic)
   * - ``fru_plan_value.sv`` line 77: bit 4 of ``wrapped - 8'd85`` stuck
       at 0, in the cell column of the 4x4 code
     - ``cell_base`` starts at 77 in every band and counts modulo 85, so
       it never exceeds 84, and the cell offset plus 8 lies between -2
       and 12. Where the sum is above 84, the
       difference is 0 to 11, or 169 and 170 where a negative offset
       wraps the sum below 0. Bit 4 is 0 in all of them
   * - ``fru_reproject_pixel.sv`` line 77: pair offset 1 instead of 0
       for a footprint clamped at the left frame edge, pixel 1
     - A clamped footprint has ``ax`` 0, so the changed offset only moves
       the read of the odd column's banks to the next pair of the window,
       which the pixel may read, and the crossbar then repeats the even
       column into ``T01`` and ``T11``. The data of that read reaches no
       output
   * - ``fru_plan_release.sv``: the core reset lost from the clear of the
       release window (line 233 in an earlier draw)
     - The ingest's flush register is set by the first cycle of a core
       reset and clears the window in the second. A core reset lasts at
       least 8 ``pclk`` cycles, about 108 ``clk`` cycles
       (``doc/interface.rst``), with every other register of the plan and
       the ingest held in it, and ``s_smp_tready`` stays 0 after it until
       the core holds its transfer set again. No release or beat can meet
       the stale entries
   * - ``fru_regfile.sv`` line 177: ``read_fresh`` set, not cleared, in
       reset
     - It loads the read data of ports 3 to 5 in every reset cycle and in
       the first cycle after the reset. A task's first read loads those
       registers again in the cycle after the task arrives, before the
       clamp takes them, and no task that started before the end of the
       reset leaves the tile, because the reset clears its stage valids

Two more survivors are reached by the runs. What the first changes is
left free by the interface, and the second changes no output.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - What it changes, and why no run fails
   * - ``fru_history_window.sv`` line 250: ``beats == 4'd0`` stuck at 1
       in ``drain_done``
     - After a mark mismatch on the sample stream the window drains for
       10 cycles and then waits for the pair in burst to end. The mutant
       restarts the window while that pair is still arriving. Its rest
       is still taken and dropped, since the drop cleared
       ``pair_writing``, so the only change is that ``s_hpf_tready``
       stays high after the pair instead of falling for a cycle or two.
       The next beats are dropped either way until a pair with frame
       start. The interface leaves free the cycle in which ``s_hpf_tready``
       rises after a drop, because every beat up to the next pair with
       frame start is dropped whenever it comes, so the bench does not
       judge that cycle and the survivor stays
   * - ``fru_plan_step.sv`` line 133: ``took`` stuck at 1
     - ``taken_write`` is then repeated in every cycle in which the step
       stage holds a group ``g`` of column ``x`` that has prefill left,
       with the same group and choice. The repeat changes a state only in
       the cycle in which the group stage leaves group ``g`` of the reload
       column ``x + 1``, where it keeps that group's mask entry valid. The
       next group to read the entry is group ``g`` of column ``x + 2``,
       and the mask can only remove values of reloading rows, which that
       column has none of, because rates change only at multiples of 4.
       That group clears the entry as it leaves, and the step stage cannot
       hold group ``g`` of ``x`` until then, since the release control
       keeps only 10 records behind a group that is not laid out and
       ``x + 2`` lies 16 groups on. So no output changes. The
       ``prefill_hold`` run gives the prefill group with seven empty groups
       behind it, but not the hold (Prefill holds, above). In a trial copy
       of the RTL that held every prefill group in the step stage for 12
       cycles, the case reached the kept entry in all 8 of its prefill
       groups, and the mutant still passed ``prefill_hold`` and ``coarse``
       with the check counts of the same trial copy without it

The draw on the RTL at its freeze, with the bench before the two
additions above, gave 25 of 30 caught (1 proved equivalent) and control
17 of 20. Survivors 9 and 19 and control 95 are in the first table,
survivor 2 there as well, and survivor 1 and control 91 in the second.
Survivor 14 (``fru_tile.sv`` line 195, bit 2 of the band row lost in the
lower band limit of tile 0) and control 108 (``fru_apb_regs.sv`` line
230, the start of a transfer no longer waits for the handshake to be
idle) now fail the ``motion`` and ``apb`` runs. We applied each to a copy
of the RTL outside the repository. With the band limit changed in every
tile, the ``motion`` run failed 40 checks in frame 2, from band 0 group 7
on. Sign-off's own mutated model, with tile 0 alone changed, failed the
same run with 40 checks at row 12 of band 0 in frame 2. The ``apb`` run
failed after the first burst, with ``PENDING`` still 1 in frame 2. Both
runs pass on the RTL.

Layout checks beside sign-off
-----------------------------

Sign-off times each level on its own, with the tile at the top as its
Liberty view, and holds each level's static drop to that level's share.
It does not time the tiles and the top together, add the two drops, or
judge the clock trees beyond the slew at the clock pins at the typical
corner and the registers at the ports, and it does not single out the
register file's paths, which the requirement wants closed without
exceptions. Five short checks of ours cover that, and they read the
routed levels by default. ``make checks`` runs
them all, and ``check-ir-tile`` and ``check-clock-tree-tile`` run the tile
alone.

Each session prints one ``PASS`` or ``FAIL`` line with its figures, and
the target passes only on a clean exit with that line. A missing file, an
error in the session or a missing verdict line fails it. Every check also
has a bad input in ``tests/cases`` and a target that must see it fail, and
``make checks-cases`` runs all of them. The results go to
``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Target
     - Reads and judges
     - Bad input (target)
   * - ``make check-flat-timing``
     - The top's ``final.v`` and ``final_CORNER.spef``, and the tile's
       ``final.v`` with its ``final_CORNER.spef`` read once for each of the
       twelve copies under the copy's path. The SRAMs are timed by their
       Liberty. Setup and hold slack must not be negative in ``func`` and
       ``shift`` at the slow and the fast corner, one session each
     - ``flat_timing_tight.sdc``, the top's constraints with 400 ps of setup
       uncertainty on ``clk`` (``check-flat-timing-case``)
   * - ``make check-ir``
     - Both ``final.odb``. Each rail of the tile must drop at most the
       tile's ``ir_drop_pct`` and each rail of the top at most the top's.
       The top's drop at the worst tile plus the tile's own worst drop must
       stay within the two shares together
     - ``ir_drop_one_feed.tcl``, one feed point on each tile strap
       (``check-ir-case``)
   * - ``make check-clock-tree``
     - Both ``final.odb`` with their ``final_CORNER.spef``, at the slow and
       the fast corner, against the targets below
     - ``clock_tree_heavy_leaves.tcl``, 40 fF more on every leaf net of the
       tile (``check-clock-tree-case``)
   * - ``make check-floorplan``
     - Both ``final.def``, by ``scripts/check_floorplan.py``. The SLVT share
       is counted over the final cells, with fill, decap and tap cells left
       out, and every signal wire must stay on the level's layers
     - ``floorplan_final_bad_tile.def``, 3 SLVT cells of 6 under ten RVT
       fillers and a wire on M6 (``check-floorplan-final-case``)
   * - ``make check-regfile-timing``
     - The tile's ``final.odb`` with its ``final_CORNER.spef``. Setup and
       hold of the register file's write, read, read-out and bypass paths
       must not be negative, nor may a group match no path, in ``func`` and
       ``shift`` at the slow and the fast corner, one session each. The
       figures are in ``doc/results.rst``
     - ``regfile_timing_tight.tcl``, 400 ps more setup uncertainty on
       ``clk`` (``check-regfile-timing-case``)

Before routing, ``CHECK_STAGE=place`` runs flat timing and the drop on the
placed levels, with wires estimated from the placement
(``build/checks/LEVEL_place.spef``) and ideal clocks. ``CLOCK_STAGE=cts``
judges the trees right after they are built. The flat session reads no
LEF and links from Liberty alone, so the tile's abstract view stays out.
After the tree the clocks are propagated and the port delays count from
the mean clock arrival, as in sign-off. A session with more than 5% of its
drivers left without parasitics fails, because its files do not belong
together. The tie cells and unused outputs make up about 1% in this
design.

Static drop
~~~~~~~~~~~

The 3% limit on each rail is shared out as 0.5% to the tile and 2.5% to
the top, the ``ir_drop_pct`` of each level's limits file. A tile's cells
see the top's drop at the tile's power pins plus the tile's own drop, so
we add the two for every tile and every rail. We feed each grid where its
parent feeds it, since a grid fed over all its top straps shows little.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assumption
     - Value
   * - Supply
     - 0.7 V, the typical corner at which sign-off takes power
   * - Activity
     - 0.2 transitions a cycle at every register output and input, clocks
       at their own rate
   * - SRAMs
     - 6 mW each, as the specification states
   * - Tile at the top
     - The tile's own total from its session, on every copy
   * - Tile feed
     - A 1.6 um contact on each M5 strap every 8.1 um, where the top's M8
       straps cross it
   * - Top feed
     - A 10 um bump every 25 um both ways on each rail, the VSS bumps half
       a pitch off the VDD ones, on the nearest M9 strap of its net
   * - M8 and M9
     - 8.4e-3 and 8.9e-3 kohm/um at minimum width, because the platform
       gives them none

Clock tree targets
~~~~~~~~~~~~~~~~~~

The targets come from the 740.7 ps core period. They hold at both
corners, and ``pclk`` takes the same ones because its crossings into the
core are bounded by one core period. Sinks are the registers and SRAM
clock pins. Clock gates are part of the tree, and the tiles are judged by
their own registers.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Figure
     - Target
     - Reason
   * - Slew at every pin of the tree, buffers and gates included
     - 74 ps (10%)
     - Setup and clock to output of the flops grow with the clock's slew,
       and a slow edge at a gate or buffer input spreads the arrivals
       behind it
   * - Skew among the registers of a level
     - 37 ps (5%)
     - Skew comes straight off setup or hold of every path between the
       registers. At 5% it costs a path about as much as the setup
       uncertainty and the derates together
   * - Insertion delay from the top's ``clk`` pin to any register
     - 296 ps (40%)
     - With the 5% early and late derates, a launch and a capture path
       that share nothing differ by up to 10% of it, 30 ps, which is as
       much as the setup uncertainty
   * - Insertion delay inside the tile
     - 148 ps (20%)
     - Half of the above, so that the top keeps the rest to cross the die
   * - Tile registers against the top's mean arrival
     - 20 ps
     - The skew between the two trees that the tile's port budgets allow
       (``doc/floorplan.rst``, Port budgets)

Results
~~~~~~~

The figures below are from the final layouts of tile-28 and top-32, each
with its extracted parasitics, in the build that sign-off's recording
runs used (``runs/recording_147e058.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Check
     - Ran on
     - Figures
     - Verdict
   * - Flat timing
     - Both levels routed, 346,848 cells
     - Setup and hold in ps: ``func`` slow +6.8 and +22.4, fast +156.9
       and +7.6. ``shift`` slow +464.3 and +22.4, fast +617.4 and +7.6
     - pass
   * - Static drop
     - Both levels routed
     - Tile 0.344% (VDD) and 0.370% (VSS) at 20.5 mW. Top 1.719% and
       1.287% at 493.0 mW. Stacked 0.756% at ``g_tile[3]`` (VDD) and
       0.724% at ``g_tile[2]`` (VSS)
     - pass
   * - Clock tree, tile
     - Routed
     - Slow corner: insertion 151.1 to 177.6 ps, skew 26.4 ps, slew
       49.0 ps at ``u_regfile.g_entry[16].word_red[10]``. Fast corner:
       92.9 to 113.6 ps, 20.7 ps, 42.7 ps
     - fail on insertion at the slow corner, listed in
       ``signoff/pending``
   * - Clock tree, top
     - Routed
     - ``clk`` at the slow corner: insertion 334.6 to 379.6 ps, skew
       45.0 ps, slew 80.7 ps, tile registers 26.2 ps late at
       ``g_tile[9]`` and 387.2 ps from the pin. At the fast corner 221.6
       to 258.7 ps, skew 37.1 ps, slew 74.2 ps, and the tiles 13.1 ps
       late and 257.0 ps from the pin. ``pclk`` at the slow corner: 180.0
       to 183.5 ps, skew 3.4 ps, slew 39.6 ps
     - fail at the slow corner on insertion, skew, slew and tile offset,
       and at the fast corner on skew and slew, listed in
       ``signoff/pending``
   * - Floorplan
     - Both ``final.def``
     - Tile 65.2% of the rows, 1.439:1, SLVT 1,147 of 21,163 cells
       (5.4%). Top 1.800:1, channels 11.96 to 12.00 um, SLVT 5,842 of
       92,868 cells (6.3%)
     - pass
   * - Register file
     - Tile routed
     - Worst setup +20.2 ps (read, ``func`` slow), worst hold +32.6 ps
       (bypass, ``func`` fast)
     - pass

On this build the floorplan check failed as it must on its bad floorplan
and on the routed tile with spare group e4 taken out (11 of 12 groups).
The register-file, flat timing, drop and clock-tree cases were not run
again on it. On tile-23 of release 1.1 the register-file case failed with
setup at -377.0 to -379.4 ps.

The worst flat setup path (+6.8 ps) lies inside tile 3's blend unit, from
``u_blend.weight[1]`` to ``u_blend.g_sum[1].first_value[18]``, and the next
(+9.0 ps) ends in the same register bank. No path of the tile's own run
reads under +18.5 ps in the flow, and no other copy's path is among the
ten worst of the flat session, which reach +13.1 ps. Every copy has the
same netlist and parasitics, so the difference can only come from the
clock's arrival at tile 3's ``clk`` pin, which we have not traced
further. The next paths are the top's own, from ``m_pix_tready`` into the
collector's beat registers (+10.9 ps) and from ``s_hpf_tvalid`` into
``u_history.beat_data`` (+11.8 ps). The flat session takes the mean clock
arrival over every register, the tiles' included, so its port paths are
counted from another reference than in sign-off's run of the top alone.

Sign-off's ``rtl`` check of the top passes with a note that 72 of its
69,005 compare points, in the packer queue of the delivery plan
(``u_ingest.u_plan.u_pack.queue``), rest on 20,000 random cycles rather
than a proof (76 of 69,002 on release 1.1's RTL). Our own equivalence
check of each final netlist with its RTL (``make equivalence``) ends in
a proof at both levels, with ``scan_en`` held at 0 and, at the top, the
tiles and SRAMs compared at their pins, in 6 s and 22 s on this build.

The tile's tree misses only its insertion target at the slow corner, and
the top's tree also its skew, slew and tile-offset targets. The top's
slew is at the four buffers under the collector gate of entry 25, which
one BUFx16f drives over 68 um of the east strip. The flow's slew guard
cannot grow that driver further, and nothing in the flow splits such a
net. In top-28 of release 1.1 these items passed. The tile's latest
register is five cells behind the ``clk`` pin on the south edge, and at
the slow corner every cell takes 24 to 41 ps, so four buffers and a gate
to the far corners of the fence come to about 150 ps before any skew. Planned trees of three cells lost more on their long root nets than
the cell saved (``runs/trees.rst``). At the top the trunk reaches the
latest tile pin after 209.6 ps, its delay cell included, and the tile's
own tree adds up to 178 ps, while the register tree's gated branches are
eleven to fourteen cells deep, so both sides would need 80 to 90 ps
less. Each level has had four attempts (``signoff/pending``).

First routed levels
~~~~~~~~~~~~~~~~~~~

When these checks were written they ran on the routed tile and top of
that time (16,010 cells a tile, 321,010 in all), before the clock-tree
and drop work of ``runs/trees.rst``. They failed flat timing, the tile's
drop share and both trees, and those figures are kept here because they
show what the checks catch.

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Check
     - Ran on
     - Figures
     - Verdict
   * - Flat timing
     - Both levels placed
     - Setup and hold in ps: ``func`` slow -6.4 and +4.1, fast +140.9 and
       -7.6. ``shift`` slow +513.6 and +4.6, fast +631.6 and -7.6
     - fail
   * - Flat timing
     - Both levels routed, 321,010 cells
     - ``func`` slow -81.0 and -39.0, fast +143.6 and -19.6. ``shift`` slow
       +384.6 and -39.0, fast +570.7 and -19.6. Four sessions took about
       a minute together
     - fail
   * - Static drop
     - Both levels routed
     - Tile 0.553% (VDD) and 0.536% (VSS) at 13.3 mW. Top 1.875% and
       1.860% at 396 mW. Stacked 1.023% at ``g_tile[11]`` (VDD) and 0.992%
       at ``g_tile[4]`` (VSS)
     - fail, tile share
   * - Clock tree, tile
     - Routed
     - Slow corner: insertion 173.5 to 224.5 ps, skew 51.0 ps, slew
       105.5 ps at a register file clock gate. Fast corner: 93.1 to
       144.3 ps, 51.2 ps, 98.1 ps
     - fail
   * - Clock tree, top
     - Routed
     - ``clk`` at the slow corner: insertion 420.7 to 628.4 ps, skew
       207.7 ps, slew 488.6 ps at ``u_history.rd_data[586]``, tile
       registers 11.6 ps early at ``g_tile[8]`` and 454.3 ps from the pin.
       At the fast corner the tiles are 5.6 ps late and 287.6 ps from the
       pin. ``pclk`` at the slow corner: 270.7 to 304.1 ps, skew 33.4 ps,
       slew 94.0 ps
     - fail
   * - Floorplan
     - Both ``final.def``
     - Tile 64.9% of the rows, 1.434:1, SLVT 1,488 of 16,010 cells (9.3%).
       Top 1.800:1, channels 11.99 to 12.00 um, SLVT 23,308 of 128,866
       cells (18.1%)
     - pass

Every bad input failed as it must: flat timing with setup at -459.0 ps,
the tile's drop at 5.619%, the tile's tree with 140.1 ps of slew, and the
final floorplan case with 3 SLVT cells of 6 and a wire on M6.

Every flat path that fails lies inside the top. The worst setup path runs
from ``u_history.rd_data`` to ``scan_out[3]``, the worst hold paths
between ``u_history.rd_data`` registers, whose leaf has the 488.6 ps
slew above. Paths that cross a tile's edge meet with 23.7 ps of setup at
the slow corner and 33.8 ps of hold at the fast corner.

The drop is taken at an activity of 0.2, which gives the tile 13.3 mW.
Sign-off's workload gives it 4.1 mW, so at the workload's power the
tile's drop would be about a third of the figure above. The top's worst
drop is at a clock leaf buffer in the south strip, among the history
SRAMs.

In the tile's tree, seven register file clock gates of one leaf sit about
35 um from their buffer, which stands just outside the register file's
fence, and that wire gives the 105.5 ps of slew.
