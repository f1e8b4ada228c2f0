Runs
====

Runs at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 22 ps setup
and 8 ps hold uncertainty, and scan flops and clock gates in. Placement
runs have ideal clocks, so their hold is only indicative. Routed runs give
the final stage's figures, with propagated clocks and extracted
parasitics, setup at the slow corner and hold at the fast one, both
corners in one session. Overflow is the global route's use of the 25%
track reserve, in tracks, and no run had a gcell edge short of tracks.
DRC is the router's count at the end of detailed routing. Cells are placed
components without taps and fillers.

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 10 9 10 8 10 10 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - tile-1
     - placement
     - +18.0
     - 0
     - -8.6
     - 
     - 
     - 16,544
     - 2,800
     - ``tile_first.rst``
   * - tile-2
     - placement
     - +23.5
     - 0
     - +11.3
     - 
     - 
     - 14,474
     - 2,433
     - ``tile_second.rst``
   * - tile-3
     - GDS
     - -0.2
     - -0.2
     - +3.2
     - 717
     - 0
     - not kept
     - not kept
     - ``tile_route.rst``
   * - tile-4
     - GDS
     - +13.6
     - 0
     - +4.6
     - 3,391
     - 0
     - not kept
     - not kept
     - ``tile_route.rst``
   * - tile-5
     - GDS
     - +20.1
     - 0
     - +8.2
     - 297
     - 0
     - 16,010
     - 2,564
     - ``tile_route.rst``
   * - tile-6
     - GDS, ECO
     - +20.2
     - 0
     - +9.1
     - 297
     - 0
     - 16,150
     - 2,575
     - ``tile_route.rst``
   * - top-1
     - placement
     - -554.5
     - -982,673
     - -5.5
     - 
     - 
     - 152,309
     - 22,223
     - ``top_first.rst``
   * - top-2
     - placement
     - -567.5
     - -1,298,021
     - -4.4
     - 
     - 
     - 156,753
     - 23,044
     - ``top_second.rst``
   * - top-3
     - global route
     - -63.9
     - -870
     - +3.0
     - 869
     - 
     - not kept
     - not kept
     - ``top_route.rst``
   * - top-4 to top-8
     - detailed route
     - 
     - 
     - 
     - 
     - 69 to 2,934
     - not kept
     - not kept
     - ``top_route.rst``
   * - top-9
     - GDS
     - -47.8
     - -1,934
     - -19.6
     - 554
     - 0
     - not kept
     - not kept
     - ``top_route.rst``
   * - top-10
     - GDS, ECO
     - -81.4
     - -257
     - +4.8
     - 420
     - 0
     - not kept
     - not kept
     - ``top_route.rst``
   * - top-11
     - GDS, ECO
     - +0.8
     - 0
     - +6.4
     - not kept
     - 0
     - not kept
     - not kept
     - ``top_route.rst``
   * - top-12
     - GDS, ECO
     - +1.9
     - 0
     - +7.1
     - 450
     - 0
     - 124,851
     - 17,131
     - ``top_route.rst``
   * - top-13
     - GDS, ECO
     - +0.3
     - 0
     - +5.9
     - 565
     - 0
     - 123,118
     - 16,971
     - ``top_route.rst``
   * - top-14
     - GDS, ECO
     - -0.4
     - -0.4
     - +7.9
     - 438
     - 0
     - not kept
     - not kept
     - ``top_route.rst``
   * - top-15
     - GDS, ECO
     - -0.4
     - -0.4
     - +7.9
     - 409
     - 0
     - 134,016
     - 18,006
     - ``signoff_runs.rst``
   * - top-16
     - GDS, ECO
     - +1.0
     - 0
     - +7.9
     - 409
     - 0
     - 134,016
     - 18,006
     - ``signoff_runs.rst``
   * - top-17
     - GDS, ECO
     - +0.2
     - 0
     - +7.9
     - 166
     - 0
     - 129,606
     - 17,685
     - ``signoff_runs.rst``
   * - tile-7
     - GDS, ECO
     - +26.3
     - 0
     - +7.9
     - 131
     - 0
     - 15,626
     - 2,541
     - ``trees.rst``
   * - top-18
     - GDS, ECO
     - +1.1
     - 0
     - +8.1
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - top-19
     - GDS, ECO
     - +0.2
     - 0
     - +7.1
     - 181
     - 0
     - 127,981
     - 17,661
     - ``trees.rst``
   * - top-20
     - GDS, ECO
     - +7.4
     - 0
     - +8.1
     - 202
     - 0
     - 116,437
     - 16,614
     - ``top_clock_gating.rst``
   * - top-21
     - GDS, ECO
     - +5.1
     - 0
     - +7.8
     - 182
     - 0
     - 118,287
     - 17,580
     - ``top_clock_gating.rst``
   * - tile-8
     - GDS, ECO
     - +18.6
     - 0
     - +9.2
     - 3,817
     - 0
     - 21,046
     - 3,553
     - ``tile-8.rst``
   * - top-22
     - final database, ECO
     - +3.3
     - 0
     - +7.7
     - 47
     - 0
     - 118,561
     - 17,161
     - ``top-22.rst``
   * - top-23
     - GDS, ECO
     - +0.4
     - 0
     - +7.1
     - 138
     - 0
     - 127,832
     - 18,374
     - ``top-23.rst``
   * - top-24
     - final, ECO
     - +4.4
     - 0
     - +8.3
     - 246
     - 0
     - 91,873
     - 14,461
     - ``top_buffers.rst``
   * - top-24a
     - placement
     - +13.1
     - 0
     - +22.8
     - 
     - 
     - 83,349
     - 13,399
     - ``top_buffers.rst``
   * - top-24b
     - placement
     - -20.6
     - -572.6
     - +25.5
     - 
     - 
     - 81,354
     - 13,356
     - ``top_buffers.rst``
   * - top-24c
     - placement
     - -54.2
     - -3,747.0
     - +27.3
     - 
     - 
     - 83,225
     - 13,365
     - ``top_buffers.rst``
   * - top-24d
     - placement
     - +16.7
     - 0
     - +21.3
     - 
     - 
     - 84,109
     - 13,499
     - ``top_buffers.rst``
   * - top-24e
     - placement
     - +15.5
     - 0
     - +10.8
     - 
     - 
     - 86,358
     - 13,856
     - ``top_buffers.rst``
   * - top-25
     - detailed routing, stopped
     - +4.0
     - 0
     - +8.1
     - 126
     - 
     - 90,334
     - 14,378
     - ``top_buffers.rst``
   * - top-26
     - final, ECO
     - +2.2
     - 0
     - +8.0
     - 246
     - 0
     - 92,079
     - 14,507
     - ``top_buffers.rst``
   * - top-27
     - GDS, ECO
     - +4.9
     - 0
     - +8.3
     - 246
     - 0
     - 91,887
     - 14,462
     - ``top_buffers.rst``
   * - top-s1
     - GDS, ECO
     - -18.2
     - -202.4
     - +7.7
     - 121
     - 0
     - 128,482
     - 18,449
     - ``sram_gates.rst``
   * - top-t5
     - GDS, ECO
     - -6.2
     - -24.5
     - +7.2
     - 121
     - 0
     - 125,917
     - 18,268
     - ``trees.rst``
   * - tile-9
     - final database, ECO
     - -68.6
     - -52,694.0
     - +8.6
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-10
     - final database, ECO
     - -5.0
     - not kept
     - +8.8
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-11
     - final database, ECO
     - +21.6
     - 0
     - +6.9
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-12
     - final database, ECO
     - +22.2
     - 0
     - +8.0
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-13
     - final database, ECO
     - +22.4
     - 0
     - +9.3
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-14
     - final database, ECO
     - +16.9
     - 0
     - +8.8
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-15
     - detailed routing
     - 
     - 
     - 
     - not kept
     - 254
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-16
     - final database, ECO
     - +20.4
     - 0
     - +9.4
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-17
     - final database, ECO
     - +24.7
     - 0
     - +7.9
     - 2,642
     - 0
     - 21,652
     - 3,608
     - ``trees.rst``
   * - tile-18
     - GDS, ECO
     - +19.6
     - 0
     - +8.6
     - 3,609
     - 0
     - 21,440
     - 3,633
     - ``trees.rst``
   * - tile-19
     - final database, ECO
     - +24.4
     - 0
     - +9.3
     - not kept
     - 0
     - not kept
     - not kept
     - ``trees.rst``
   * - tile-20
     - GDS, ECO
     - +20.3
     - 0
     - +9.8
     - 2,792
     - 0
     - 21,185
     - 3,611
     - ``trees.rst``
   * - tile-21
     - GDS, ECO
     - +20.4
     - 0
     - +6.5
     - 3,437
     - 0
     - 
     - 
     - ``trees.rst``
   * - tile-22
     - GDS, ECO
     - +21.7
     - 0
     - +5.0
     - 2,908
     - 0
     - 21,357
     - 3,588
     - ``trees.rst``
   * - tile-23
     - GDS, ECO
     - +20.4
     - 0
     - +9.8
     - 2,792
     - 0
     - 21,185
     - 3,611
     - ``recovery.rst``
   * - top-28
     - GDS, ECO
     - +28.4
     - 0
     - +7.7
     - 50
     - 0
     - 90,453
     - 14,371
     - ``recovery.rst``
   * - tile-24 to tile-27
     - detailed route
     - 
     - 
     - 
     - 3,201 to 3,760
     - 42 to 120
     - not kept
     - not kept
     - ``spares_1_2.rst``
   * - tile-28
     - GDS, ECO
     - +18.5
     - 0
     - +8.5
     - 2,711
     - 0
     - 21,163
     - 3,630
     - ``spares_1_2.rst``
   * - top-29 to top-31
     - GDS, ECO
     - +8.8 to +24.0
     - 0
     - +7.6 to +8.4
     - not kept
     - 0
     - not kept
     - not kept
     - ``spares_1_2.rst``
   * - top-32
     - GDS, ECO
     - +16.6
     - 0
     - +7.6
     - 75
     - 0
     - 92,868
     - 14,748
     - ``spares_1_2.rst``
   * - top-33
     - GDS, ECO
     - +26.4
     - 0
     - +8.2
     - 90
     - 0
     - 92,079
     - 14,518
     - ``shift_hold.rst``
   * - top-34
     - GDS, ECO
     - +24.8
     - 0
     - +8.0
     - 106
     - 0
     - 92,150
     - 14,513
     - ``shift_hold.rst``
   * - top-35
     - GDS, ECO
     - +19.7
     - 0
     - +7.7
     - 92
     - 0
     - 92,441
     - 14,510
     - ``recording_5fd8a22.rst``

top-16 is top-15 with the routed ECO's threshold swaps (9 cells to a
faster flavour of the same footprint), from commit ``fb97f21``; its
routing and cell count are top-15's. top-17 (commit ``054041d``) has the
grid's via stacks from M5 to M8 at a 78 nm cut pitch and 7 rows. Every
stage from the grid on ran again, and the top came out with 4,666 fewer
repair buffers than top-15.
top-20 puts every register bank of the top that does not load in every
cycle on a clock gate of its own, on the views of tile-6. top-21 is the
same RTL with the clock trees of ``trees.rst``, on tile-7, and with the
scan chains ordered by clock gate.
The clean-checkout build of commit ``ed867ed`` (``release_ed867ed.rst``) came
out with the figures of tile-7 and top-21, and its sign-off runs are the
whole runs of those two layouts.
tile-8 is the tile with all 32 register-file entries, whose RTL is the
tile's part of ``0335b82``. top-22 is the top on that tile with an
intermediate RTL before the band-turn and prefill changes. top-23 is the
RTL frozen at ``0335b82`` on tile-8, and its sign-off runs are the whole
runs of those two layouts (``recording_0335b82.rst``). The clean-checkout
build of release 1.0 (commit ``f9987fa``, ``release.rst``) came out with
the netlists, DEF and SPEF files of tile-8 and top-23 byte for byte.
top-24 to top-27 are the top of top-23 on tile-8, with the layout tool's
crosstalk cures turned off (``top_buffers.rst``). top-24a to top-24e are
trials on top-24's floorplan judged at placement, with placement's
figures, and top-25 stopped in detailed routing with the global route's
figures. top-26 and top-27 repair the ``scan_en`` tree on the global
routes, before and after the setup and hold repair.
From tile-8 and top-22 on, area counts every cell of the final cell
report but macros, fill and taps.
top-t5 is the planned clock trunk to the tiles on tile-8's views, the
last of five routed trials (top-t1 to top-t5) that ``trees.rst`` compares.
tile-9 to tile-20 have four clock gates for each register-file entry.
tile-9 to tile-17 have a clock tree planned from the ``clk`` pin, and
tile-18 to tile-20 the tree builder's, tile-19 with the pin and power
straps of tile-8, and tile-20 with the gates sized before the tree.
tile-20 is kept. tile-21 and tile-22 are tile-20 with smaller gates for
few registers, not kept (tile-21's cell count was not kept either).
tile-23 is tile-20 with the ECO's leakage swaps, and top-28 the top on
it with the SRAM clock gates (ICGx5), the crosstalk cures off, the
planned clock trunk and the leakage swaps, built from the files of commit
``6c3e0b8``. They are release 1.1's layouts, and their sign-off runs are
the whole runs of ``recording_96f94e7.rst``. The clean-checkout build of
release 1.1 (commit ``a737fea``, ``release.rst``) came out with the
netlists, DEF and SPEF files of tile-23 and top-28 byte for byte.
tile-24 to tile-28 and top-29 to top-32 carry the spare cells and, at
the top, the ``REVISION`` register of the RTL frozen at ``147e058``
(``spares_1_2.rst``). tile-24 to tile-27 placed the fence's spares
before global placement and did not route clean. tile-28 and top-32 are
release 1.2's layouts, and the clean-checkout build of ``348bdaa``
(``release.rst``) came out with their netlists, DEF and SPEF files byte
for byte.
top-33 and top-34 are the top of the RTL at ``5fd8a22`` on tile-28,
top-34 with the shift-mode hold stages after the tree and after the ECO
(``shift_hold.rst``). top-34 failed the floorplan check's
``spare_congestion`` item, with group v4 on an overflowing GCell, and
top-35 is top-34 with that group 8 um lower (commit ``df90a9d``).
tile-28 and top-35 are release 1.3's layouts. The RTL frozen at
``d1efe2a`` changes simulation code alone, and synthesis gives both of
their netlists byte for byte (``flush_assertions.rst``).

top-3 stopped at the start of detailed routing, with 7,268 block pins off
the tracks, and its figures are the global route's. top-9 is read in the
flow's own mode, with ``scan_en`` free and timed at the core clock, and
top-10 to top-17 in the functional mode.

Area of the top counts its own cells only, without the tiles and SRAMs.

First synthesis and the tile count
----------------------------------

The band height of 24 allows 6, 8 or 12 tiles. The first synthesis of
each level gave the counts below, and the placed counts of the latest
runs say the same.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 6 tiles
     - 8 tiles
     - 12 tiles
   * - First synthesis (tile 15,061, top 66,616)
     - 156,982
     - 187,104
     - 247,348
   * - Placed (tile 14,474, top 156,753, taps aside)
     - 243,597
     - 272,545
     - 330,441

Twelve tiles come nearest the 316,000 placed cells of the requirement, so
``TILES`` stays at 12. The top's first count was made before its delivery
plan had a body, and the placed count of the top is swollen by the repair
of a clock that synthesis missed by 937 ps (``top_second.rst``).

The baseline of release 1.0 for power and area recovery, beside the
figures of release 1.1, is ``recovery.rst``.

Testbench runs on the RTL are recorded in ``bench_first.rst``, and the
testbench's additions for release 1.2 in ``bench_1_2.rst``.
Equivalence of the placed netlists with the RTL (commit ``83be684``):
the tile proved equal in 4 s and the top, with its 12 tiles and 24 SRAMs
compared at their pins, in 49 s. The scan check found 2 chains in the
tile (1471 and 1470 flops) and 16 at the top (12 of 4007 through the
tiles, 3 of the top's own on ``clk``, one of 614 on ``pclk``). The early
sign-off runs of both placed levels end in SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing.
