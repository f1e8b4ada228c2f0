Recording runs of release 1.1
=============================

These are the recording runs of the layouts of the RTL frozen at
``96f94e7`` (tile-23 and top-28), made in the order that ``make signoff``
gives: the tile's whole run, then the top's, each with ``--record``. The
build was made from the files of commit ``6c3e0b8`` with 4 threads, and
``make tile top`` in the repository's own checkout found nothing to
rebuild before the runs. The new figures replace release 1.0's in
``runs/signoff.csv``. The release runs that compare with them are in
``release.rst``.

Both levels give SIGNOFF PASS. The project's own clock-tree check still
misses its insertion targets at SS at both levels (``signoff/pending``),
so the design is not signed off in full.

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - Command
     - Time
     - Result
   * - ``make signoff-tile SIGNOFF_FLAGS=--record``
     - 17 min 1 s
     - SIGNOFF PASS, 27 checks, 15 figures written
   * - ``make signoff-top SIGNOFF_FLAGS=--record``
     - 94 min 40 s
     - SIGNOFF PASS, 29 checks, 23 figures written
   * - ``make -k own-checks handoff``, after both runs
     - 3 min 23 s
     - Every own check passes but the clock-tree check, which is listed
       in ``signoff/pending``

Tile figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (tile-8)
     - Release 1.1 (tile-23)
   * - Setup, worst over modes and corners
     - +21.7 ps
     - +23.8 ps (func SS, ``u_filter.right_weight[0]`` to
       ``u_filter.g_channel[1].bottom_right_part[14]``)
   * - Hold, worst
     - +8.9 ps
     - +9.6 ps (FF, a scan path in the filter)
   * - Static drop, VDD and VSS (limit 0.5%)
     - 0.275%, 0.278%
     - 0.177%, 0.209% (1.46 mV at ``clkbuf_leaf_37_clk``)
   * - Power at the workload replay (TT)
     - 5.724 mW
     - 6.573 mW, of which 2.076 mW in the clock network and 0.047 mW
       leakage
   * - Clock skew, port skew, clock slew
     - 56.4 ps, 19.4 ps, 45.6 ps
     - 34.6 ps, 19.1 ps, 38.8 ps
   * - Mutants
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
   * - Coverage
     - 100% of lines and branches
     - 100% (194 of 194 lines, 56 of 56 branches)
   * - Synthesized cells, placed cells
     - 17,979, 21,046
     - 18,621, 21,185
   * - Wire length
     - 200,698 um
     - 191,923 um
   * - DRC and router violations
     - 0, 0
     - 0, 0 (36 of 70 windows)

Top figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (top-23)
     - Release 1.1 (top-28)
   * - Setup, worst over modes and corners
     - +5.5 ps (func SS, in the delivery plan)
     - +18.3 ps (func SS, ``u_ingest.bcast_data[82]`` to the
       ``bcast_data[82]`` pin of ``g_tile[5]``)
   * - Hold, worst
     - +7.0 ps
     - +7.5 ps (FF, a scan path in the ingest)
   * - Worst shift setup (SS)
     - +447.2 ps
     - +471.6 ps
   * - Static drop, VDD and VSS (limit 2.5%)
     - 1.431%, 1.456%
     - 1.247%, 1.195%, at the history banks of copy 0 (an estimate)
   * - Power at the workload (TT)
     - 440.4 mW
     - 386.9 mW, an estimate (SRAMs and tiles from their views)
   * - Goals
     - 2.991 pixels a cycle, latency 24, spread 0
     - 2.991 pixels a cycle, latency 24, spread 0, die area
       133,828 um2 (goal 133,830)
   * - Mutants
     - 26 of 30, control 18 of 20
     - 26 of 30, control 18 of 20 (survivors 1, 2, 9, 19 and control
       91, 95, as listed)
   * - Coverage
     - 99.8% of lines, 99.5% of branches
     - 2,605 of 2,611 lines (99.77%), 820 of 824 branches (99.51%)
   * - Clock skew, port skew, clock slew
     - 43.1 ps, 21.3 ps, 32.5 ps
     - 26.8 ps, 12.1 ps, 28.8 ps
   * - Synthesized cells, placed cells
     - 64,337, 127,832
     - 64,912, 90,453
   * - Wire length
     - 1,673,620 um
     - 1,488,171 um
   * - DRC and router violations
     - 0, 0
     - 0, 0 (280 of 1,400 windows, 194,652 markers in the 15 rules
       that sign-off does not judge)

The worst setup path is now the broadcast from the ingest to tile 5,
timed against the tile's Liberty view, where release 1.0's was inside
the delivery plan. The tile's die-area goal (5,941 um2) holds with
5,940.7 um2.

Verdict lines
-------------

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 5675 s
           note: the deck ran on 280 of the die's 1400 windows; --seed draws others
           note: 194652 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS karshi_fru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the same build
----------------------------

The hand-off views of the top and the top's drop split had last been
made on an earlier ECO of top-28, so ``make -k own-checks handoff`` ran
again on this build after the two sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, SS and FF, func and shift
     - PASS: setup +4.7 ps (func SS), hold +7.7 ps (FF), 344,697 cells
   * - Flow slack (``make check-slack``)
     - PASS: tile placed +16.4 / +27.5 ps and final +20.4 / +9.8 ps, top
       placed +22.0 / +24.0 ps and final +28.4 / +7.7 ps
   * - Floorplan and scan targets, both levels
     - PASS: tile 92.448 x 64.260 um, 1.439:1, 64.8%, SLVT 5.4%. Die
       490.752 x 272.700 um, 1.800:1, channels 11.96 to 12.00 um, SLVT
       6.7%
   * - Scan flush
     - PASS: 0 of 2 tile chains and 0 of 16 top chains failed
   * - Four-state reset
     - PASS on the RTL and both netlists
   * - Equivalence of the final netlists
     - PASS: tile in 6 s, top in 19 s
   * - Register-file timing
     - PASS: worst setup +20.6 ps (bypass, func SS), worst hold +29.5 ps
       (bypass, func FF)
   * - Static drop split at an activity of 0.2
     - PASS: tile 0.394%, top 1.611%, stacked 0.784%
   * - Clock trees
     - FAIL at both levels on insertion at SS, as listed: tile 150.8 to
       187.3 ps (148.1), top ``clk`` 327.7 to 358.8 ps and 377.0 ps to
       the tiles' registers (296.3). Skew, slew and every FF target pass
   * - Hand-off views and their checks
     - PASS at both levels
