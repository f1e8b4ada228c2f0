top-2: top on the current RTL
=============================

The top RTL was still being written during these runs. The latest
synthesis gives 106,507 cells and 25,425 registers, and still misses the
clock by 894 ps at the estimate, on the same packer path as top-1. The
floorplan is 454.032 x 252.180 um (1.800:1), with strips of 69.8 um
(west), 31.2 um (east) and 52.4 um (south) around a tile grid of
348.732 x 187.380 um and channels of 11.988 and 11.880 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup WNS, TNS
     - -567.5 ps, -1,298,021 ps (4,115 failing endpoints)
   * - Hold WNS (ideal clocks)
     - -4.4 ps
   * - Placed cells, taps aside
     - 156,753 (and 13,796 taps), of which 47,283 repair buffers
   * - Top cell area
     - 23,044 um2, 51.6% of the rows
   * - SLVT share
     - 16.1%
   * - Scan chains
     - 12 of 1,066 top flops after the tiles' 2 x 1,471, 3 of about
       4,005, and 614 on pclk

The failing endpoints by unit:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Endpoints
     - Worst path
   * - ``u_ingest.u_plan``
     - 3,776
     - ``u_pack.queue[0][0]`` to ``u_pack.budget[0]``, -567.5 ps
   * - ``u_ingest``
     - 2
     - ``u_plan.u_release.next_tag[3]`` to ``s_smp_tready``, -470.3 ps
   * - ``u_collector``
     - 106
     - ``m_pix_tready`` through a ripple sum to ``u_pix.free[5]``,
       -358.3 ps
   * - ``u_ingest.u_check``
     - 15
     - ``s2_y[1][1]`` to ``err_order``, -238.0 ps
   * - tile pins
     - 17
     - ``scan_en`` through 20 repair buffers to ``g_tile[0].u_tile/scan_en``,
       -202.8 ps (flow mode only)

These are RTL paths, except the last, and they go back to the RTL's
authors. The ``scan_en`` path exists only in the flow's own mode, where
``scan_en`` is free and timed from the clock edge; repair rebuilt the
location tree into a chain while the clock was missed this widely. We
leave it until the RTL paths close, because the repair effort follows the
worst paths.

The floorplan check passes on this placement. The mesh pitch went from
12.5 um to 8.1 um in this run, for the drop estimate in
``doc/floorplan.rst``. pdngen then left 56 crossings of M8 over the tiles'
M5 pins without a via, each a sliver of 12 nm at a strap's end (PDN-0110).

``signoff run signoff/karshi_fru.toml --early`` on ``place.def`` passed
lock, placement (taps), exceptions and constrained and failed sdc: the
locked limits give the stream and APB budgets for func only and the scan
budgets for shift only, so every port has a delay in some mode that no
``[[timing.port]]`` entry names. Without those delays (a trial SDC), sdc
passed and constrained failed on the same ports for lack of a delay. The
SDC keeps every port constrained in both modes, and the limits need an
entry for each port in each mode.

Not checked here: the fast corner, the clock tree, routing, drop, and any
path inside the tiles, which the top sees through the placed tile's
views (estimates until the tile is routed).
