tile-2: tile on the current RTL
===============================

The tile RTL changed after tile-1 (fewer registers in the register file's
read path). It now synthesizes to 13,791 cells, 2,941 registers and
2,119.3 um2, and the clock is met by synthesis's estimate with 0 ps to
spare. The floorplan gives a core of 76.032 x 52.380 um and a die of
78.192 x 54.540 um (1.43:1). The register-file fence holds 6,656 cells
(1,057.9 um2) in the west 38.0 um.

After placement, setup is met by 23.5 ps and the worst paths are the
filter's products::

   Startpoint: u_filter.right_weight[2]$_DFF_P_
   Endpoint: u_filter.g_channel[2].bottom_right_part[13]$_DFF_P_
                                 23.5   slack (MET)
   Startpoint: u_blend.g_sum[0].first_value[0]$_DFF_P_
   Endpoint: u_blend.g_result[0].early_value[19]$_DFF_P_
                                 27.1   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup WNS, TNS
     - +23.5 ps, 0
   * - Hold WNS (ideal clocks)
     - +11.3 ps
   * - Placed cells, taps aside
     - 14,474 (682 taps)
   * - Cell area
     - 2,433 um2, 61.1% of the rows
   * - SLVT share
     - 8.3%
   * - Scan chains
     - 1,471 and 1,470 flops

``scripts/check_floorplan.py`` passes on this placement (utilization,
aspect, SLVT, pin sides, layers, fence, chains, scan_en tree). It was seen
to fail on ``tests/cases/floorplan_bad_tile.def``, on every target that
the case breaks.

``signoff run signoff/fru_tile.toml --early`` on ``place.def`` passes
lock, placement (taps), exceptions and constrained, and fails sdc because
the tile's configuration has no ``[[timing.port]]`` entries yet. With
entries that match ``doc/floorplan.rst`` (inputs 0.02 to 0.3 ns, outputs
0 to 0.52 ns, BUFx4 driver, 5 fF, and scan ports 3 ns in shift) the same
run gave SIGNOFF PARTIAL with sdc passing.

Not checked here: clock tree, hold at the fast corner, routing, drop.
