Release run of commit ed867ed
=============================

This is the run from a clean checkout that the release procedure asks
for, on commit ``ed867ed`` (RTL frozen at ``d644382``). It was made in a
fresh clone with an empty build folder, so every result below comes from
committed files and the installed tools.

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - Command
     - Time
     - Result
   * - ``make -k signoff SIGNOFF_FLAGS="--release --record"``
     - 8 min 18 s
     - Both levels rebuilt from RTL to GDS, ECO stage included, own
       checks and hand-off views; the sign-off steps refused (below)
   * - ``signoff run signoff/karshi_fru.toml --out build/signoff/karshi_fru -j 4 --record``
     - 76 min 28 s
     - SIGNOFF FAIL, on ``levels`` alone, with ``goals`` open
   * - ``signoff run signoff/fru_tile.toml --out build/signoff/fru_tile -j 4 --record``
     - 10 min 41 s
     - SIGNOFF PASS, 25 checks
   * - ``signoff run signoff/karshi_fru.toml --only levels --out build/signoff/karshi_fru_levels -j 4``
     - 20 s
     - ``levels`` passes (SIGNOFF PARTIAL)
   * - ``signoff run signoff/fru_tile.toml --release --out build/signoff/fru_tile_release -j 4``
     - 10 min 16 s
     - SIGNOFF PASS, 26 checks, ``record`` 17 of 17 against the
       recorded figures

The sign-off command does not take ``--release`` together with
``--record``::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release therefore needs a recording run of each level first, the
committed ``runs/signoff.csv`` from it, and then ``signoff run --release``
on each level. The recording runs were made, in the wrong order for the
top (below). The tile's release run followed and passed; no
``--release`` run was made of the top.

The top's whole run came first, and its ``levels`` check failed because
no run of the tile had yet judged the tile GDS of this build::

   FAIL  levels       0 of 1 items passed, 0 s
           fail fru_tile: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_pixels_per_cycle: 2.979 (at least 2.99) [open: ...]
   SIGNOFF FAIL karshi_fru (not signed off): 26 passed; failed: levels; open: goals; ...

Every other check of the top passed: size, structure, design, crossings,
equiv, placement, bench (16 runs), coverage (lines 2,291 of 2,291,
branches 697 of 697), lvs, rtl, electrical, parasitics, slack, corners,
grid, power, ir, macros, gatesim, constrained, exceptions, clocks, sdc,
routing, mutants and drc. ``lock`` is not applicable in the clone, which
has no lock folder beside it.

Top figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup, worst over modes and corners
     - +10.0 ps (func, SS), ``u_history.u_window.beat_user[6]`` to
       ``u_history.bank_waddr[4]``
   * - Hold, worst
     - +7.4 ps (func and shift, FF), a scan path in ``u_ingest.u_check``
   * - Static drop
     - VDD 2.396%, VSS 2.269% (limit 2.5), worst at (242.3, 20.3) um
       beside the middle history strips
   * - Power at the workload (TT)
     - 361.5 mW, the tiles taken from their Liberty views
   * - Mutants
     - 27 of 30 (bar 85%), control 19 of 20 (bar 70%); survivors 2, 7
       and 16, control 98
   * - Clock slew, port skew
     - 46.5 ps at the registers (limit 60); 11.0 ps at the ``clk`` port
       registers (37.0)
   * - DRC
     - 258 rules on 220 of the die's 1,100 windows, no judged marker
   * - Synthesized cells
     - 58,776

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, SS and FF, func and shift
     - PASS: setup +5.1 ps, hold +7.8 ps worst
   * - Flow slack (``make check-slack``)
     - PASS: tile +26.3 / +7.9 ps, top +5.1 / +7.8 ps
   * - Floorplan and scan targets, both levels
     - PASS: die 438.480 x 243.540 um, 1.800:1, channels 11.99 to
       12.00 um; tile 78.192 x 54.540 um, 1.434:1, 64.3%; SLVT 10.4% in
       the tile and 21.3% in the top
   * - Scan flush
     - PASS: 0 of 2 tile chains and 0 of 16 top chains failed
   * - Four-state reset
     - PASS on the RTL and both netlists
   * - Equivalence of the final netlists
     - PASS: tile in 6 s, top in 17 s
   * - Register-file timing
     - PASS: worst setup +35.0 ps (read, func SS), worst hold +30.6 ps
       (bypass, func FF)
   * - Hand-off views and their checks
     - PASS, both levels
   * - Static drop split (own, activity 0.2)
     - FAIL: tile 0.416% passes, top 2.659% against 2.5%
   * - Clock trees (own targets)
     - FAIL at SS: tile insertion 169.7 ps (148.1); top ``clk``
       insertion 385.8 ps (296.3), skew 58.8 ps (37.0), slew 75.7 ps
       (74.1); ``pclk`` passes

The two own misses stand in ``signoff/pending``.

Tile figures
------------

The tile's run passed every check: setup +30.4 ps (func, SS, in the
filter), hold +7.7 ps (FF, ``task_hist`` to the texel registers), drop
0.271% VDD and 0.204% VSS, 4.465 mW at TT on the replay of tile 0's
inputs from the top-level ``workload`` run, mutants 30 of 30 and control
20 of 20 from its own bench, coverage 183 of 183 lines and 65 of 65
branches, drc and lvs. After it, ``signoff run signoff/karshi_fru.toml
--only levels`` passed on the same build (``PASS  levels  1 of 1``), which
leaves ``goals`` as the top's only miss over its two runs.
