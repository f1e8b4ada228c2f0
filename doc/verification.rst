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
       ``runs.txt`` (``tests/tb/run.sh commit apb`` runs two of them)

The simulator that the team uses runs the same lines through
``tools/bench_sim.sh``, in four states.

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
       settings is held to ``pix_b.hex`` and ``hwb_b.hex``
   * - Groups
     - Every delivered group arrives once, in order, on both streams. A
       group of a frame that has not started fails
   * - Latency
     - From the acceptance of the releasing beat to the acceptance of the
       east beat, exactly 24 cycles on both streams while both ``tready``
       are high, and never below 24 otherwise. The latency from the beat
       with the group's last sample is recorded for foveal groups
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
   * - Status
     - After every frame start: ``FRAME_COUNT`` equals the frame starts
       since the last core reset, ``CORE_READY`` is 1, and ``PENDING`` and
       ``COMMIT_FRAME`` show whether a pending commit was taken there
   * - Errors
     - ``ERRORS`` is 0 at the end of the run, or, where ``errors.hex`` has
       errors, matches it after every frame and clears with
       ``CLEAR_ERRORS``
   * - Watchdog
     - No handshake on any port or APB transfer for 5,000 cycles, or more than 3,000,000
       cycles, ends the run as failed
   * - Case files
     - A missing, short or inconsistent case file fails the run

Runs
----

Each run ends with a line ``N passed, M failed`` and then ``BENCH PASS``
or ``BENCH FAIL``. A run's case, frame count and sweep size can be changed
with ``+case``, ``+frames``, ``+passes``, ``+trials``, ``+fine_steps``,
``+coarse_ns``, ``+settle`` and ``+commit_margin``.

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
       idle cycle
     - Req. 1 (3 pixels a cycle), Req. 5 (latency), exit criterion on the
       sustained run, findings 1 and 10; activity for power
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
       cleared after each, then three prefetch frames (below)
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
     - Motion swept over -10 to +10 pixels at every column and row
     - Req. 2, finding 7
   * - ``lead``
     - lead
     - Render pipe 0, 8 and 16 beats ahead and at the 64-column bound
     - Findings 1 and 8
   * - ``loopback``
     - loopback
     - Three frames with the write-back fed back through the two images
     - Finding 11
   * - ``coarse``
     - coarse
     - All 2x2 and all 4x4 frames, region corners across band and frame
       edges
     - Req. 2, findings 2 and 3
   * - ``apb``
     - reset
     - Reset values, every setting written with ones, zeros and a random
       value and read back, writes to read-only registers, 17 unmapped and
       3 unaligned addresses, ``CTRL`` with 0 and with ``CLEAR_ERRORS``,
       then a second
       commit while ``PENDING`` with another ``GEOMETRY``, which frame 0
       must ignore
     - Registers and commit in ``doc/interface.rst``

The sweep runs choose their frames from the expected files that exist.
The commit case has a second result only for frame 3 on frame 2's
settings, so a trial before the frame start runs frame 3 after frame 2. A
late commit costs two more frames, one to take it and frame 2 to bring
the core back. A frame start that ``s_smp_tready`` holds back lands on
another offset, which then counts as tried, and the run fails if 34
trials do not reach all 17 offsets. Each trial prints its offset and the
frame that took the commit.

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
   * - ``workload_from_ns``, ``workload_to_ns``
     - Times of the first and the last pixel beat, the window for power

Not covered
-----------

The bench has no access inside the design. The access of each SRAM
macro (finding 1) and the bound on new samples a group (finding 2) are
left to assertions in the RTL.

The model writes no expected results for a fault on the prefetch stream,
so the bench judges such a frame only in part. After its own frames the
``errors`` run (and any run given ``+prefetch_faults=1``) adds three frames
on the first case frame without errors: one with a one-cycle gap before
beat 5 of pair 2 in band 1 of the stream, one in which that pair's eye
mark is flipped, and a clean one. In the first two, ``ERRORS`` must show
``HPF_GAP`` or ``HPF_MARK`` and clear with ``CLEAR_ERRORS``, every group
must still arrive at its latency, and the lanes of the fault's band and
of every later band of the frame are not compared. The clean frame must
match in full, which shows that the unit recovered at the frame start.
The DMA can also drop a beat, open a gap inside a pair or flip the eye
mark of a pair when the case has a ``faults.hex`` (one 64-bit entry a
fault: frame in bits 15:0, band in stream order in 23:16, pair in 35:24,
beat in 39:36, kind in 47:40 as 1 drop, 2 gap, 3 eye mark).

The specification gives no time from a ``CTRL.COMMIT`` write to the
earliest frame start that can take it. The bench leaves 96 cycles.

``ERRORS`` is not judged in the ``reset_core`` and ``reset_both`` runs,
because the specification does not say whether beats dropped after a core
reset set ``SMP_ORDER`` or ``SMP_MARK``. The first beat after a reset of
both domains is not offered in the first cycle of ``s_smp_tready``, since
the core then holds the reset settings.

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

Results on the tile's routed and placed netlists, and on the top's placed
netlist with either of them under it (the same figures each time):

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Level
     - Chains
     - Shifts
     - Result
   * - ``fru_tile``
     - 1,471 (inverting) and 1,470 flops
     - 3,006
     - pass, 1 s
   * - ``karshi_fru``
     - 0 to 11: 3,486 flops each, 2,941 of them in a tile. 12 to 14:
       3,487. 15 (``pclk``): 614
     - 7,038
     - pass, 8 s
   * - case
     - 4 and 4 flops
     - 72
     - fails as it must: chain 0 68 of 68 bits wrong, chain 1 broken
       and 38 of 68 wrong

The flow's own chain report counts 3,487 flops in the chains through a
tile, because it takes the longer tile chain twice. The top's routed
netlist was not yet there to run.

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
     - fail
     - ``m_pix_tlast``, ``m_hwb_tlast`` and both ``tuser`` bits of each
       east stream, in all 4,362 clk cycles. They come from the output
       register of ``fru_collector_buffer``, which has no reset and loads
       only when a beat leaves. The assertion at ``fru_plan_pack.sv`` line 364
       also fires at the first clk edge, because its ``disable iff``
       reads the synchronized reset while that is still unknown
   * - Top, synthesized
     - fail
     - The same six outputs, in all 4,362 clk cycles
   * - Case
     - fails as it must
     - ``res_valid`` in 119 of 3,215 cycles

The streams' valid and ready outputs and both APB outputs stay known at
both levels, on the RTL and on the synthesized netlists, through every
reset.

Coverage
--------

Sign-off measures coverage over all bench runs together and gives no
figures while a run fails. On the four runs that pass today (``workload``,
``reset_apb``, ``coarse``, and ``coarse`` with ``+prefetch_faults=1
+gap_pct=0``) it measured 99.1% of lines and 98.1% of branches. The failing runs
reach most of what those miss (the register file's capture bypass,
unmapped APB addresses, held-back east streams and two conditions of the
release plan and the reprojection) before they stop. The history
window's drain after the sample stream drops is reached only by the
frames of the ``errors`` case that break a band mark, which that run
gets to once it passes. With ``+gap_pct=0`` it passes today, prefetch
frames included.
