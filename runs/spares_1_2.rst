Spare cells in the layouts (release 1.2)
========================================

These runs add the spare groups of ``doc/floorplan.rst`` (Spare cells) to
both levels, on the RTL frozen at ``147e058``, whose only changes from
release 1.1 are the ``REVISION`` register with its four tie pairs and two
assertions. The tile's RTL is unchanged, and so is its synthesized
netlist, byte for byte.

Tile
----

With the 12 groups fixed before global placement (tile-24), the tile
routed with 120 markers left, in the register-file fence's south-east
corner by the clock pin, under the M5 straps at x = 41.5 and 45.8 um.
Moving the fence's three groups into its quieter west part (tile-25)
left 42, and the second router call that the flow now makes when markers
remain did not clear them. Five probes taken to global route showed the
cause. Any group inside the fence, fixed before global placement, took
the global route's wire from about 249,500 to 266,400 um and the
overflowing GCells from about 1,700 to 2,100 or more, wherever it stood
(centre, west edge, top and bottom rows); groups east of the fence alone
did not (250,500 um and 1,246 GCells with all 12 there). Group membership
of the fence made no difference.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Tile, to global route
     - Wire (um)
     - Overflowing GCells
     - Detailed route
   * - 9 groups east, none in the fence
     - 249,473
     - 1,677
     - not run
   * - 12 groups east, none in the fence
     - 250,461
     - 1,246
     - clean in 7 iterations
   * - 3 on the fence's centre line, before placement (tile-24)
     - 265,233
     - 1,923
     - 120 markers
   * - 3 in the fence's west part, before placement (tile-25, tile-26)
     - 265,456
     - 2,090 to 2,302
     - 42 and 111 markers
   * - 3 at the fence's west edge, before placement
     - 266,768
     - 2,114
     - not run
   * - 3 in the fence's top, middle and bottom rows, before placement
     - 266,404
     - 3,005
     - not run
   * - 3 after global placement, at their sites (tile-27)
     - 252,322
     - 2,081
     - 73 markers, stopped
   * - The same with the spare flops' clocks left open
     - 247,982
     - 1,524
     - clean in 19 iterations
   * - 3 after global placement, on the least-covered spot (tile-28)
     - 247,253
     - 1,742
     - clean in 7 iterations

So the fence's groups are placed right after global placement, before
repair and detailed placement, each within 8 um of its site where it
covers the least area of placed cells. Detailed placement then moves few
of the file's cells. tile-28 routed clean in the router's first call
(10,135 markers to 0) and is kept. A script fault left the spare flops'
clocks open in tile-24, tile-25 and the first three probes; from tile-26
on they are tied. The run with open clocks beside tile-27 shows how much
the routing of this fence varies with small changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tile figure
     - tile-23 (release 1.1)
     - tile-28
   * - Setup / hold in the flow
     - +20.4 / +9.8 ps
     - +18.5 / +8.5 ps
   * - Global-route wire
     - 248,117 um
     - 247,253 um
   * - Cells (spares)
     - 21,185
     - 21,163 (216)
   * - Utilization of the rows
     - 64.8%
     - 65.2%
   * - Fence cells and fill
     - 11,012, 59.6%
     - 10,964, 59.5%
   * - Farthest free point from a group
     -
     - 26.7 um (at most 30)

Top
---

top-29 placed the 50 groups and routed clean at +24.0 / +8.4 ps, but
left the core's south-west corner 87.8 um from a group, over the 70 um
bound, so the west strip's four groups now spread over the core's height
(top-30: 63.6 um). top-30's group at the central channel crossing sat on
an overflowing GCell: that crossing held 41 of the 130 listed, so its
group moved 16 um down its upright channel (top-31). top-31 came out at
+8.8 ps in the flow and +7.5 ps in sign-off's slack check. Its worst
path runs from ``m_pix_tready`` through three hold buffers into the
collector's beat registers. Since flat timing read release 1.1's top
14 ps worse than the top alone, the top's ECO now repairs setup to
15 ps (top-32: +16.6 ps in the flow, +6.8 ps flat).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - top-28 (release 1.1)
     - top-32
   * - Setup / hold in the flow
     - +28.4 / +7.7 ps
     - +16.6 / +7.6 ps
   * - Flat setup / hold
     - +4.7 / +7.7 ps
     - +6.8 / +7.6 ps
   * - Global-route wire
     - 1,726,311 um
     - 1,736,534 um
   * - Overflowing GCells listed
     - 38
     - 70
   * - Cells of the top (spares)
     - 90,453
     - 92,868 (900)
   * - Cells with 12 tiles (spares)
     - 344,673
     - 346,824 (3,492)
   * - SLVT share
     - 6.7%
     - 6.3%
   * - Farthest free point from a group
     -
     - 63.6 um (at most 70)

The four ``REVISION`` tie pairs stand abutting at x = 94.824 um (low) and
94.986 um (high), y = 24.57 to 25.38 um, beside the APB registers, and
each bit's net runs from its ``TIELO`` to one gate of the read mux in the
final netlist.

What failed
-----------

The top's clock tree lost ground against top-28 in three items of the
project's clock-tree check at SS, besides the insertion delay that was
already listed: skew 45.0 ps (37.0), slew 80.7 ps (74.1) and the tile
registers +26.2 ps from the top's mean (20.0), and at FF skew 37.1 ps and
slew 74.2 ps. The slew is at the four buffers under the collector gate of
entry 25, which one BUFx16f drives over 68 um of the east strip. The
flow's slew guard cannot grow that driver further, and nothing in the
flow splits such a net. The rows are listed in ``signoff/pending``.
