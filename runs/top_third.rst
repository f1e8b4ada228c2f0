top-3: reworked delivery plan and shorter top paths
===================================================

Run top-3 is the top on commit ``f276c48``. The delivery plan was
rewritten to pack the values of each group and pop up to three a cycle,
the collector keeps one group store for both east streams, and the order
check, the in-flight count and the reprojection clamps were split over
more cycles. The placed tile of tile-2 stands in as the block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-2
     - top-3
   * - Synthesized cells (registers)
     - 106,507 (25,425)
     - 72,610 (17,615)
   * - Slack at synthesis, ideal clocks and wires
     - -894 ps
     - -302 ps
   * - Placed setup WNS, TNS
     - -567.5 ps, -1,298,021 ps
     - +19.0 ps, 0
   * - Placed hold WNS (ideal clocks)
     - -4.4 ps
     - +1.8 ps
   * - Placed cells, taps aside
     - 156,753
     - 111,383
   * - SLVT share
     - 16.1%
     - 14.7%

The worst placed paths now run from the plan's step register to the
pack queue (``u_ingest.u_plan.u_step.out_issue`` to
``u_pack.queue[*][31]``, +19.0 ps) and through the sample checks
(``u_ingest.port_user`` to ``u_check.s2_jitter_ok``, +19.2 ps). Repair
removed 7,359 and inserted 5,044 buffers at global placement, and the
timing-repair count of 37,309 buffers is mostly the fan-out trees of
synthesis.

With the tile at 14,474 placed cells, the whole design has 285,071
placed cells without taps, which still points to 12 tiles.

The placed netlist proved equal to the RTL in 16 s, the scan check found
16 chains (12 of 3,486 flops through the tiles, 3 of 3,487 and one of 614
on ``pclk``), and the floorplan check passed (utilization 43.8% of the
rows, 1.800:1, channels 11.88 to 11.99 um, SLVT 14.7%). The testbench on
this RTL passes workload, reset_apb and coarse, with 2.822 pixels a
cycle and latency 24 for every pixel. Its other nine runs fail and are
listed in ``signoff/pending``. No clock tree or routing was run.
