Runs
====

Placement-stage runs at the slow corner (SS, 0.63 V, 100 C), ideal
clocks, 5% derates, 22 ps setup and 8 ps hold uncertainty, with scan flops
and clock gates in. No run has a clock tree or routing yet, so there is no
overflow or DRC figure, and hold is only indicative. Cells are placed
components without taps.

.. list-table::
   :header-rows: 1
   :widths: 16 13 10 12 9 10 12 18

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Record
   * - tile-1
     - placement
     - +18.0
     - 0
     - -8.6
     - 16,544
     - 2,800
     - ``tile_first.rst``
   * - tile-2
     - placement
     - +23.5
     - 0
     - +11.3
     - 14,474
     - 2,433
     - ``tile_second.rst``
   * - top-1
     - placement
     - -554.5
     - -982,673
     - -5.5
     - 152,309
     - 22,223
     - ``top_first.rst``
   * - top-2
     - placement
     - -567.5
     - -1,298,021
     - -4.4
     - 156,753
     - 23,044
     - ``top_second.rst``
   * - top-3
     - placement
     - +19.0
     - 0
     - +1.8
     - 111,383
     - 16,234
     - ``top_third.rst``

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

Testbench runs on the RTL are recorded in ``bench_first.rst``.
Equivalence of the placed netlists with the RTL (commit ``83be684``):
the tile proved equal in 4 s and the top, with its 12 tiles and 24 SRAMs
compared at their pins, in 49 s. The scan check found 2 chains in the
tile (1471 and 1470 flops) and 16 at the top (12 of 4007 through the
tiles, 3 of the top's own on ``clk``, one of 614 on ``pclk``). The early
sign-off runs of both placed levels end in SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing.
