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

The core is the synthesized cell area times 1.22, for the scan flops, the
clock tree and repair, over 64% utilization. The growth is what the routed
tile needs. With all 32 entries of the register file in flops, its cell
area came out at 1.25 times the synthesized one, and at the 1.20 of the
smaller file the routed tile filled 66% of its rows. The four clock gates
of each entry then took synthesis from 2,859 to 2,933 um2, and 1.22 keeps
the outline that the top places, with the routed cells at 1.23 times the
synthesized area. The core is 1.45:1 wide, under the 1.5:1 limit once
snapped. The width is a multiple of 0.432 um, which is a whole number of
sites (0.054 um) and of the M4, M5 and M6 pitches, so that the top can
place tiles on its tracks. The height is a multiple of two rows (0.54 um).
A margin of 1.08 um on every side holds the pins clear of the M5 power
straps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Synthesized cells, area
     - 18,621 cells, 2,933.2 um2
   * - Core area, 2,933.2 x 1.22 / 0.64
     - 5,591 um2
   * - Core, width snapped up from sqrt(5,591 x 1.45)
     - 90.288 x 62.100 um
   * - Die
     - 92.448 x 64.260 um (1.439:1)
   * - Placed utilization of the rows
     - 61.6%, before the clock tree and hold repair
   * - Routed utilization of the rows
     - 65.2%, with 256 clock and 2,268 repair buffers and inverters

These are the figures of run tile-28 (``runs/runs.rst``,
``runs/spares_1_2.rst``), whose synthesized netlist is tile-23's of
release 1.1, byte for byte.

Register file fence
~~~~~~~~~~~~~~~~~~~

The register file's storage and read muxes (all cells under
``u_regfile``, kept as a module in synthesis so that its cells carry the
name) sit in one region on the west side, where the broadcast buses enter.
The filter, clamp and blend fill the east side, between the read ports and
the result pins. The fence is sized like the core, from its own cells, and
takes the full core height. In tile-28 that is 1,838.5 um2 x 1.22 / 0.64
over 62.100 um, 56.44 um, snapped up to 56.592 um, so the fence runs from
x = 1.080 to 57.672 um and takes 63% of the core. Its 10,964 routed cells
fill 59.5% of it.

The region is inclusive, so the tree builder can put the buffers of the
gated clocks among the file's gates and flops, and after the tree every
buffer whose loads all lie in the fence joins the fence's group (191 in
tile-28). With an exclusive fence the tree builder put those buffers on
the fence's east edge, 20 to 36 um from their flops (``runs/trees.rst``).
``scripts/check_floorplan.py`` fails if any register-file cell lies
outside the fence or any other cell inside it.

The file's 2,048 storage flops are placed by bit, each bit of all 32
entries beside the read muxes of that bit, so the 64 flops of one entry
lie across the whole fence. Each entry therefore has four clock gates
(``u_gate_red``, ``u_gate_green``, ``u_gate_blue`` and
``u_gate_motion``), which drive 12 or 28 flops each with no leaf tree
across the fence. The 12 flops of a colour field lie along a stripe of 25
to 40 um and the 28 of the motion field along 50 to 55 um
(``runs/trees.rst``). The flow moves every clock gate to the middle of its
registers before the tree is built (Clocks).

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

The datapath's south pins (``cfg_*``, ``task_hist``, ``task_frac``,
``task_row``, ``task_clamp``) stand on the stretch of the south edge east
of the register-file fence. Spread along the whole edge, their 300 nets ran
east on M4 through the fence's muxes and filled its south half at global route
(``runs/tile_route.rst``). To fit that stretch, pins are at least 0.096 um
apart, two M5 tracks. Horizontal pins are on M4, vertical ones on M5.
``clk`` stands at the middle of the south edge (x = 45.756 um), about
2 um east of the registers' centre of mass, so that the tree starts near
the middle of its sinks rather than 24 um from the west corner, where pin
placement had put it (``runs/trees.rst``).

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

The tiles stand in 3 rows and 4 columns. Every tile origin lies on the
0.048 um pitch of the M4 and M5 tracks, so that the tiles' pins meet the
top's tracks, and the channels are the widest that keep the next tile on
that pitch: 12.000 um across and 11.964 um up, since 64.260 + 11.964 =
76.224 um is 1,588 pitches. The grid is 4 x 92.448 + 3 x 12.000 =
405.792 um by 3 x 64.260 + 2 x 11.964 = 216.708 um. Around it, the strips
must hold:

* the top's own cells at 55% utilization after 20% growth,
* the west strip two columns of neighbourhood banks (16.72 um wide each)
  with 8 um of logic in front of each column's pins,
* the south strip the history macros (33.6 um tall) with 8 um of logic
  above,
* the east strip the collector's cells at the same density.

The die is 1.8:1 west to east, and the floorplan grows its height in
steps of one row pair until all of these fit. The extra width goes to the
west strip and the extra height to the south strip. With the present tile
the first height fits: the grid, the south strip of 33.6 + 2 + 8 =
43.6 um and 8 um above the grid give a core 268.3 um tall, so the die is
272.700 um tall and 490.752 um wide, and the strips have 31,333 um2 for
the 23,119 um2 that the top's cells need.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Tile
     - 92.448 x 64.260 um (1.439:1)
   * - Top cells (tiles and SRAMs aside)
     - 10,596.0 um2, of which the collector 1,303.3 um2
   * - Strip area needed, 10,596.0 x 1.20 / 0.55
     - 23,119 um2 (31,333 um2 available)
   * - Die
     - 490.752 x 272.700 um (1.800:1)
   * - West, east and south strips
     - 67.536, 13.068 and 43.632 um
   * - Channels in the routed top
     - 11.96 to 12.00 um

These are the figures of run top-32 (``runs/runs.rst``,
``runs/spares_1_2.rst``), whose floorplan step printed the cell areas and
strip widths.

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

The SRAM pins all lie on one edge, on M4, as 24 nm squares. Under column
``c``, copy ``c``'s four history banks stand upright as two pairs that
face each other: bank 0 with its pins east, bank 1 west, bank 2 east and
bank 3 west. Banks 1 and 2 stand back to back, and each pair faces a gap
of logic (92.448 - 4 x 8.36 - 1.08) / 2 = 29.0 um wide, which holds the
logic that reads both banks. The copies stand at y = 3.168 um, copy 0
from x = 69.688 um and one copy every 104.448 um. The backs of bank 3 and
of the next copy's bank 0 meet across the channel. The eight
neighbourhood banks stand in two columns of four in the west strip,
mirrored so that their pins face east, with 8 um of logic in front of
each column, at x = 8.144 and 33.872 um, their lower edges from
y = 68.352 to 197.568 um. A hard blockage of 1 um round every macro keeps
cells off its edges. The floorplan check fails if a pin edge faces
another macro or the die edge within 8 um.

Each SRAM is moved west by less than a track pitch until its pins lie
midway between two M5 tracks, and ``place_macro`` then brings them onto
the M4 tracks. Where an M5 track crossed a pin, the router dropped a via
onto it, and the via's M4 enclosure reached the macro's own rails: in
top-7 every bank edge on that phase carried about 100 violations
(``runs/top_route.rst``).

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
   * - south, west strip
     - ``apb_*``, ``scan_in``, ``scan_out``, ``rst_n``, ``presetn``
   * - south, centre
     - ``clk``, ``pclk``, ``scan_en``

The history macros stand along the south edge and shut in any pin below
them, so the south pins keep to the west strip's stretch of that edge.
The clock pins and ``scan_en`` stand in the gap under the central channel
(x = 266.6 to 278.6 um), so that their trees start from the middle of the
die.
Pins are on M4 and M6 (horizontal) and M5 and M7 (vertical). Signals route
on M2 to M7 at the top and on M2 to M5 in the tiles.

Power grid
----------

The tile has M1 and M2 rails under the rows and M5 straps 0.216 um wide,
one VDD and one VSS every 4.32 um, which are its power pins. The top has
the same rails, M5 straps 0.12 um wide every 5.4 um over its own cells,
M5, M6 and M7 straps over the SRAMs down to their M4 rails, and a mesh of
M8 and M9 straps, 1.6 um wide, one pair every 8.1 um, over the whole die.
Via stacks join the mesh to the tiles' M5 straps. The macro grids of the
SRAMs and the tiles have a halo of 1 um, which keeps the core's M5 straps
and their via stacks off the macro edges, where the pins need every M5
track.

Beside each SRAM the rows run from the core's last strap to the macro's
halo, and are fed from that strap alone. Where that stretch is over half
a strap pitch, the top's grid adds a strap pair 0.5 um outside the halo
(13 pairs in top-32). Without them, the densest logic of the south strip,
in front of the history banks' pins, was fed over up to 5.4 um of rail
from one side, and was the worst point of the top's drop (2.249%, against
1.600% with them, ``runs/top-22.rst``). In top-32 the top's own drop
reads 1.719%.

The pitches follow from the drop shares, 0.5% (3.5 mV at 0.7 V) in the
tile and 2.5% at the top. We take a tile at 60 mW, which is above what we
expect, or about 20 uA/um2. A row then draws 5.4 uA per um, and the M1 and
M2 rails together (about 28 ohm/um) drop 5.4 uA x 28 x 4.32^2 / 8 =
0.35 mV between straps, 0.05%. Each M5 strap (about 3.9 ohm/um) collects
a band 4.32 um wide, 86 uA per um of its length, and is fed by the mesh
every 8.1 um, so it drops 86 uA x 3.9 x 8.1^2 / 8 = 2.8 mV, 0.39%. At a
12.5 um mesh it would be 6.6 mV, which is why the mesh is this
dense.

An even load would take 3.5 mV, the tile's whole share, with straps every
5.4 um, but the register file's clock gates and the tree buffers beside
them draw far more than the average row. With four gates an entry, the
rails under such a row gave 0.52 to 0.65% at 5.4 um, so the tile's straps
stand every 4.32 um (``runs/trees.rst``). In tile-28 the project's own
check reads 0.344% VDD and 0.370% VSS at an activity of 0.2, and
sign-off's analysis 0.256% and 0.220% (``runs/recording_147e058.rst``).
At the top, sign-off reads 1.246% VDD and 1.194% VSS in top-32.

Clocks
------

``clk`` enters on the south edge. The tile has one clock and 145 clock
gates (nine stage gates, three capture gates, the skid gate, four gates
per register-file entry and four read gates), each an ICG behind
``fru_clock_gate`` with its test enable on ``scan_en``. Placement leaves
every gate near the ``clk`` pin, which pulls it through the unbuffered
clock net, so before the tree is built each gate moves to the middle of
the registers that it clocks and detailed placement makes it legal there.
Left in the fence's south-west corner, the entry gates and the buffers
behind them crowded one spot, which gave the tile's worst drop (0.61%).
Each gate also takes its final size there, ICGx8DC, and is locked. Grown
to that size by the repair after the tree, the gates put 5.9 fF clock
pins on leaves that the tree builder had sized for 2.2 fF, with up to
99 ps of slew at the slow corner. The tree is built from the ``clk`` pin
with SLVT buffers (BUFx16f at the root, BUFx4, BUFx8 and BUFx12f below
it), bounded to 20 ps of skew and 40 ps of slew at the clock pins by the
layout tool's own options. In tile-28 it has 256 buffers, and the
project's check reads 151.1 to 177.6 ps of insertion, 26.4 ps of skew and
49.0 ps of slew at the slow corner. Skew and slew meet their targets of
37.0 and 74.1 ps, and so does every figure at the fast corner, but the
insertion misses its 148.1 ps (``runs/trees.rst``, ``signoff/pending``).
The latest register is five cells behind the pin, and at the slow corner
each cell takes 24 to 41 ps. Each tile carries its own insertion delay,
which its Liberty views give to the top.

At the top the tiles' ``clk`` pins have a trunk of their own, planned from
the tile grid, and the tree builder builds the tree of the top's
registers. The trunk starts with a BUFx16f at the ``clk`` pin, which
drives a centre buffer in the channel under the middle tile row, 128 um
away. The centre drives a west and an east half buffer (104 um each way),
and each half drives the column buffers of its two tile columns (52 um). A
column buffer sits on the middle row's pin line and drives a leaf buffer
under each of the three pins of its column, so the outer rows hang 76 um
away on the upper layers, over the tiles, and the middle row a few
microns. Each leaf then takes the size that brings its pin nearest the
latest one. In top-32 that made the four leaves of the middle row BUFx4
and one of the upper row BUFx3, and the estimates reach every pin between
197.6 and 201.8 ps. The leaves keep the long wires off the nets into the
tile pins, which are routed on the signal layers. The trunk has 20
buffers, all SLVT.

The top has 237 clock gates on ``clk`` and 13 on ``pclk``, one for every
register bank of three bits or more, outside the stream port registers,
that does not load in every cycle, and another 40 on ``clk``, one for each
SRAM clock pin. The registers behind a gate are a branch of their own,
which the tree builder balances against the free registers. In top-32 it
made 2,123 buffers for ``clk`` and 78 for ``pclk``. A clock net with a
single load whose driver is already a BUFx16f and whose edge is slower
than 60 ps gets a repeater halfway along. In top-t4 the tree builder's
root wire ran 168 um from the pin to its first branch and reached 79 ps of
slew once routed. In top-32 no net met that rule, and the tree has no
repeater. The SRAM clock gates are taken off the net before the tree is
built, because a tree of their own clocks the SRAMs early against the
flops and costs hold buffers at every SRAM input. After it, each gate is
placed beside its pin and takes its clock from the input of the register
leaf nearest the pin, or from one level higher, whichever brings its SRAM
pin nearest the registers' mean, because the gate into the pin's 25 fF is
some 20 ps slower than a leaf buffer. In top-32, 25 of the 40 take it
one level higher. Every gate is an ICGx5, since each routed ICGx4 gave 70 to 76 ps
of slew at its SRAM pin (``runs/sram_gates.rst``), and every driver of
such a tap is a BUFx16f. The tree builder bounds the slew only at register
pins, so after the tree every net whose edge reaches a load slower than
60 ps, or that spans more than 80 um into gates or registers, gets a
stronger driver.

The tiles' registers lie behind each pin by the clock tree latency of the
tile's slow Liberty view (``max_clock_tree_path``). Once both trees stand,
a delay cell at the ``clk`` pin goes in front of the early side, trunk or
register tree, so that the mean arrival of the top's registers meets that
of the tiles' registers at the slow corner. In top-32 the tiles' registers
came out 20.0 ps early on the estimates, and one delay cell (BUFx3) in
front of the trunk brought them to within 1.1 ps. Routed, the trunk reaches the
latest tile pin 209.6 ps after the ``clk`` pin at the slow corner, and
each tile's registers lie behind its own 151.1 to 177.6 ps, so the latest
of them is reached 387.2 ps after the pin. The top's registers and SRAM
pins are reached 334.6 to 379.6 ps after the pin, and the tiles'
registers sit up to 26.2 ps after the top's mean. Both insertion figures
are over the 296.3 ps target, and the top's skew (45.0 ps), slew
(80.7 ps) and tile offset miss their targets of 37.0 ps, 74.1 ps and
20 ps (``runs/spares_1_2.rst``, ``signoff/pending``). The slew is at the
four buffers under the collector gate of entry 25, which one BUFx16f
drives over 68 um of the east strip. The trunk takes about 210 ps and the
tile's own tree up to 178 ps, and the register tree's gated branches are
eleven to fourteen cells deep, so both sides would need 80 to 90 ps
less.

``pclk`` reaches about 600 APB registers in the west strip and gets a
small tree of its own. No path is timed between ``clk`` and ``pclk``,
beyond the one-period bound on each crossing.

The SDC counts port delays from the register nearest the mean clock
arrival, so every stage behind the tree reads it once, after the
parasitics are in (placement estimates, or the extracted wires for the
final reports and the tile's views). Read before them, it picked that
register from a tree without wires and repair padded every port path of
the tile by 40 to 50 ps. Behind its tree the top is timed in the
functional mode, with ``scan_en`` at 0. The flow's own mode times
``scan_en`` at the core clock from the mean arrival, about 450 ps into the
cycle, which no buffer tree meets across the die and which sign-off never
times, and repair spent itself on those ends.

The functional mode still times the hold of every scan input, because
the scan flop's hold check on ``SI`` without a condition stays in force
with ``SE`` at 0. On the final top without the stages below, no scan
input read worse in the shift mode than in the functional one
(``runs/shift_hold.rst``). The shift mode is repaired and checked all the
same. ``cts_shift`` after the tree and ``eco_shift`` after the ECO read
the SDC in the shift mode and repair the hold of the scan inputs and
outputs to 8 ps and 3 ps. Every other hold end is set aside there and no
existing cell may change, because that session sees no functional setup.
Left free on the placed top, it resized 268 functional hold and port
buffers and cost 42 ps of functional setup. A session on the final
database and its parasitics then reports the shift mode's slack
(``build/karshi_fru/final_shift.log``), and ``make check-slack`` fails on
a negative figure there that ``signoff/pending`` does not list.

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
     - Half the flops each, 2,098
   * - top
     - 0 to 11
     - Half of its share of top ``clk`` flops, tile ``t``'s chain 0, its
       chain 1, then the other half
   * - top
     - 12 to 14
     - Top ``clk`` flops
   * - top
     - 15
     - The ``pclk`` flops

At the top every chain starts on the free flop nearest its ``scan_in``
pin and ends on the one nearest its ``scan_out`` pin, because in the
functional mode the scan ports keep the stream budget of 300 ps, and a
chain end across the die missed it by 100 ps. The tiles sit inside their
chains for the same reason: straight from a port, ``scan_in[8]`` reached
tile 8's ``scan_in[0]`` 120 ps late. No chain mixes clocks, and none ends
on a synchronizer's first stage (``*.meta``). ``scan_en`` drives a tree
of BUFx4 buffers, one for every 24 sinks, grouped by place. The tile's
flow leaves ``scan_en`` free so that repair sees the shift paths. The
top's flow does so up to the clock tree, and behind it repairs the shift
paths' hold in the shift mode as well (Clock tree). Sign-off holds
``scan_en`` at 0 (func) or 1 (shift).

Spare cells
-----------

Both levels carry spare cells, so that a late fix can be made in metal
alone on the released base layers. The spares are placed and fixed in a
stage of their own (``flow/spares.tcl``), after the power grid and
before global placement, so that the placer, the tree builder and repair
see them as obstacles and leave them where they are. The tile's three
groups inside the register-file fence are the exception: they are placed
and fixed right after global placement, before repair and detailed
placement, each within 8 um of its site where it covers the least area of
placed cells, so that detailed placement moves few of the file's cells.
Fixed before global placement, anywhere in the fence, they took the
tile's global-route wire from 249,500 to 266,400 um and its overflowing
GCells from about 1,700 to 2,100 to 3,000, and detailed routing ended with
42 to 111 markers in the fence's south-east corner, by the clock pin.

Group
~~~~~

A group holds the kinds that a control fix in this netlist needs, in
the drives that the flow lets stand (no ``xp`` or ``x1p`` cell, for pin
access). The synthesized netlists use mostly inverters, buffers, the
non-inverting AND-OR and OR-AND gates (``AO21``, ``AO22``, ``OA21``,
``AO32``, ``OA332``), two-input AND and OR, and scan flops; the kit has no
two-input multiplexer, so the group's ``AO22`` with one of its
inverters is the mux.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Cell (RVT)
     - Count
     - Use
   * - ``INVx2``
     - 2
     - inversion, the mux's select
   * - ``BUFx2``
     - 1
     - a buffer or a delay for hold
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - gating terms
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - the netlist's most used two-input gates
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - inverting and-or terms
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - non-inverting and-or terms
   * - ``AO22x1``
     - 1
     - a two-input mux, with an ``INVx2``
   * - ``XOR2x1``
     - 1
     - a compare or a parity bit
   * - ``SDFHx1``
     - 2
     - state: a flag, a delayed enable
   * - ``ICGx1``
     - 1
     - a clock gate for a new register
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants; the ``TIELO`` also ties the group's inputs

That is 18 cells a group. The cells are RVT, the lowest leakage, since a
spare leaks for the life of the part and a change of threshold is not a
metal change.

Every input of a spare is tied to its group's ``TIELO`` and every output
is open. The flops' ``CLK``, ``D``, ``SI`` and ``SE`` and the clock gate's
``CLK``, ``ENA`` and ``SE`` are tied low too. The spare flops are not on
the scan chains and their clocks are held low rather than hung on the
tree: on a chain they would need the clock, which would load the tree,
add clock power and skew for cells that do nothing, and add hold paths
to the chains; off it they are quiet and need no timing. A spare flop
counts as quiet while its ``CLK`` and ``SE`` are on its group's tie net.
The scan stitching and the project's three scan checks pass over exactly
those, and count them, and any other scan flop must be on a chain.

A fix that uses a spare flop takes its ``CLK`` from a leaf net of the same
clock and the same clock gate (or ungated branch) as the registers it
exchanges data with, never simply the nearest leaf, which in the fence
belongs to one entry's gate and in the south-west corner may be
``pclk``. Where the new register must be testable it moves ``SE`` to the
nearest ``scan_en`` net and splices the flop into a chain of its clock
(``SI`` from the flop before it, its ``QN`` to the next), and the fix's
record gives that chain's new length. A spare clock gate takes ``SE``
from ``scan_en`` too. The fix then reruns the clock-tree check and hold at
FF in both modes. Because unused spares drive nothing, sign-off's
equivalence, structure and timing checks see no change from them.

Every spare cell and its tie net is ``dont_touch`` in the database, so
repair, resizing, the leakage swaps and the tree builder leave them as
they are, and no buffer is put on a tie net. The tree builder never meets
the spare flops, whose clocks are on the tie net.

A spare is slow over distance: an ``x1`` gate 30 um from the point it
fixes adds about 70 ps to the path, and 70 um about 195 ps, more than the
setup slack that either level leaves. The groups at the likeliest places
serve timing-critical fixes, and the spread bound below is for logic
fixes with that much slack.

The top's four ``REVISION`` metal bits (``doc/interface.rst``, Revision)
are placed by the same stage: each bit's ``TIELO`` and its unused
``TIEHI`` twin abut in one row beside the APB registers' read mux, about
(94.8, 25) um, fixed and held with their nets, so that the layout tool's
tie repair neither moves nor clones them.

Number and places
~~~~~~~~~~~~~~~~~

About 1% of each level's standard cells (fill and taps aside) are
spares. The groups are named ``spare_<site>_<n>`` after the site that the
stage gives them, and each group's cells lie in three abutting rows around
its site.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Level
     - Groups
     - Cells
     - Sites
   * - tile
     - 12
     - 216 (1.0% of 21,185 in tile-23)
     - A grid of 3 by 3 over the east side of the core, outside the
       register-file fence, where the filter, clamp and blend and their
       control lie (9 groups, one for every 232 um2), and 3 inside the
       fence, at a fifth of its width from its west edge and at a fifth,
       a half and four fifths of its height (one for every 1,170 um2); the
       fence's three join its group
   * - top
     - 50
     - 900 (1.0% of 90,453 in top-28)
     - The middle of each of the 6 channel crossings between the tiles,
       but the one at the die's centre, the top's busiest spot, whose
       group stands 16 um down its upright channel;
       the middle of each of the 17 channel runs beside a tile (9 upright,
       8 across), but the upright run below that crossing, whose group
       stands 8 um lower, clear of an overflowing GCell; 8 evenly along the south strip, above the history
       macros; 4 in the west strip in front of the neighbourhood banks,
       spread over the core's height so that its corners are covered; 4
       along the north strip; 6 in the east strip,
       beside the collector; 3 beside the APB registers and the settings
       transfer, in the south-west corner; 2 beside the delivery plan's
       centre, in the upright channel between tile columns 1 and 2, 16 um
       above each crossing

The top's sites follow the tiles' places, which the floorplan fixes, so
the sites move with the floorplan rather than standing at written
coordinates. The places where a late fix is likeliest get the most
groups: the delivery plan's cells fill the channels (31 groups lie in
them or at their crossings), the APB registers and settings transfer lie
in the south-west corner (3 more beside the 2 of the south strip there),
and the collector in the east strip (6). In the tile the control of the
filter, clamp and blend lies on the east side, which has 9 of the 12
groups on 37% of the core.

A site that falls on a macro, its halo or a blockage moves to the nearest
place where the whole group fits in free rows, and the stage fails if
none lies within 20 um. It prints each group's place and its distance
from the site. The floorplan check holds the final layout to the plan:
each level has its number of groups, each group is whole (18 cells of
the listed kinds, fixed, every input on the group's tie net, every
output open but the tie cell's), the fence's groups lie in the fence and
no other group touches it, and the groups are spread: no two centres
within 8 um, and every point of the core within the level's bound of a
group centre, in a straight line (top 70 um, tile 30 um), with the tiles
and macros counted as covered. No group lies on a GCell that the
level's global-route congestion report lists.

The tile's outline and the die stay as in release 1.1: the spares take
1.0% of each level's cells and about 0.8% of the cell area, which the
outlines' growth allows for.
