Power and area recovery: release 1.0 and release 1.1
====================================================

Release 1.1 takes power and area out of release 1.0, which is commit
``f9987fa`` with the layouts tile-8 and top-23. This record keeps one
table of the figures that the recovery work is judged by. Its first
column is release 1.0, read from the release build and its ``--release``
sign-off runs (``release.rst``). Every later run adds a column to the
table and a short section below it.

How the figures are made
------------------------

Both reports read a build folder and a sign-off output folder and change
nothing in either, so they can run on any kept build:

.. code-block:: text

   make reports BUILD=<build folder> SIGNOFF_OUT=<sign-off output folder>
   make report-power LEVEL=karshi_fru BUILD=...   # one level only
   make report-cases                               # the scripts' bad inputs

``scripts/power_groups.py`` splits the power table of sign-off's
``power`` check into groups and fails unless the groups add up to
sign-off's total within 0.1 mW. The clock network is what sign-off
itself counts as clock (tree buffers, the SRAM clock buffers and the
clock gates), and the registers are its sequential cells. Repair buffers
are buffers and inverters whose names are not in the synthesized
netlist, outside the clock network, and logic is every other standard
cell. Sign-off counts each tile with the power of the tile's own run
(5.724 mW) and each SRAM with its Liberty power plus the 6 mW that
``signoff/karshi_fru.limits.toml`` states for it, and the script does the
same. Leakage by flavour goes by the cell name's suffix over the standard
cells, taps and fill aside.

``scripts/repair_buffers.py`` compares the synthesized netlist with the
final database, finds the stage whose database first holds each added
buffer and follows its tree to the root driver and the loads. The cause
comes from the name that the repair command gave the buffer and the
stage that added it, and the net group from the units, tile pins and
SRAM pins at the two ends of the tree. It fails unless the final count
minus the synthesized count equals the added buffers minus the removed
synthesized ones. A buffer that no rule fits is counted as unclassified.

The clock-tree figures are those of ``make check-clock-tree``. Cells are
standard cells without taps and fill: synthesized from the netlist,
placed from the database after detailed placement, final from the routed
database (sign-off's ``placed_cells``).

Baseline
--------

Power is at TT with the ``workload`` activity, dynamic / leakage in mW.
Buffer counts are given as top / tile, for one tile. Cell counts in the
first column's labels are release 1.0's, and release 1.1's stand beside
its figures. The second column was read from the layouts tile-23 and
top-28 (files of commit ``6c3e0b8``) with sign-off's ``power``,
``slack`` and ``electrical`` checks run alone, before any whole run. The
whole recording runs (``recording_96f94e7.rst``) and the release runs of
release 1.1 (``release.rst``) gave the same power, slack and drop
figures, and the release build's netlists and parasitics are byte for
byte those that the column was read from.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (tile-8, top-23)
     - 1.1 (tile-23, top-28)
   * - Top power, total
     - 440.415 (291.983 dynamic, 4.433 leakage, 144.000 stated for the
       SRAMs), an estimate
     - 386.894 (239.049 dynamic, 3.845 leakage, 144.000 stated for the
       SRAMs), an estimate
   * - Top clock network (2,506 cells)
     - 14.492 / 0.089
     - 13.732 / 0.092 (2,184 cells)
   * - Top registers (19,730)
     - 20.165 / 0.059
     - 21.452 / 0.042 (19,729)
   * - Top logic (46,439)
     - 6.306 / 0.102
     - 9.584 / 0.038 (45,948)
   * - Top repair buffers (59,157)
     - 36.912 / 0.418
     - 18.490 / 0.017 (22,592)
   * - fakeram_256x64 (8), Liberty power and stated power
     - 29.287 / 1.031, and 48.000 stated
     - 8.143 / 1.031, and 48.000 stated
   * - fakeregfile_128x64 (16), Liberty power and stated power
     - 116.804 / 2.062, and 96.000 stated
     - 89.332 / 2.062, and 96.000 stated
   * - Tiles (12, each from the tile's own run)
     - 68.016 / 0.672
     - 78.317 / 0.562
   * - Tile power, total
     - 5.724 (5.668 dynamic, 0.056 leakage)
     - 6.573 (6.527 dynamic, 0.047 leakage)
   * - Tile clock network (328 cells)
     - 1.039 / 0.020
     - 2.052 / 0.025 (348 cells)
   * - Tile registers (4,196)
     - 1.948 / 0.006
     - 1.968 / 0.006 (4,196)
   * - Tile logic (13,546)
     - 1.600 / 0.011
     - 1.616 / 0.007 (14,083)
   * - Tile repair buffers (2,976)
     - 1.082 / 0.019
     - 0.889 / 0.008 (2,558)
   * - Top leakage RVT / LVT / SLVT, uW (cells)
     - 12.0 (76,406) / 20.5 (18,017) / 634.6 (33,409)
     - 10.1 (67,747) / 19.2 (16,677) / 159.9 (6,029)
   * - Tile leakage RVT / LVT / SLVT, uW (cells)
     - 2.2 (15,573) / 5.2 (3,555) / 48.6 (1,918)
     - 2.5 (16,683) / 4.4 (3,348) / 40.0 (1,154)
   * - SLVT share of cells, top / tile (limit 32%)
     - 26.1% / 9.1%
     - 6.7% / 5.4%
   * - Top cells, synthesized / placed / final
     - 64,337 / 104,946 / 127,832
     - 64,912 / 83,664 / 90,453
   * - Tile cells, synthesized / placed / final
     - 17,979 / 19,819 / 21,046
     - 18,621 / 20,389 / 21,185
   * - Standard-cell area, top / tile (um2)
     - 18,374.3 / 3,552.7
     - 14,370.5 / 3,611.2
   * - Die area, top / tile (um2)
     - 133,828.1 (490.752 x 272.700) / 5,940.7 (92.448 x 64.260)
     - 133,828.1 (490.752 x 272.700) / 5,940.7 (92.448 x 64.260)
   * - Added buffers, all classes (area, um2)
     - 61,413 / 3,255 (6,093.5 / 365.3)
     - 24,486 / 2,761 (2,119.4 / 303.1)
   * - Timing-driven global placement
     - 26,832 / 1,401
     - 11,216 / 1,067
   * - Repair after global route
     - 19,771 / 14
     - 1,284 / 8
   * - Hold, functional
     - 5,995 / 28
     - 4,177 / 181
   * - Hold, shift paths
     - 653 / 900
     - 328 / 429
   * - Clock tree
     - 2,256 / 279
     - 1,894 / 203
   * - Setup repair at placement and behind the tree
     - 3,755 / 0
     - 3,932 / 249
   * - Long-wire repeaters at placement and behind the tree
     - 1,151 / 0
     - 718 / 0
   * - Port buffers
     - 708 / 622
     - 807 / 622
   * - Rebuilt logic
     - 261 / 11
     - 82 / 2
   * - Fan-out trees at placement and behind the tree
     - 31 / 0
     - 48 / 0
   * - Behind tie cells, unclassified
     - 0 / 0, 0 / 0
     - 0 / 0, 0 / 0
   * - Top ``clk`` tree at SS: insertion, skew, slew (ps)
     - 345.4 to 393.4, 48.0, 68.3
     - 327.7 to 358.8, 31.1, 66.8
   * - Top ``clk`` tree at FF
     - 238.2 to 273.8, 35.6, 61.9
     - 220.8 to 242.2, 21.4, 60.2
   * - Tile registers against the top's mean, SS / FF (ps)
     - -22.9 / -21.3 (insertion to them 406.6 / 278.0)
     - +11.2 / -4.1 (insertion to them 377.0 / 251.6)
   * - Top ``pclk`` tree at SS / FF
     - 184.8 to 203.4, 18.6, 52.5 / 123.3 to 138.2, 14.9, 48.6
     - 188.6 to 193.6, 5.1, 45.8 / 122.7 to 128.1, 5.4, 38.3
   * - Tile ``clk`` tree at SS
     - 150.9 to 211.2, 60.3, 74.7
     - 150.8 to 187.3, 36.5, 54.4
   * - Tile ``clk`` tree at FF
     - 91.5 to 139.0, 47.5, 76.4
     - 93.5 to 119.8, 26.3, 47.5
   * - Clock network buffers and gates, top
     - 2,216 tree buffers, 40 SRAM clock buffers, 250 gates, 14.581 mW
     - 1,894 tree buffers, 40 SRAM clock gates, 250 gates, 13.824 mW
   * - Clock network buffers and gates, tile
     - 279 tree buffers, 49 gates, 1.059 mW
     - 203 tree buffers, 145 gates, 2.076 mW
   * - Sign-off setup, top / tile (ps)
     - +5.5 / +21.7
     - +18.3 / +23.8 (sign-off's ``slack`` check alone)
   * - Sign-off hold, top / tile (ps)
     - +7.0 / +8.9
     - +7.5 / +9.6 (sign-off's ``slack`` check alone)

The own clock-tree check fails at both levels on this baseline, as
``signoff/pending`` lists. Its targets at SS are 148.1 ps of insertion in
the tile and 296.3 ps at the top, 37.0 ps of skew and 74.1 ps of slew.

Release 1.1 against release 1.0
-------------------------------

The top draws 386.9 mW at the workload, 53.5 mW (12.2%) less than
release 1.0's 440.4 mW, with every testbench figure unchanged. The SRAMs'
own part fell by 48.6 mW, because their clocks now run only in the
cycles of an access (27% for the neighbourhood buffer, 69% and 84% for
the history reads and writes, ``sram_gates.rst``). The repair buffers
draw 18.8 mW less, since the top has 22,592 of them instead of 59,157
once the layout tool's crosstalk cures are off (``top_buffers.rst``). The
tiles draw 10.2 mW more over the twelve, because each tile's clock
network doubled to 2.08 mW with its 145 ICGx8DC gates (``trees.rst``),
and the top's logic draws 3.2 mW more. Leakage of the standard cells fell
from 667.1 to 189.1 uW at the top and from 56.0 to 46.8 uW in a tile
(``leakage.rst``), but leakage is about 1% of the total either way.

Against release 1.0's recorded figures, a whole sign-off run of tile-23
passed 27 checks, the die-area goal of 5,941 um2 among them, and failed
only ``record``::

   fail power_mw: 6.5732, recorded as 5.7241 (within 0.114)
   fail synth_cells: 18621, recorded as 17979 (within 360)
   fail wire_length_um: 1.9192e+05, recorded as 2.007e+05 (within 4.01e+03)

Both levels were then recorded again, and their whole runs give SIGNOFF
PASS (``recording_96f94e7.rst``).

Where the top's buffers come from
---------------------------------

The final top holds 73,461 buffers and inverters against the 12,378 of
its synthesized netlist. The flow added 61,413 of them and removed 330 of
the synthesized ones. Together they take 6,093.5 um2, a third of the
top's standard-cell area, and draw 51.4 mW, 14.0 mW of it in the clock
tree. The repair buffers outside the tree draw 37.3 mW, more than the
top's registers and logic together, and nearly two thirds of that is
switching on the wires that they drive.

Three quarters of the added buffers come from two stages. Timing-driven
global placement leaves 26,832 (17.6 mW), and the repair after global
route 19,771 (14.3 mW), of which 19,141 are repair_design's slew and wire
buffers out of the 24,122 that the stage's log reports. Both spend them
on the same nets: the ingest's own wires in the west strip, the broadcast
of samples to the twelve tiles, the crossbar, the results into the
collector and the settings. The broadcast alone holds 8,354 buffers at
11.7 mW, because each of its bits runs from the ingest to all twelve
tiles. The APB and settings nets hold 5,503 buffers (662.3 um2) for only
0.1 mW, since they rarely switch, so they are a candidate for area rather
than power.

Hold repair adds 6,648 buffers (535.5 um2, 1.5 mW), 2,660 behind the tree,
3,915 after global route and 73 in the ECO. The functional ones sit on the ingest's
paths (2,532), on the tiles' results into the collector (1,103), behind
the stream input ports (937) and on the history read addresses (739).
653 sit on shift paths.

``scan_en`` carries 1,715 buffers (212.9 um2), although the functional
mode holds it at 0 and they draw almost nothing at the workload. The
flow's own ``scan_en`` tree is built during global placement, but none
of its buffers survive. Timing-driven placement rebuilt it (1,443
buffers) and the repair after global route added 180 more.

The rest is small. The clock tree has 2,216 buffers and 40 SRAM clock
buffers. At placement and behind the tree, setup repair leaves 3,755
buffers, the slew and wire repair 1,151 repeaters on long wires (399 of
them on the broadcast) and 31 buffers in fan-out trees. The port buffers
number 708, and rebuilt logic keeps 261 buffers and inverters. No buffer
sits behind a tie cell, because the repair at placement added 1,566 tie
cells (1,046 TIEHIx1 and 520 TIELOx1) where a tie net held too many pins.

In the tile, 1,401 of its 3,255 added buffers come from timing-driven
global placement. 1,064 of them are on the register file's nets, and
1,302 on nets whose tree reaches 16 loads or more. The 900 hold
buffers on shift paths cost 70.2 um2 a tile, 842 um2 over the twelve.

Net groups of the top
---------------------

Buffers added at the top by net group, with their area and power. The
groups are taken in the order shown, so a tree that serves two counts
once, under the first.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Net group
     - Global placement
     - After global route
     - Hold
     - Other
     - um2
     - mW
   * - Ingest
     - 9,281
     - 6,743
     - 2,532
     - 1,606
     - 1,759.4
     - 7.987
   * - Broadcast to the tiles
     - 4,113
     - 3,191
     - 0
     - 1,050
     - 870.3
     - 11.681
   * - Results to the collector
     - 3,163
     - 2,254
     - 1,103
     - 823
     - 645.6
     - 3.349
   * - Crossbar
     - 4,302
     - 1,913
     - 299
     - 537
     - 759.7
     - 7.552
   * - APB and settings
     - 2,417
     - 2,216
     - 24
     - 846
     - 662.3
     - 0.116
   * - Scan path
     - 388
     - 1,195
     - 653
     - 175
     - 201.1
     - 0.593
   * - History write data
     - 695
     - 1,149
     - 361
     - 200
     - 237.3
     - 3.891
   * - History read and reprojection
     - 787
     - 752
     - 739
     - 74
     - 197.6
     - 1.669
   * - Clock
     - 0
     - 0
     - 0
     - 2,256
     - 398.4
     - 14.029
   * - Scan enable
     - 1,443
     - 180
     - 0
     - 92
     - 212.9
     - 0.003
   * - Stream ports
     - 118
     - 49
     - 937
     - 420
     - 119.9
     - 0.449
   * - Resets
     - 95
     - 49
     - 0
     - 26
     - 16.3
     - 0.002
   * - Other
     - 30
     - 80
     - 0
     - 57
     - 12.7
     - 0.039

Report lines
------------

.. code-block:: text

   karshi_fru: total 440.415 mW, sign-off 440.415 mW, difference -0.000 mW: agrees
   fru_tile: total 5.724 mW, sign-off 5.724 mW, difference -0.000 mW: agrees
   karshi_fru buffers: 12378 synthesized, 73461 final, 61413 added, 330 synthesized ones removed
   counts add up: 73461 - 12378 = 61413 - 330, 0 unclassified
   fru_tile buffers: 2371 synthesized, 5404 final, 3255 added, 222 synthesized ones removed
   counts add up: 5404 - 2371 = 3255 - 222, 0 unclassified
   FAIL  clk slow: insertion 345.4 to 393.4 ps (at most 296.3), skew 48.0 ps (at most 37.0), ...
   PASS  pclk slow: insertion 184.8 to 203.4 ps (at most 296.3), skew 18.6 ps (at most 37.0), ...
   FAIL  clk slow: insertion 150.9 to 211.2 ps (at most 148.1), skew 60.3 ps (at most 37.0), ...

What was run and what was not
-----------------------------

Both reports ran on the release build and on its byte-identical copy, with
the release's sign-off runs, and gave the same figures (about 20 s for
both levels). ``make report-cases`` passes: the power split fails on a
total that sign-off did not print and on a line it cannot read, and the
buffer count fails on a netlist in which a synthesized buffer became a
gate. The tile's clock-tree check ran again on the copy and wrote the
same figures. The top's could not run in this checkout, because the top's
layout settings read the tile's views under ``build/``, so its figures
come from the check's report that the release build keeps. No flow or
sign-off run was made for this record.

The top's power is an estimate. The SRAMs have typical views only, and
their 144 mW is the stated 6 mW each, not a measurement. Each tile counts
with the power of the tile's own run, which replays the inputs of tile 0.
Glitches are not counted. The net groups rest on instance names, and a
load that synthesis or repair named flatly is followed at most six gates
forward to a named unit. 167 top buffers found none and stand under
Other.
