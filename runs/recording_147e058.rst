Recording runs of release 1.2
=============================

These are the recording runs of the layouts of the RTL frozen at
``147e058`` (tile-28 and top-32, ``spares_1_2.rst``), the tile's whole
run and then the top's, each with ``--record``. The tile's run was made
on the build of commit ``edaf7e3`` and the top's on that of ``a6af6fb``
with 4 threads; every tile file is the same in both builds, and ``make
tile top`` in the repository's checkout found nothing to rebuild before
the top's run. The new figures replace release 1.1's in
``runs/signoff.csv`` (commit ``348bdaa``).

Both levels give SIGNOFF PASS. The project's own clock-tree check still
misses its insertion targets at SS at both levels, and at the top also
its skew, slew and tile-offset targets (``signoff/pending``), so the
design is not signed off in full.

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - Command
     - Time
     - Result
   * - ``make signoff-tile SIGNOFF_FLAGS=--record``
     - 18 min 13 s
     - SIGNOFF PASS, 27 checks, 15 figures written
   * - ``make signoff-top SIGNOFF_FLAGS=--record``
     - 101 min 43 s
     - SIGNOFF PASS, 29 checks, 23 figures written
   * - ``make -k own-checks handoff check-floorplan-case``, on the same
       build before the top's run
     - 3 min 26 s
     - Every own check passes but the clock-tree check, which is listed
       in ``signoff/pending``

Tile figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (tile-23)
     - Release 1.2 (tile-28)
   * - Setup, worst over modes and corners
     - +23.8 ps
     - +21.3 ps (func SS, ``texels[144]`` to
       ``u_filter.g_channel[2].bottom_right_part[14]``)
   * - Hold, worst
     - +9.6 ps
     - +8.1 ps (FF)
   * - Static drop, VDD and VSS (limit 0.5%)
     - 0.177%, 0.209%
     - 0.256%, 0.220% (1.79 mV at ``clkbuf_leaf_1_clk``)
   * - Power at the workload replay (TT)
     - 6.573 mW
     - 6.734 mW, of which 2.268 mW in the clock network and 0.048 mW
       leakage
   * - Clock skew, port skew, clock slew
     - 34.6 ps, 19.1 ps, 38.8 ps
     - 24.8 ps, 11.9 ps, 41.4 ps
   * - Mutants
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
   * - Coverage
     - 194 of 194 lines, 56 of 56 branches
     - 194 of 194 lines, 56 of 56 branches
   * - Synthesized cells, placed cells
     - 18,621, 21,185
     - 18,621, 21,163 (216 spares among them)
   * - Wire length
     - 191,923 um
     - 191,639 um
   * - DRC and router violations
     - 0, 0
     - 0, 0 (36 of 70 windows)
   * - Die area (goal 5,941 um2)
     - 5,940.7 um2
     - 5,940.7 um2

Top figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (top-28)
     - Release 1.2 (top-32)
   * - Setup, worst over modes and corners
     - +18.3 ps
     - +7.5 ps (func SS, ``u_settings.cfg_threshold[5]`` to the tile
       pin of ``g_tile[9]``)
   * - Hold, worst
     - +7.5 ps
     - +7.2 ps (FF)
   * - Worst shift setup (SS)
     - +471.6 ps
     - +469.5 ps
   * - Static drop, VDD and VSS (limit 2.5%)
     - 1.247%, 1.195%
     - 1.246%, 1.194%, at the history banks of copy 0 (an estimate)
   * - Power at the workload (TT)
     - 386.9 mW
     - 391.9 mW, an estimate (SRAMs and tiles from their views)
   * - Goals
     - 2.991 pixels a cycle, latency 24, spread 0, 133,828 um2
     - 2.991 pixels a cycle, latency 24, spread 0, 133,828 um2
   * - Mutants
     - 26 of 30, control 18 of 20
     - 26 of 30, control 18 of 20 (survivors 1, 2, 9, 19 and control
       91, 95, as listed)
   * - Coverage
     - 2,605 of 2,611 lines, 820 of 824 branches
     - 2,611 of 2,615 lines (99.85%), 822 of 825 branches (99.64%)
   * - Clock skew, port skew, clock slew
     - 26.8 ps, 12.1 ps, 28.8 ps
     - 25.9 ps, 13.2 ps, 31.6 ps
   * - Synthesized cells, placed cells
     - 64,912, 90,453
     - 65,097, 92,868 (900 spares among them)
   * - Wire length
     - 1,488,171 um
     - 1,487,462 um
   * - DRC and router violations
     - 0, 0
     - 0, 0 (280 of 1,400 windows, 195,852 markers in the 15 rules
       that sign-off does not judge)
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24, every run reading ``REVISION`` as 0x01020000 in the
       synthesized and final netlists

The top's setup margin fell from +18.3 to +7.5 ps. Its worst path now
runs from the settings register into tile 9's threshold pin, timed on
the tile's Liberty view, where the flow's own report read +16.6 ps on the
same layout.

Verdict lines
-------------

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 6074 s
           note: the deck ran on 280 of the die's 1400 windows; --seed draws others
           note: 195852 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS karshi_fru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, SS and FF, func and shift
     - PASS: setup +6.8 ps (func SS), hold +7.6 ps (FF), 346,848 cells
   * - Flow slack (``make check-slack``)
     - PASS: tile placed +23.3 / +26.4 ps and final +18.5 / +8.5 ps, top
       placed +18.0 / +17.9 ps and final +16.6 / +7.6 ps
   * - Floorplan and scan targets, both levels
     - PASS: tile 92.448 x 64.260 um, 1.439:1, 65.2%, SLVT 5.4%, 12
       spare groups (1.03%), farthest free point 26.7 um. Die 490.752 x
       272.700 um, 1.800:1, channels 11.96 to 12.00 um, SLVT 6.3%, 50
       spare groups (0.98%), farthest free point 63.6 um. No group on a
       congested GCell. The check fails, as it must, on the tile with
       group e4 taken out
   * - Scan flush
     - PASS: 0 of 2 tile chains and 0 of 16 top chains failed; 24 and 100
       spare flops off the chains
   * - Four-state reset
     - PASS on the RTL and both netlists
   * - Equivalence of the final netlists
     - PASS: tile in 6 s, top in 22 s
   * - Register-file timing
     - PASS: worst setup +20.2 ps (read, func SS), worst hold +32.6 ps
       (bypass, func FF)
   * - Static drop split at an activity of 0.2
     - PASS: tile 0.370%, top 1.719%, stacked 0.756%
   * - Clock trees
     - FAIL, as listed. Tile at SS: insertion 151.1 to 177.6 ps (148.1).
       Top ``clk`` at SS: insertion 334.6 to 379.6 ps and 387.2 ps to the
       tiles' registers (296.3), skew 45.0 ps (37.0), slew 80.7 ps
       (74.1), tiles +26.2 ps from the top's mean (20.0); at FF skew
       37.1 ps and slew 74.2 ps. Tile skew and slew and ``pclk`` pass
   * - Hand-off views and their checks
     - PASS at both levels
