Recording runs of release 1.3
=============================

Release 1.3 mends two RTL defects of release 1.2 and adds hold repair in
the shift mode to the top's flow. Its RTL is frozen at ``5fd8a22`` and
its layouts are tile-28, unchanged, and top-35. These are the recording
runs of both levels, the tile's and then the top's, each with
``--record``, on one build folder with 4 threads: the tile's on the
build of ``4adb7aa`` and the top's on that of ``df90a9d``, between which
the top's spare group v4 moved, the ``loopback`` run's frame-2 figure was
measured again and documents changed, and no tile file changed. The tile's
figures came out exactly as release 1.2's, so ``runs/signoff.csv`` kept
its tile rows, and the top's new figures replace release 1.2's
(commit ``1ae443e``).

Both levels give SIGNOFF PASS. The project's own clock-tree check still
misses its insertion targets at SS at both levels, and at the top also
its skew and tile-offset targets (``signoff/pending``), so the design is
not signed off in full.

Changes
-------

History gate. The history window forms its answer from ``sample_x``,
which follows the ingest's column two cycles after the column's last
release, and that answer sets ``s_smp_tready`` two cycles later. With
releases on consecutive beats the group admitted can be four groups past
the column start that ``sample_x`` stands for, so group 0 of the next
column was admitted by the answer formed at sample age 4, which had
checked only the present column. With a prefetch slower than the pixels
a coarse column's group 0 then read its window slot before its pair was
written. The gate now looks into the next column from sample age 4
(``rtl/top/fru_history_window.sv``).

Dropped release. A release in the beat taken right after a band-start
beat sets ``SMP_MARK``, but the ingest still counted the beat as
processed, so its release went down the pixel path and its samples to the
order check. The ingest now leaves such a beat out whole
(``rtl/top/fru_ingest.sv``). ``REVISION`` reads MINOR 3.

Shift-mode hold. Behind the tree the top's flow timed the functional mode
only. Two stages, after the tree and after the ECO, now repair hold at
the scan inputs and outputs in the shift mode, and the final top's
shift-mode slack is checked with the rest (``runs/shift_hold.rst``). On
these layouts the functional mode already timed the scan inputs' hold
through the scan flop's unconditional check, so the stages add 25
buffers after the tree and none after the ECO.

Testbench lines
---------------

Each line below fails on release 1.2's RTL (a scratch copy at
``77bd5ec``) and passes on ``5fd8a22``, in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Line
     - Release 1.2's RTL
     - Release 1.3's RTL
   * - ``slow_prefetch``
     - Fails in all three frames; first, column 8 group 0 released in
       cycle 539 before pair 7 of its band was taken, then pixel and texel
       mismatches on both east streams
     - Pass, 33,664 checks
   * - ``slow_prefetch_random``
     - Fails in the same way, then stops at the history assertion in
       ``fru_history.sv``
     - Pass, 34,205 checks
   * - ``band_early``
     - Stops at the ingest's band-turn assertion (band turn of 2 cycles)
     - Pass, 12,153 checks: ``SMP_MARK``, no group of the dropped beat,
       the next frame exact

The ``loopback`` run's frame 2 took 186 stall cycles on release 1.3's
RTL against its figure of 185, measured on release 1.2's. The bench's
history check passes there on both RTLs, so the extra cycle is the
repaired gate holding that run's late prefetch a cycle longer, and the
figure was measured again (``doc/verification.rst``). With seeds 1 to 16
frame 2 takes 184 to 187 cycles on release 1.3's RTL, and the figures
hold for the bench's seed only. ``make bench`` passes with 21 lines, 20
passing and ``edges`` the listed miss, in both simulators.

Layouts
-------

top-33 is the top of the new RTL with release 1.2's flow, and top-34 adds
the shift-mode stages (``runs/shift_hold.rst``). An early sign-off run
of top-33's timing (``--only timing``) passed every slack item but failed
the slew limit at SS: an INVx1 that timing repair had put in the
``scan_en`` tree drove 11 inverters and gave 352 to 356 ps at their
inputs against 320. The flow repairs the slew of that tree only on the
global routes, where ``scan_en`` is freed for one ``repair_design``.
top-34 passed sign-off's electrical check, but the floorplan check
failed its ``spare_congestion`` item: group v4 stood on one of the 100
overflowing GCells of the global route. In top-35 that group stands 8 um
lower in its channel, and the global route has 51 overflowing GCells,
none under a group.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (flow, final stage)
     - top-33
     - top-34
     - top-35
   * - Functional setup / hold (ps)
     - +26.4 / +8.2
     - +24.8 / +8.0
     - +19.7 / +7.7
   * - Shift-mode setup / hold (ps)
     - +467.6 / +8.2
     - +445.4 / +8.0
     - +474.6 / +7.7
   * - Cells, SLVT share
     - 92,079
     - 92,150, 10.3%
     - 92,441, 6.4%
   * - Overflowing GCells, groups on one
     -
     - 100, 1
     - 51, 0

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - Command
     - Time
     - Result
   * - ``make signoff-tile SIGNOFF_FLAGS=--record``
     - 20 min 17 s
     - SIGNOFF PASS, 27 checks, 15 figures written, each as in release
       1.2
   * - ``make signoff-top SIGNOFF_FLAGS=--record``
     - 113 min 35 s
     - SIGNOFF PASS, 29 checks, 23 figures written
   * - ``make -k own-checks handoff check-floorplan-case
       check-slack-case``, on the same build during the top's run
     - 7 min 3 s
     - Every own check passes but the clock-tree check, which is listed
       in ``signoff/pending``

Tile figures
------------

Every tile figure of ``runs/recording_147e058.rst`` holds: setup +21.3 ps,
hold +8.1 ps, drop 0.256%, power 6.734 mW, 30 of 30 mutants, 194 of 194
lines and 56 of 56 branches, 18,621 synthesized and 21,163 placed cells.

Top figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (top-32)
     - Release 1.3 (top-35)
   * - Setup, worst over modes and corners
     - +7.5 ps
     - +7.4 ps (func SS, ``u_settings.cfg_blend[38]`` to the tile pin of
       ``g_tile[9]``)
   * - Hold, worst
     - +7.2 ps
     - +7.6 ps (FF, ``u_settings.cfg_blend[4]`` to the ``SI`` of
       ``cfg_blend[117]``)
   * - Worst shift setup (SS)
     - +469.5 ps
     - +481.1 ps
   * - Static drop, VDD and VSS (limit 2.5%)
     - 1.246%, 1.194%
     - 1.246%, 1.194%, at the history banks of copy 0 (an estimate)
   * - Power at the workload (TT)
     - 391.9 mW
     - 388.2 mW, an estimate (SRAMs and tiles from their views)
   * - Goals
     - 2.991 pixels a cycle, latency 24, spread 0, 133,828 um2
     - 2.991 pixels a cycle, latency 24, spread 0, 133,828 um2
   * - Mutants
     - 26 of 30, control 18 of 20
     - 26 of 30, control 18 of 20
   * - Coverage
     - 2,611 of 2,615 lines, 822 of 825 branches
     - 2,611 of 2,615 lines, 822 of 825 branches
   * - Clock skew, ``clk`` port skew, clock slew
     - 25.9 ps, 13.2 ps, 31.6 ps
     - 40.3 ps, 14.7 ps, 31.8 ps
   * - Synthesized cells, placed cells
     - 65,097, 92,868 (900 spares among them)
     - 65,375, 92,441 (900 spares among them)
   * - Wire length
     - 1,487,462 um
     - 1,502,525 um
   * - DRC and router violations
     - 0, 0
     - 0, 0 (280 of 1,400 windows, 196,311 markers in the 15 rules
       that sign-off does not judge)
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24, every run reading ``REVISION`` as 0x01030000 in the
       synthesized and final netlists

The worst setup path still runs from the settings register into tile
9, where the flow's own report read +19.7 ps. Power fell by 3.7 mW,
mostly in the clock network (13.0 against 15.5 mW), and leakage of the
top's standard cells fell from 205.1 to 178.6 uW (``make reports``).

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, SS and FF, func and shift
     - PASS: setup +6.8 ps (func SS), hold +7.7 ps (FF), shift setup
       +474.6 ps, 346,421 cells
   * - Flow slack (``make check-slack``)
     - PASS: tile placed +23.3 / +26.4 ps and final +18.5 / +8.5 ps, top
       placed +17.9 / +23.4 ps and final +19.7 / +7.7 ps, top in the
       shift mode +474.6 / +7.7 ps. Its two bad cases fail as they must
   * - Floorplan and scan targets, both levels
     - PASS: tile as in release 1.2. Die 490.752 x 272.700 um, 1.800:1,
       channels 11.96 to 12.00 um, SLVT 6.4%, 50 spare groups (0.98%),
       farthest free point 63.6 um, no group on an overflowing GCell
   * - Scan flush
     - PASS: 0 of 2 tile chains and 0 of 16 top chains failed
   * - Four-state reset
     - PASS on the RTL and both netlists
   * - Equivalence of the final netlists
     - PASS: tile in 11 s, top in 35 s
   * - Register-file timing
     - PASS: worst setup +20.2 ps, worst hold +32.6 ps, as in release 1.2
   * - Static drop split at an activity of 0.2
     - PASS: tile 0.370%, top 1.606%, stacked 0.753%
   * - Clock trees
     - FAIL, as listed. Tile at SS: insertion 151.1 to 177.6 ps (148.1).
       Top ``clk`` at SS: insertion 330.6 to 393.2 ps and 390.6 ps to the
       tiles' registers (296.3), skew 62.6 ps (37.0), tiles +25.6 ps from
       the top's mean (20.0); at FF skew 42.2 ps. The top's slew (70.9 ps
       at SS) and ``pclk`` pass
   * - Hand-off views and their checks
     - PASS at both levels
