top-22: the top on the larger tile, its clock tree and its drop
===============================================================

These runs build the top on the tile with the full register file (the
tile's RTL as frozen later at ``0335b82``, with the tile's scripts of
tile-7), whose outline grew from 78.192 x 54.540 um to 90.720 x 63.180 um
and its placed cells from 15,626 to 21,092. The top's RTL is an
intermediate one, with the entry ring but before the band-turn and
prefill changes, and is not kept in the history. Both levels ran from synthesis to
the final database at 4 threads, the tile in 5 min 46 s (its GDS and
abstract included) and the top in 4 min 2 s. top-22a is the first top
build with the scripts as they were, top-22 the build with the changes
below. Figures are from the final databases, clock and drop figures from
``make checks``.

Floorplan
---------

The flow derived the new outline with no edit. The die is still set by
the grid's height: 3 x 63.180 + 2 x 11.988 = 213.516 um of tiles, with the
history macros and 8 um of logic below and 8 um above, gives 269.460 um,
and 1.8 times that gives 485.136 um. The top's cells need 22,161.5 um2 of
the strips and have 31,038.9 um2. ``make check-floorplan`` passes at both
levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-21
     - top-22
   * - Die (um)
     - 438.480 x 243.540
     - 485.136 x 269.460 (1.800:1)
   * - Tile (um)
     - 78.192 x 54.540
     - 90.720 x 63.180 (1.436:1)
   * - Channels (um)
     - 12.000 and 11.988
     - 12.000 and 11.988
   * - West, east and south strips (um)
     - 70.368, 15.012, 43.584
     - 68.640, 13.284, 43.584
   * - Logic gap between history pairs (um)
     - 21.8
     - 28.1

The history copies stand at y = 3.168 um under their columns (copy 0 from
x = 70.792 um, one copy every 102.720 um), the neighbourhood banks in two
columns at x = 8.144 and 33.872 um from y = 66.720 to 195.936 um. Every
SRAM's pins face 8 um of logic, no cell lies within the 1 um keep-out,
pins sit on their edges and 16 chains hold every flop. The larger tile
broke nothing in the top's floorplan: the strips, the pin spacing of
0.192 um and the grid's via stacks all fit as derived. The grid's
18 PDN-0257 warnings (rails just above the history macros with no via
over two strap pitches) are the same as in top-21.

Clock tree
----------

The tree report of top-22a shows where the figures come from. Every sink
lies behind the tree builder's H-tree, which goes from the clk pin to the
die centre first. The tiles' clk pins come 183 to 193 ps after the clk
pin, through five buffers and 360 to 430 um of wire, and the builder
balances the top's registers to that plus each tile's own insertion,
which the new tile's views put near 180 ps (the tile's own check reads
167.6 to 211.5 ps, mean 189.3). The gated branches are padded to the same
end: the big gates' clock pins arrive at 270 to 300 ps and their
registers 100 ps later. The latest sinks were the history banks' clock
pins, 402.5 ps against registers up to 380 ps::

   sram_clock_2/A                       354.3 ps  slew 50.0  at 127.2  20.0
   u_history.g_copy[0].g_bank[2]...wclk 402.5 ps  slew 56.0
   FAIL  clk slow: insertion 351.8 to 402.6 ps (at most 296.3), skew 50.8 ps
         (at most 37.0), slew 69.0 ps at clkbuf_2_0__f__021588_/A (at most 74.1)

Each SRAM buffer was placed at its macro's middle and legalized half a
macro away from the clock pins, which sit at the far end of the pin edge,
and one buffer drove both of a bank's clock pins (50 fF) in 40 ps, about
10 ps over a leaf. top-22 has these changes, all in ``flow/cts_top.tcl``
with their settings in ``flow/karshi_fru.tcl``:

* every SRAM clock pin gets a buffer of its own, in front of the pin, on
  the register leaf nearest the pin,
* every tap that feeds SRAM buffers gets a BUFx16f driver, because the
  builder sized it before they joined,
* a tree net whose edge reaches a load slower than 60 ps at the placement
  estimate, or a net into gates or registers wider than 80 um, gets the
  next driver size up to BUFx16f. One such net, 105 um across the south
  strip, read 60 ps there and 85 ps once routed round the macros.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - SS, ``make check-clock-tree``
     - top-21
     - top-22a
     - top-22
   * - ``clk`` insertion (ps)
     - 327.0 to 385.8
     - 351.8 to 402.6
     - 360.4 to 396.5
   * - Skew (ps)
     - 58.8
     - 50.8
     - 36.1
   * - Slew (ps)
     - 75.7
     - 69.0
     - 75.8
   * - Tile registers (ps)
     - 371.2 (+10.3)
     - 404.5 (+17.9)
     - 402.8 (-5.6)
   * - Clock buffers
     - 2,089
     - 2,250
     - 2,092

The worst slew of top-22 is at ``clkbuf_2_3__f__021587_/A``, behind a
clock gate whose root buffer is already a BUFx16f. At FF every target
passes (insertion 236.5 to 264.5 ps, skew 28.0, slew 71.4, tile registers
at 275.0 ps, -14.7 from the top's mean), and ``pclk`` passes at both
corners (SS: 184.1 to 200.2 ps, skew 16.1, slew 43.1).

These trials were measured and dropped:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Trial
     - Result
   * - Clock wire values of M5 (``set_wire_rc -clock``) for the tree and
       its repair
     - Tree and estimates unchanged to 0.1 ps, so the platform's value
       does not reach the builder
   * - Double width and spacing on the 285 clock nets of 50 um or more,
       with the SRAM buffers at their pins
     - Slower under the same drivers, tile 10's pin at 192.2 ps against
       186.5, tile registers at 409.1 ps, slew 77.5
   * - BUFx16f or BUFx24 on the H-tree's levels 1 to 3, on the routed
       wires of the trial above
     - Tile 10's pin from 192.2 to 196.1 and 208.7 ps, because the larger
       input loads the level above
   * - A trunk of our own to the 12 tile pins, from the centre of the
       middle row along the rows to each column pair, the builder
       balancing the rest against it
     - Tile pins at 213 to 219 ps against 178 to 189 for the builder's
       H-tree at the same stage, and the builder's own latest latency
       396.7 ps against 383.6
   * - BUFx24 in the slew repair, or for gated trees' roots
     - Skew 41.3 and 44.2 ps, slew 80.3 ps at another leaf

The routed tree also moves between runs whose settings differ little.
Over the eight routed trials with the SRAM buffers at their pins, skew
read 34.2 to 46.4 ps and slew 70.3 to 85.4 ps.

The insertion targets are out of reach on this tile. A branching trunk
costs 0.42 ps/um at SS on the builder's H-tree, and more on ours, and the
farthest tile pin lies 371 um from the clk pin, so the tile pins come no
earlier than about 160 ps. The tiles' registers must lie within 20 ps of
the top's mean, so with the tile's mean of 189.3 ps the top's mean cannot
fall much below 330 ps. At 296.3 ps for the tile registers the tile's own
latest register would have to lie 110 to 135 ps from its clk pin, against
211.5 ps now and the tile's own target of 148.1 ps.

Drop
----

top-22a's own drop split read 2.249% at the top, already within its
2.5%, because the die is larger. The drop map shows the same cause as in
top-21 at other places. The worst points lie at mid-height in front of
the history banks' pin edges (bank 1 of copy 0 at x = 105.4 um, bank 1 of
copy 1 at 208.3 um, and the banks 0 facing them), 12 to 15.7 mV in
20 x 10 um bins against 5 to 8 mV in the rest of the south strip::

   sram_clock_5,VDD,M1,208.3320,19.7100,0.684296
   sram_clock_1,VSS,M1,105.4080,19.9800,0.015743

There the rows run from the last core strap to the macro's halo, up to
5.4 um fed from one side only, and the logic in front of the pins is the
densest of the strip (hold buffers on the SRAM inputs and the SRAM clock
buffers). ``flow/pdn_top.tcl`` now adds a strap pair just outside the
halo wherever that stretch is over half a strap pitch, 14 pairs in all,
and the SRAM clock buffers stand at their pins. The top's drop fell to
1.600% (11.2 mV), and the worst point is now at the collector's clock
gates in the channel between tile rows at (423.3, 119.6) um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``make check-ir``, activity 0.2
     - top-21
     - top-22a
     - top-22
   * - Top's share (2.5%)
     - 2.659%
     - 2.249%
     - 1.600%
   * - Tile's share (0.5%)
     - 0.416%
     - 0.532%
     - 0.532%
   * - Stacked at a tile (3.0%)
     - 0.818%
     - 0.974%
     - 0.972%

The split still fails, on the larger tile's own share (19.9 mW against
13.7 mW in tile-7). Sign-off's ``ir`` check alone (``--only ir``,
19 min 26 s), at the workload's power, passes with 1.433% (10.03 mV) on
VDD and 1.37% on VSS against its 3%, where top-21's whole run read
2.396%.

Timing and routing
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top-21
     - top-22a
     - top-22
   * - Final setup, SS and FF (ps)
     - +5.1
     - -4.2, +127.9
     - +3.3, +138.3
   * - Final hold, SS and FF (ps)
     - +7.8
     - +20.9, +7.3
     - +19.0, +7.7
   * - Global route overflow (tracks)
     - 182
     - 70
     - 47
   * - Router violations, detailed route and ECO
     - 0
     - 0, 0
     - 0, 0
   * - Repair buffers, final
     - 47,313
     - 53,086
     - 52,346
   * - Cells, final (taps and fill aside)
     - 118,287
     - 119,273
     - 118,561

Flat timing across the hierarchy passes in both modes at both corners
(func: setup +4.6 ps at SS, hold +4.7 ps at FF). The placed top of both
builds misses setup in the delivery plan (``u_ingest.u_plan``, -63.9 ps
at placement in top-22a) and on ``scan_en`` into the tiles, which the
flow times at the core clock before the tree. Repair closes both by the
final database. The early sign-off run on the final DEF gives SIGNOFF
PARTIAL, with placement, exceptions, constrained and sdc passing in
7 min 22 s.

Not run
-------

No whole sign-off run, no equivalence check, no hand-off views, no top
GDS and no testbench run were made on top-22. The settings of the slew repair were
moved from ``flow/cts_top.tcl`` into ``flow/karshi_fru.tcl`` after the
early sign-off run, with the strap clearance of ``flow/pdn_top.tcl``, and
the rebuilt top gave the same final slack and the same lines from every
check.
