Floorplan and clocking of karshi-fru
====================================

This is the floorplan as the flow builds it. The tile is one hardened
block, placed twelve times in the top as a 3 by 4 grid, with the 24 SRAM
macros in strips on the west and south sides. Every size below is worked
out by the floorplan scripts from the synthesized netlist and the settings
in ``flow/fru_tile.tcl`` and ``flow/karshi_fru.tcl``, so the figures follow
the RTL. The figures quoted here are from the runs recorded in ``runs/``.

Tile
----

Outline
~~~~~~~

The core is the synthesized cell area times 1.20, for scan, clock tree and
repair growth, over 64% utilization. It is 1.45:1 wide, under the 1.5:1
limit once snapped. The width is a multiple of 0.432 um, which is a whole
number of sites (0.054 um) and of the M4, M5 and M6 pitches, so that the
top can place tiles on its tracks. The height is a multiple of two rows
(0.54 um). A margin of 1.08 um on every side holds the pins clear of the
M5 power straps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Synthesized cells, area
     - 13,791 cells, 2,119.3 um2
   * - Core area, 2,119.3 x 1.20 / 0.64
     - 3,974 um2
   * - Core
     - 76.032 x 52.380 um
   * - Die
     - 78.192 x 54.540 um (1.43:1)
   * - Placed utilization of the rows
     - 61.1%, before the clock tree and hold repair

Register file fence
~~~~~~~~~~~~~~~~~~~

The register file's storage and read muxes (all cells under
``u_regfile``, kept as a module in synthesis so that its cells carry the
name) sit in one exclusive region on the west side, where the broadcast
buses enter. The filter, clamp and blend fill the east side, between the
read ports and the result pins. The fence is sized like the core, from its
own cells: 1,057.9 um2 x 1.20 / 0.64 over the core height gives 38.0 um,
the full height of the core. ``scripts/check_floorplan.py`` fails if any
register-file cell lies outside the fence.

Pins
~~~~

Each pin is placed on the edge that faces the top's source of its net.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Ports
     - Reason
   * - west
     - ``bcast_data``, ``cap_en``, ``cap_addr``
     - The broadcast comes from the ingest in the west strip
   * - south
     - ``task_*``, ``cfg_*``, ``clk``, ``rst_n``, ``scan_*``
     - Tasks come from the crossbar beside the history macros below the
       column
   * - east
     - ``res_*``
     - Results go east and south to the collector

Horizontal pins are on M4, vertical ones on M5, at least 0.192 um apart.

Port budgets
~~~~~~~~~~~~

The tile's limits have no port budgets, so we derive them from the top.
Every tile input comes from a top register, and the longest route is the
broadcast from the ingest's bus register in the west strip to the far
column, about 350 um. At the slow corner that is about 90 ps of clock to
output (SDFHx1 into a few fF), about 150 ps of repeated wire on M6 and M7,
about 40 ps for the tree that fans the bus out to 12 tiles and 20 ps of
skew between the top's tree and the tile's, so 300 ps. The tile then has
740.7 - 300 - 22 = 418.7 ps to its first register, which is enough for an
input buffer and a clock-gate enable. Every tile output comes straight from
a register and goes to a top register, so the tile keeps about 200 ps for
clock to output and the output buffer and the top gets the rest.

The earliest input is the top's scan flop clock to output at the fast
corner, 33 ps, taken as 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - Min (ps)
     - Max (ps)
     - Mode
   * - All inputs but ``clk``
     - 20
     - 300
     - every mode
   * - All outputs
     - 0
     - 520
     - every mode
   * - ``scan_in``, ``scan_out``
     - 20 (in), 0 (out)
     - 3000
     - shift

Drivers are BUFx4_ASAP7_75t_R and loads 5 fF, as at the top.

Top
---

Outline
~~~~~~~

The tiles stand in 3 rows and 4 columns. Channels are 12 um snapped down
to the site and row grid, 11.988 um across and 11.880 um up, so the grid
is 4 x 78.192 + 3 x 11.988 = 348.732 um by 3 x 54.540 + 2 x 11.880 =
187.380 um. Around it, the strips must hold:

* the top's own cells at 55% utilization after 20% growth,
* the west strip two columns of neighbourhood banks (16.72 um wide each)
  with 8 um of logic in front of each column's pins,
* the south strip the history macros (33.6 um tall) with 8 um of logic
  above,
* the east strip the collector's cells at the same density.

The die is 1.8:1 west to east, and the floorplan grows its height in
steps of one row pair until all of these fit. The extra width goes to the
west strip and the extra height to the south strip.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Top cells (tiles and SRAMs aside)
     - 15,890.1 um2, of which the collector 2,678.1 um2
   * - Strip area needed, 15,890.1 x 1.20 / 0.55
     - 34,669 um2 (34,843 um2 available)
   * - Die
     - 454.032 x 252.180 um (1.800:1)
   * - West, east and south strips
     - 69.822, 31.158 and 52.380 um

The top's RTL was still changing while these runs were made, so the die
will move with it.

Tiles and history copies
~~~~~~~~~~~~~~~~~~~~~~~~

Tile ``t`` reads copy ``(t mod 3 + t div 3) mod 4`` and stands in the
column of that copy, with the lowest ``t`` nearest the history macros.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Column (copy)
     - Row 0 (south)
     - Row 1
     - Row 2
   * - 0
     - tile 0
     - tile 8
     - tile 10
   * - 1
     - tile 1
     - tile 3
     - tile 11
   * - 2
     - tile 2
     - tile 4
     - tile 6
   * - 3
     - tile 5
     - tile 7
     - tile 9

SRAMs
~~~~~

The SRAM pins all lie on one edge, on M4. Under column ``c``, copy ``c``'s
four history banks stand upright as two back-to-back pairs: bank 0 with its
pins west, bank 1 east, bank 2 west and bank 3 east. Each pin edge then
faces a gap of logic, (78.192 - 4 x 8.36 - 2 x 1.08) / 3 = 14.2 um wide.
The eight neighbourhood banks stand in two columns of four in the west
strip, mirrored so that their pins face east, with 8 um of logic in front
of each column. A hard blockage of 1 um round every macro keeps cells off
its edges. The floorplan check fails if a pin edge faces another macro or
the die edge within 8 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - west
     - ``s_smp_*``, ``s_hpf_*``
   * - east
     - ``m_pix_*``, ``m_hwb_*``
   * - south
     - ``apb_*``, ``scan_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``

Pins are on M4 and M6 (horizontal) and M5 and M7 (vertical). Signals route
on M2 to M7 at the top and on M2 to M5 in the tiles.

Power grid
----------

The tile has M1 and M2 rails under the rows and M5 straps 0.12 um wide,
one VDD and one VSS every 5.4 um, which are its power pins. The top has
the same rails and M5 straps over its own cells, M5, M6 and M7 straps over
the SRAMs down to their M4 rails, and a mesh of M8 and M9 straps, 1.6 um
wide, one pair every 8.1 um, over the whole die. Via stacks join the mesh
to the tiles' M5 straps.

The pitches follow from the drop shares, 0.5% (3.5 mV at 0.7 V) in the
tile and 2.5% at the top. We take a tile at 60 mW, which is above what we
expect, or about 20 uA/um2. A row then draws 5.4 uA per um, and the M1 and
M2 rails together (about 28 ohm/um) drop 5.4 uA x 28 x 5.4^2 / 8 = 0.55 mV
between straps, 0.08%. Each M5 strap (about 3.9 ohm/um) collects a band
5.4 um wide, 108 uA per um of its length, and is fed by the mesh every
8.1 um, so it drops 108 uA x 3.9 x 8.1^2 / 8 = 3.5 mV, 0.5% of the top's
share. At a 12.5 um mesh that would have been 8.2 mV, which is why the
mesh is this dense. These are estimates until sign-off's drop analysis
runs.

Clocks
------

``clk`` enters on the south edge. The tile has one clock and 41 clock
gates (stage gates, capture and skid gates, one per register-file entry
and the read gates), each an ICG behind ``fru_clock_gate`` with its test
enable on ``scan_en``. The tile's tree is built from its ``clk`` pin, so
each tile carries its own insertion delay, which its Liberty views give to
the top.

At the top the plan is a trunk from the south pin up the channels between
tile columns, with the tiles' ``clk`` pins and the top's registers as
sinks of one balanced tree. The SRAM clock pins are hung on the register
tree after it is built, not on a separate macro tree, because a separate
macro tree clocks the SRAMs early against the flops. Clock wires are
estimated as M5. ``pclk`` reaches about 600 APB registers in the south
strip and gets a small tree of its own. No path is timed between ``clk``
and ``pclk``, beyond the one-period bound on each crossing.

Scan
----

Every flop is swapped for its scan twin after the floorplan (DFFHQNxN to
SDFHxN of the same Vt). The kit's scan flops have only QN, so every chain
inverts at each flop, and a shift test must count the flops of a chain to
know its parity. After the first global placement the flops are ordered
along a snake of 10 um bands (west to east, then back) and cut into chains.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Chains
     - Contents
   * - tile
     - 0, 1
     - Half the flops each, about 1,470
   * - top
     - 0 to 11
     - Tile ``t``'s chain 0, then its chain 1, then top ``clk`` flops
   * - top
     - 12 to 14
     - Top ``clk`` flops
   * - top
     - 15
     - The ``pclk`` flops

No chain mixes clocks, and none ends on a synchronizer's first stage
(``*.meta``). ``scan_en`` drives a tree of BUFx4 buffers, one for every 24
sinks, grouped by place. The flow's constraints leave ``scan_en`` free so
that repair sees the shift paths, and sign-off holds it at 0 (func) or 1
(shift).
