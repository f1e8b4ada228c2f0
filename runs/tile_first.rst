tile-1: first tile synthesis and placement
==========================================

The first tile RTL synthesized to 15,061 cells (3,401 registers,
2,378.1 um2) with SLVT at 6.9%. Keeping ``fru_regfile`` as a module, so
that the floorplan can fence its cells by name, gave 15,507 cells and
2,410.2 um2. The floorplan made a die of 83.376 x 58.320 um with the
register file fenced in the west 44.9 um.

Placement met setup by 18 ps::

   Startpoint: u_blend.g_result[2].early_value[2]$_DFF_P_
   Endpoint: u_blend.pixel[35]$_DFF_P_
                                 18.0   slack (MET)

Hold at placement read -8.6 ps with 1,468 ps of total, all on inputs
straight into the capture registers::

   final |       0 |      14 |            0 |    +0.0% |  -8.623 | -1469.244 | u_regfile.g_bus\[0\].entry\[4\]$_DFF_P_/D

The cause was the constraint, not the layout: inputs had a minimum delay
of 0, while every tile input comes from a top scan flop whose clock to
output is at least 33 ps at the fast corner. We set the minimum input
delay to 20 ps, written in ``constraints/fru_tile.sdc`` and derived in
``doc/floorplan.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Minimum input delay
     - 0 ps
     - 20 ps
   * - Hold WNS at placement
     - -8.6 ps
     - +11.4 ps
   * - Setup WNS at placement
     - +18.0 ps
     - +18.0 ps

Not checked here: clock tree, hold at the fast corner, routing.
