Releases
========

Release 1.3
-----------

Release 1.3 is the commit that added this section and the README's
release result (tag ``release-1.3``), the RTL frozen at ``d1efe2a`` with
the layouts of tile-28 and top-35. Its logic is that of ``5fd8a22``, on
which the layouts were made and whose figures were recorded at
``1ae443e`` (``recording_5fd8a22.rst``), and ``d1efe2a`` changes only
simulation code (``flush_assertions.rst``). The runs were made in a fresh
clone of ``16ced97`` with its ``build`` link on an empty folder, so every
result below comes from committed files and the installed tools, at 4
threads. The commits after ``16ced97`` up to the release commit change
documents and run records only, so ``rtl/``, ``tests/``,
``constraints/``, the layout's stage scripts and settings,
``design.json`` and the locked limits are those of ``16ced97``.

Both levels give SIGNOFF PASS in their ``--release`` runs, with every
recorded figure matched. The design is still not signed off in full: the
project's own clock-tree check fails at both levels on insertion at SS,
and at the top also on skew and the tiles' offset, as on the recorded
build (``signoff/pending``).

Commands and times
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Command
     - Time
     - Result
   * - ``make -k tile top own-checks handoff``
     - 17 min 20 s
     - Both levels from RTL to GDS, ECO and shift-mode stages included;
       own checks and hand-off views, exit 2 only from the listed
       clock-tree check
   * - ``make -k signoff SIGNOFF_FLAGS=--release``, the tile's run
     - about 23 min
     - SIGNOFF PASS: 27 passed, ``record`` 17 of 17
   * - The same command, the top's run
     - 106 min 47 s
     - SIGNOFF PASS: 29 passed, ``levels`` and ``record`` 25 of 25 among
       them
   * - The same command, own checks and hand-off views after the runs
     - a few minutes
     - As in the first line

The whole second command took 135 min 44 s, and found nothing left to
build. The top's run read setup +7.4 ps, hold +7.6 ps and 388.17 mW, and
the tile's +21.3 ps, +8.1 ps and 6.734 mW, as recorded. The clean
build's synthesized and final netlists, DEF and SPEF files and the
tile's abstract are byte for byte those of the recorded build. ``signoff
lock`` in the repository's own checkout gives LOCK PASS.

An earlier attempt, in a clone of ``72219ac`` moved to ``1ae443e``, did
not give a release result: its tile run was stopped after its first
groups, so the top's run there found no run that had judged the tile's
GDS (``levels``) and counted no tile power (307.36 mW against the
recorded 388.17, ``record``), while its 27 other checks passed.

Release 1.2
-----------

Release 1.2 is commit ``77bd5ec`` (tag ``release-1.2``), the RTL frozen
at ``147e058`` with the
layouts of tile-28 and top-32. Its runs were made in a fresh clone of
commit ``348bdaa``, which holds the recorded figures, with its ``build``
link on an empty folder, so every result below comes from committed files
and the installed tools, at 4 threads. The commits after ``348bdaa`` up to
the release commit change documents, the metal-only change procedure
(``doc/eco.rst``, ``flow/metal_eco.tcl``, ``mk/eco.mk``), which no build
of the release runs, and the split of each level's sign-off configuration
into its own file and a shared include, whose merged content is the same.
``rtl/``, ``constraints/``, the layout's stage scripts and settings,
``design.json`` and the locked limits are those of ``348bdaa``.

Both levels give SIGNOFF PASS in their ``--release`` runs, with every
recorded figure matched. The design is still not signed off in full: the
project's own clock-tree check fails at both levels on insertion at SS,
and at the top also on skew, slew and the tiles' offset, as on the
recorded build (``signoff/pending``).

Commands and times
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Command
     - Time
     - Result
   * - ``make -k tile top own-checks handoff``
     - 11 min 30 s
     - Both levels from RTL to GDS, ECO stage included; own checks and
       hand-off views (below)
   * - ``make -k signoff SIGNOFF_FLAGS=--release``
     - 119 min 32 s
     - Nothing rebuilt. The tile's and then the top's ``--release`` runs,
       the own checks and the hand-off views once more; exit 2 only from
       the listed clock-tree check
   * - of which ``signoff run signoff/fru_tile.toml -j 4 --release``
     - 17 min 52 s
     - SIGNOFF PASS, 27 checks, ``record`` 17 of 17
   * - of which ``signoff run signoff/karshi_fru.toml -j 4 --release``
     - 98 min 29 s
     - SIGNOFF PASS, 29 checks, ``record`` 25 of 25

The clone has no lock folder beside it, so ``lock`` was not applicable in
its two runs; ``signoff lock`` in the repository's own checkout gives LOCK
PASS. The clean build's synthesized and final netlists, DEF and SPEF
files and the tile's abstract are byte for byte those of the recorded
build, and its GDS files hold the same geometry (KLayout LayoutDiff).

Verdict lines
~~~~~~~~~~~~~

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fru_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 5908 s
           note: the deck ran on 280 of the die's 1400 windows; --seed draws others
           note: 195852 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS karshi_fru: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks on the clean build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks gave the results of the recorded build
(``recording_147e058.rst``): flat timing +6.8 / +7.6 ps, flow slack,
floorplan and scan targets with the spare groups, scan flush of 2 and 16
chains, four-state reset, equivalence of both final netlists,
register-file timing, drop split 0.370% / 1.719% / 0.756%, and the
hand-off views all pass, and the clock-tree check fails as listed.

Not run in the release
~~~~~~~~~~~~~~~~~~~~~~

``make bench`` (all 19 runs, both simulators) and ``make ci`` are not
part of ``make signoff``. ``make bench`` ran on the frozen RTL with 18 of
19 runs passing and ``edges`` the listed miss (``bench_1_2.rst``).


Release 1.1
-----------

Release 1.1 is commit ``a737fea``, the RTL frozen at ``96f94e7`` with the
layouts of tile-23 and top-28. Its runs were made in a fresh clone of
that commit whose ``build`` link pointed to an empty folder, so every
result below comes from committed files and the installed tools, at 4
threads. The recorded figures that the ``--release`` runs compare with
come from the recording runs of the same layouts
(``recording_96f94e7.rst``) and stand in ``runs/signoff.csv``.

Both levels give SIGNOFF PASS in their ``--release`` runs, with every
recorded figure matched. The design is still not signed off in full: the
project's own clock-tree check fails at both levels on insertion at SS,
as it did on the recorded build, and ``signoff/pending`` lists it.

Commands and times
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Command
     - Time
     - Result
   * - ``make -k tile top own-checks handoff``
     - 12 min 3 s
     - Both levels from RTL to GDS, ECO stage included; own checks and
       hand-off views (below)
   * - ``make -k signoff SIGNOFF_FLAGS=--release``
     - 114 min 35 s
     - Nothing rebuilt. The tile's and then the top's ``--release`` runs,
       the own checks and the hand-off views once more, with the same
       results
   * - of which ``signoff run signoff/fru_tile.toml -j 4 --release``
     - 16 min 54 s
     - SIGNOFF PASS, 27 checks, ``record`` 17 of 17
   * - of which ``signoff run signoff/karshi_fru.toml -j 4 --release``
     - 94 min 40 s
     - SIGNOFF PASS, 29 checks, ``record`` 25 of 25
   * - ``signoff lock`` in the repository's own checkout
     - 1 s
     - LOCK PASS

The clone has no lock folder beside it, so ``lock`` was not applicable in
its two runs, and ``signoff lock`` in the repository's own checkout,
whose locked files are those of ``a737fea``, compared them instead. The
clean build's synthesized and final netlists, DEF and SPEF files are
byte for byte those of the recorded build, and so are its hand-off
views but the GDS files, which hold the same geometry (KLayout
LayoutDiff) and differ only in the date stamp of the GDS header.

Verdict lines
~~~~~~~~~~~~~

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fru_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 5675 s
           note: the deck ran on 280 of the die's 1400 windows; --seed draws others
           note: 194652 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS karshi_fru: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
~~~~~~~

The ``--release`` runs read the same figures as the recording runs.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Tile
     - Top
   * - Setup, worst over modes and corners
     - +23.8 ps
     - +18.3 ps (func, SS, the broadcast to tile 5)
   * - Hold, worst
     - +9.6 ps
     - +7.5 ps
   * - Static drop, worst rail
     - 0.209% (1.46 mV)
     - 1.247% (8.73 mV), an estimate
   * - Power at the workload (TT)
     - 6.573 mW
     - 386.9 mW, an estimate (SRAMs and tiles from their views)
   * - Clock skew, port skew, clock slew
     - 34.6 ps, 19.1 ps, 38.8 ps
     - 26.8 ps, 12.1 ps, 28.8 ps
   * - Goals
     - die area 5,940.7 um2 (at most 5,941)
     - 2.991 pixels a cycle, latency 24, spread 0, die area 133,828 um2
       (at most 133,830)
   * - Mutants
     - 30 of 30, control 20 of 20
     - 26 of 30, control 18 of 20
   * - Coverage
     - 100% of lines and branches
     - 99.8% of lines, 99.5% of branches
   * - Synthesized cells, placed cells
     - 18,621, 21,185
     - 64,912, 90,453
   * - DRC and router violations
     - 0, 0
     - 0, 0

Own checks on the clean build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, SS and FF, func and shift
     - PASS: setup +4.7 ps (func SS), hold +7.7 ps (FF)
   * - Flow slack (``make check-slack``)
     - PASS: tile placed +16.4 / +27.5 ps and final +20.4 / +9.8 ps, top
       placed +22.0 / +24.0 ps and final +28.4 / +7.7 ps
   * - Floorplan and scan targets, both levels
     - PASS: tile 92.448 x 64.260 um, 1.439:1, 64.8%, SLVT 5.4%. Die
       490.752 x 272.700 um, 1.800:1, channels 11.96 to 12.00 um, SLVT
       6.7%
   * - Scan flush
     - PASS: 0 of 2 tile chains and 0 of 16 top chains failed
   * - Four-state reset, RTL and netlists
     - PASS: no control output unknown after reset
   * - Equivalence of the final netlists with the RTL
     - PASS: tile in 5 s, top in 19 s
   * - Register-file timing
     - PASS: worst setup +20.6 ps (bypass, func SS), worst hold +29.5 ps
       (bypass, func FF)
   * - Static drop split at an activity of 0.2
     - PASS: tile 0.394%, top 1.611%, stacked 0.784%
   * - Clock trees
     - FAIL at both levels on insertion at SS, as listed: tile 150.8 to
       187.3 ps (148.1), top ``clk`` 327.7 to 358.8 ps and 377.0 ps to
       the tiles' registers (296.3). Skew, slew, ``pclk`` and every FF
       target pass
   * - Hand-off views and their checks
     - PASS at both levels: LEF and GDS agree, pins on their edges,
       supplies and blockages as given, every port in each Liberty view,
       every SDC object found on the final netlist

Not run in the release
~~~~~~~~~~~~~~~~~~~~~~

The directed testbench runs beyond the design bench (``make bench``) and
``make ci`` are not part of ``make signoff``. ``make bench`` ran at
``6484dae``, whose RTL is the release's, with 17 of 18 runs passing and
``edges`` the listed miss (``doc/results.rst``). CI runs them on every
commit after the release, which change documents and records only.

Release 1.0
-----------

Release 1.0 is commit ``f9987fa``, the RTL frozen at ``0335b82`` with the
layouts of tile-8 and top-23. Its runs were made in a fresh clone of that
commit whose ``build`` link pointed to an empty folder, so every result
below comes from committed files and the installed tools, at 4 threads.
The recorded figures that the ``--release`` runs compare with come from
the recording runs of the same layouts (``recording_0335b82.rst``) and
stand in ``runs/signoff.csv``.

Both levels give SIGNOFF PASS in their ``--release`` runs. The design is
still not signed off: the project's own clock-tree check fails at both
levels, as it did on the recorded build, and ``signoff/pending`` lists it
with the placed top's setup miss.

Commands and times
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Command
     - Time
     - Result
   * - ``make -k tile top own-checks handoff``
     - 12 min 18 s
     - Both levels from RTL to GDS, ECO stage included; own checks and
       hand-off views (below)
   * - ``make -k signoff SIGNOFF_FLAGS=--release``
     - 121 min 59 s
     - Nothing rebuilt. The tile's and then the top's ``--release`` runs,
       the own checks and the hand-off views once more, with the same
       results
   * - of which ``signoff run signoff/fru_tile.toml -j 4 --release``
     - 17 min 23 s
     - SIGNOFF PASS, 26 checks, ``record`` 17 of 17
   * - of which ``signoff run signoff/karshi_fru.toml -j 4 --release``
     - 101 min 14 s
     - SIGNOFF PASS, 29 checks, ``record`` 25 of 25
   * - ``signoff lock`` in the repository's own checkout
     - 1 s
     - LOCK PASS, 0 of 2 locked files missing or changed

The clone has no lock folder beside it, so ``lock`` was not applicable in
its two runs; ``signoff lock`` in the repository's own checkout, whose
locked files are those of ``f9987fa``, compared them instead. The clean
build's final netlists, DEF and SPEF files are byte for byte those of the
recorded build, and its GDS files hold the same geometry (they differ
only in the date stamp of the GDS header).

Verdict lines
~~~~~~~~~~~~~

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fru_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

   PASS  drc          3 of 3 items passed, 6073 s
           note: the deck ran on 280 of the die's 1400 windows; --seed draws others
           note: 190113 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS karshi_fru: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
~~~~~~~

The ``--release`` runs read the same figures as the recording runs.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Tile
     - Top
   * - Setup, worst over modes and corners
     - +21.7 ps
     - +5.5 ps (func, SS, in the delivery plan)
   * - Hold, worst
     - +8.9 ps
     - +7.0 ps
   * - Static drop, worst rail
     - 0.278% (1.94 mV)
     - 1.456% (10.19 mV), an estimate
   * - Power at the workload (TT)
     - 5.724 mW
     - 440.4 mW, an estimate (SRAMs and tiles from their views)
   * - Clock skew, port skew, clock slew
     - 56.4 ps, 19.4 ps, 45.6 ps
     - 43.1 ps, 21.3 ps, 32.5 ps
   * - Goals
     -
     - 2.991 pixels a cycle, latency 24, spread 0
   * - Mutants
     - 30 of 30, control 20 of 20
     - 26 of 30, control 18 of 20
   * - Coverage
     - 100% of lines and branches
     - 99.8% of lines, 99.5% of branches
   * - Synthesized cells, placed cells
     - 17,979, 21,046
     - 64,337, 127,832
   * - DRC and router violations
     - 0, 0
     - 0, 0

Own checks on the clean build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, SS and FF, func and shift
     - PASS: setup +0.4 ps (func SS), hold +7.1 ps (FF)
   * - Flow slack (``make check-slack``)
     - PASS, with the placed top's -22.5 ps listed in ``signoff/pending``.
       Tile placed +17.8 / +28.0 ps, final +18.6 / +9.2 ps. Top final
       +0.4 / +7.1 ps
   * - Floorplan and scan targets, both levels
     - PASS: tile 92.448 x 64.260 um, 1.439:1, 63.8%, SLVT 9.1%. Die
       490.752 x 272.700 um, 1.800:1, channels 11.96 to 12.00 um, SLVT
       26.1%
   * - Scan flush
     - PASS: 0 of 2 tile chains and 0 of 16 top chains failed
   * - Four-state reset, RTL and netlists
     - PASS: no control output unknown after reset
   * - Equivalence of the final netlists with the RTL
     - PASS: tile in 6 s, top in 21 s
   * - Register-file timing
     - PASS: worst setup +31.3 ps (read, func SS), worst hold +35.6 ps
       (read out, func FF)
   * - Static drop split at an activity of 0.2
     - PASS: tile 0.483%, top 1.772%, stacked 0.921%
   * - Clock trees
     - FAIL at both levels, as listed: tile insertion 150.9 to 211.2 ps,
       skew 60.3 ps, slew 74.7 ps at SS. Top ``clk`` insertion 345.4 to
       393.4 ps, skew 48.0 ps, tile registers 22.9 ps early. ``pclk``
       passes
   * - Hand-off views and their checks
     - PASS at both levels: LEF and GDS agree, pins on their edges,
       supplies and blockages as given, every port in each Liberty view,
       every SDC object found on the final netlist

Not run in the release
~~~~~~~~~~~~~~~~~~~~~~

The directed testbench runs beyond the design bench (``make bench``) and
``make ci`` are not part of ``make signoff``. They run in CI, also on the
commits after the release, which change documents, records and the
simulation set-up but no RTL, constraint or layout file. ``.ci/run`` at
commit ``052f91c``, in a fresh clone with an empty build folder and an
empty ``HOME``, passed its 24 checks in 26 min 32 s, and its flow
rebuilt both levels' final netlists, DEF and SPEF files byte for byte
as in this release.
