Results
=======

Each tile of karshi-fru reads its neighbourhood samples from a register
file of 32 entries of 64 bits, held in flops, and the unit sends every
pixel east a fixed number of cycles after the sample beat that releases
it, while both east streams are ready. The latency figures below are from
the 18 testbench runs at commit ``6484dae``, whose RTL is the one frozen
at ``96f94e7`` for release 1.1. The register-file figures are from the
routed tile of run tile-28 of release 1.2 (``runs/runs.rst``,
``runs/spares_1_2.rst``), built from the files of ``edaf7e3``, and from
its recording sign-off run (``runs/recording_147e058.rst``). The tile's
RTL and synthesized netlist are the same in both releases.

Latency
-------

Every testbench run was made with

.. code-block:: text

   make bench TOOL_THREADS=4

which runs the 18 lines of ``tests/tb/runs.txt`` in two simulators
(``tools/README.rst``). The 15 lines that start from zero ran in the
simulator in 0.6 to 81.3 s each. The bench was then built with Verilator
5.046 in 78 s for the three lines that start from a random state
(``reset_core``, ``reset_both`` and ``apb``), which ran in 9.8 to 14.2 s
each. The whole target took 4 min 03 s. Seventeen lines ended in BENCH
PASS, ``band_early`` among them because the ingest's band-turn assertion
fired as it must. ``edges`` failed 6 of its stall-cycle checks and is the
one listed miss (``tests/tb/misses.txt``).

Every figure below is the one that the release 1.0 RTL (frozen at
``0335b82``) gave at ``f9987fa`` in Verilator, check counts included. The
clock gates added since, at the SRAM clock pins and four for each
register-file entry, move no register to another cycle.

Each run prints the latency of every pixel from its releasing beat, and
for the foveal groups (all three pixels at rate 1) the latency from the
beat with the group's last needed sample. Both are counted from the
acceptance of that beat to the acceptance of the pixel beat at the east
port (``doc/verification.rst``, Checks in every run).

.. list-table::
   :header-rows: 1
   :widths: 16 9 16 13 18 14

   * - Run
     - Frames
     - From release, min to max
     - Foveal groups
     - From last sample, min to max
     - Checks passed
   * - ``workload``
     - 1
     - 24 to 24
     - 3,584
     - 24 to 49
     - 115,571
   * - ``backpressure``
     - 3
     - 24 to 351
     - 4,608
     - 24 to 351
     - 45,928
   * - ``reset_core``
     - 17
     - 24 to 24
     - 1,264
     - 35 to 83
     - 102,599
   * - ``reset_apb``
     - 26
     - 24 to 24
     - 1,248
     - 28 to 72
     - 82,113
   * - ``reset_both``
     - 9
     - 24 to 24
     - 624
     - 35 to 79
     - 58,120
   * - ``errors``
     - 12
     - 24 to 24
     - 672
     - 35 to 73
     - 49,910
   * - ``commit``
     - 65
     - 24 to 24
     - 3,120
     - 28 to 79
     - 202,847
   * - ``motion``
     - 3
     - 24 to 24
     - 4,608
     - 24 to 45
     - 37,447
   * - ``lead``
     - 4
     - 24 to 24
     - 896
     - 30 to 804
     - 44,721
   * - ``loopback``
     - 3
     - 24 to 24
     - 328
     - 24 to 51
     - 23,331
   * - ``coarse``
     - 2
     - 24 to 24
     - 128
     - 24 to 75
     - 24,796
   * - ``apb``
     - 11
     - 24 to 24
     - 880
     - 35 to 75
     - 80,425
   * - ``edges``
     - 1
     - 24 to 24
     - 640
     - 24 to 49
     - 29,562, 6 failed
   * - ``mirror_stall``
     - 33
     - 24 to 34
     - 13,728
     - 24 to 55
     - 185,669
   * - ``edge_motion``
     - 2
     - 24 to 24
     - 1,600
     - 24 to 44
     - 24,888
   * - ``commit_edge``
     - 629
     - 24 to 24
     - 64,288
     - 163 to 358
     - 2,463,956
   * - ``band_turn``
     - 4
     - 24 to 24
     - 704
     - 24 to 32
     - 22,868

``band_early`` has no row, because it is judged on the ingest's
assertion alone, which fires at 519.6 ns. The simulator reports a failed
assertion and runs on, so the run then ends on the bench's watchdog at
4,409.8 ns, and the runner passes the line on that first assertion
(``tools/bench_sim.sh``).

The latency from the releasing beat is 24 cycles for every pixel of every
run in which both east ``tready`` stay high, and the bench fails a run on
any other value. The ``backpressure`` run holds the east streams back at
random and ``mirror_stall`` holds ``m_pix_tready`` low for 10 cycles at a
time, so a pixel waits there as long as its stream is held, and the bench
only checks that none leaves in under 24 cycles.

The latency from the last sample is not constant, and the specification
says why (``doc/specification.rst``, Release and latency). In the
``workload`` run it is 24 in the columns that are foveal over the whole
band and up to 49 where foveal rows share a column with 2x2 and 4x4 rows,
whose cells the render pipe sends ahead of the foveal ones. Most other
runs leave 20% of the sample beats idle and send their cases' own
schedules, so more cycles pass between a group's last sample and its
release, up to 358 in ``commit_edge``. The ``lead`` run sends samples up
to 64 columns ahead, hence its 804 cycles.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

The ``workload`` run keeps both input streams valid and both east
``tready`` high for one frame of 1,024 columns and one band per eye (W
1024, NB 1, jitter (1, 2), left fovea centre (512, 12) with half sizes 64,
1, 96 and 2, right (400, 12) with 40, 3, 80 and 3). Each sample is sent in
the latest beat that still lets every beat after the band's first few
release a group.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Figure
     - Value
     - Target
   * - ``pixels_per_cycle``
     - 2.991
     - at least 2.99, met
   * - ``stall_cycles``, cycles without a pixel beat between the first and
       the last
     - 48
     - at most 48, the bench's ``SUSTAINED_STALL_LIMIT``
   * - Pixel beats, cycles from the first to the last
     - 16,384 in 16,432
     -
   * - ``latency_cycles_min``, ``latency_cycles_max``
     - 24, 24
     - at most 26, the same for every pixel
   * - ``latency_last_sample_min``, ``latency_last_sample_max``
     - 24, 49
     -
   * - ``cycles``
     - 17,083
     -
   * - ``workload_from_ns``, ``workload_to_ns``
     - 359.0, 12,517.9
     -

The bench's ``stall_cycles`` in this run counts the cycles without a pixel
beat between the first pixel beat and the last, not the stall cycles of
``doc/specification.rst`` (Delivery rate), which also count the fill
after reset. The bench's limit of 48 is this plan's own figure, and a
slower plan fails it. The sign-off goal of 2.99 pixels a cycle is looser
and would allow 54 such cycles in this run (16,384 beats in 16,438
cycles). Before the delivery plan prefilled its reload columns, the RTL
frozen at ``d644382`` had 113 of them here and gave 2.979 pixels a cycle.

The directed ``edges`` run, one frame of two bands of 256 columns, stalls
for 56 cycles against its bound of 41. The frame start and the region
edges at columns 96 and 160 of both bands stall beyond their bounds,
because the prefill reaches only the column before a reload
(``doc/verification.rst``, Results on the present RTL). Its latency is 24
for every pixel.

Register file
-------------

Each tile's register file holds 32 entries of 64 bits with six read
ports, two write ports and a bypass, so that a capture can be read in the
next cycle. Port 0 reads the whole word, for the centre's motion, and
ports 1 to 5 the colour.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - As built (tile-28)
   * - Address space
     - 32 entries of 64 bits, 2,048 bits
   * - Storage flops
     - 2,048, 64 in each entry (12 for each colour channel and 28 for the
       motion and flags)
   * - Other flops
     - 210 capture registers, 70 in the skid, 108 one-hot read selects,
       244 port data registers and 2 read requests
   * - All flops
     - 2,682 of the tile's 4,196, with the 24 spare flops aside
   * - Clock gates
     - 136, all ICGx8DC. Four an entry (``u_gate_red``, ``u_gate_green``,
       ``u_gate_blue`` and ``u_gate_motion``), one a capture bus, one for
       the skid and four for the read ports
   * - Read ports
     - 6. Ports 0 to 2 serve both batches of a task and ports 3 to 5 the
       first
   * - Write ports
     - 2. Port A writes the skid or else the first valid capture, port B
       the next one
   * - Bypass
     - The first read takes the three capture registers and the skid, the
       second read the skid
   * - Cells under ``u_regfile``
     - 10,964, of 2,091.8 um2

The storage count is that of the distinct storage flops under
``u_regfile.g_entry`` in ``build/fru_tile/final.v``:

.. code-block:: text

   grep -oE '\\u_regfile\.g_entry\[[0-9]+\]\.word_(red|green|blue|motion)\[[0-9]+\]' build/fru_tile/final.v | sort -u | wc -l

In tile-8 of release 1.0 each entry had one gate, so the file had 40
gates and 10,374 cells of 1,976.8 um2. The flops are the same.

Timing
~~~~~~

``make check-regfile-timing`` (``flow/checks/regfile_timing.tcl``) times
the register file in the routed tile. It reads ``final.odb`` with
``final_CORNER.spef``, one corner and mode a session, and the tile's own
constraints in sign-off's modes, so shift holds ``scan_en`` at 1. It
reports the worst setup and hold slack of four groups.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Group
     - From
     - To
   * - write
     - The capture registers, the skid and the read request (281)
     - D of the storage flops and the enables of the entry gates (2,176)
   * - read
     - The storage flops and the read selects (2,156)
     - D of the port data registers (244)
   * - read out
     - The port data registers (244)
     - D of every register outside the file (1,538, the 24 spare flops
       included)
   * - bypass
     - The capture registers, the skid and the read request (281)
     - D of the port data registers (244)

Scan inputs are left out, because a chain from one storage flop to the
next is not a read. On the routed tile of this build (tile-28) the four
sessions gave these results in ps (setup, then hold). They were run on
``final.odb`` of tile-28 and its extracted wires, and took about 4 s
together.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - write
     - +20.7, +105.0
     - +320.8, +51.9
     - +9,280.0, +105.0
     - +9,580.1, +51.9
   * - read
     - +20.2, +142.3
     - +319.2, +62.2
     - +9,279.5, +142.3
     - +9,578.5, +62.2
   * - read out
     - +20.6, +76.9
     - +345.9, +35.3
     - +9,279.9, +76.9
     - +9,605.2, +35.3
   * - bypass
     - +20.5, +84.9
     - +318.2, +32.6
     - +9,279.8, +84.9
     - +9,577.5, +32.6

At SS every group's worst setup lies between +20.2 and +20.7 ps,
because the ECO's leakage swaps (``flow/eco.tcl``) turn the slack above
20 ps at an end into leakage. In tile-8, before the swaps, the groups had
+31.3 to +101.5 ps. The worst setup path is a read, from an entry select
of port 4 to its data register (``g_port[4].entry_select[10]`` to
``g_port[4].data[15]``). The worst bypass runs from a capture bus to a
data register of port 2 (``g_bus[0].entry[0]`` to ``g_port[2].data[13]``),
and the worst read out from port 0 into the blend's ``outside`` register
(``g_port[0].data[51]`` to ``outside``). The worst write ends at the
enable of an entry gate (``skid_valid`` to ``g_entry[4].u_gate_red``).
The worst hold is a bypass at FF, +32.6 ps (``skid_data[7]`` to
``g_port[0].data[7]``). In shift the clock is
10 ns, so only hold counts there. Every path report is in
``build/checks/regfile_MODE_CORNER.paths.txt``.

A group fails on negative slack and on matching no path, and a session
that gives no verdict fails too. ``make check-regfile-timing-case`` adds
400 ps of setup uncertainty on ``clk``
(``tests/cases/regfile_timing_tight.tcl``) and must fail. It was not run
on tile-28. On tile-23 of release 1.1 it did, with setup at -377.0 ps
(write), -379.1 ps (read), -378.5 ps (read out) and -379.4 ps (bypass).

The file closes with no multicycle or false path.
``constraints/fru_tile.sdc`` holds no ``set_false_path``,
``set_multicycle_path``, ``set_max_delay``, ``set_min_delay``,
``set_clock_groups`` or ``set_disable_timing``, and nothing else in
``flow/`` or ``signoff/`` adds one to the tile. Sign-off's recording run
of tile-28 (``runs/recording_147e058.rst``) counts two exceptions, the
``scan_en`` case analysis of func and of shift, with no excepted endpoint
among 17,198 timed endpoints. The slacks above are timed with those
constraints alone, and the same run passes with +21.3 ps of setup and
+8.1 ps of hold (release 1.1's tile-23 had +23.8 and +9.6 ps).

Region and area
~~~~~~~~~~~~~~~

The check of ``make check-floorplan-tile`` (``scripts/check_floorplan.py``
with that target's arguments) on tile-28's ``final.def`` prints:

.. code-block:: text

   PASS  fence  10964 register-file cells, 0 outside regfile; 0 other cells
         inside; region (1.080 1.080) to (57.672 63.180) um, 3514.4 um2,
         cells 2091.8 um2 (59.5%)

The region is the west part of the core, 56.592 um wide and the full
62.100 um high, where the broadcast buses enter. It takes 3,514.4 um2,
62.7% of the 5,606.9 um2 core, and its cells fill 59.5% of it. Every
register-file cell lies inside and no other cell does. The floorplan sizes
the region from the file's own cells, and it came out 0.864 um wider than
tile-8's (55.728 um) in the same core.

Power
~~~~~

The share of power comes from sign-off's recording run of tile-28, which
gives every instance's power in ``power/instances.tsv`` at the typical
corner in the functional mode, with the activity of tile 0 in the
``workload`` run. The tile draws 6.734 mW there. The clock buffers on the
gated clocks are those reached from the outputs of the register file's
gates through buffers and inverters in ``final.v``.

.. list-table::
   :header-rows: 1
   :widths: 44 14 18 24

   * - Part
     - Instances
     - Power (mW)
     - Share of the tile
   * - Cells under ``u_regfile``
     - 10,964
     - 1.944
     - 28.9%
   * - of which its clock gates
     - 136
     - 0.273
     - 4.1%
   * - Clock buffers on its gated clocks
     - 99
     - 0.187
     - 2.8%
   * - Register file with those buffers
     - 11,063
     - 2.131
     - 31.7%
   * - Rest of the tile
     -
     - 4.602
     - 68.3%

Of the register file's 1.944 mW, 1.342 mW is internal, 0.585 mW switching
and 0.017 mW leakage. The 113 clock buffers ahead of the gates (1.524 mW)
drive the register file's gates together with the tile's 9 other gates and
its 15 ungated registers. The report gives a net's switching power to its
driver and does not split a buffer's power by its loads, so they count in
the rest of the tile, as do the 44 buffers on the other gated clocks
(0.231 mW).

Against tile-8 of release 1.0 (5.724 mW) the tile draws 1.010 mW more.
The buffers ahead of the gates account for more than that, from 22
buffers of 0.455 mW to 113 of 1.524 mW. They now reach 145 gates, 128 of
them spread among the entries' flops, where tile-8's reached 49. The
register file's own cells add 0.194 mW, 0.152 mW of it in the gates, and
the buffers behind its gates take the same 0.187 mW. In tile-8 the
register file with its buffers drew 1.937 mW, 33.8% of the tile.

Not covered
~~~~~~~~~~~

The timing check reads the slow and fast corners only, not the typical
one. The power share rests on one tile's activity in one run. The 15
lines that start from zero ran in the simulator only and the three
random-start lines in Verilator only, so this RTL's figures were not
compared between the two simulators line by line. The sign-off figures of
the top are not used here.
