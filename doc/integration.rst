Integration of karshi-fru
=========================

karshi-fru is handed over as one hard block, ``karshi_fru``, which holds
twelve copies of the hardened tile ``fru_tile`` and 24 SRAM macros. The
parent connects two clocks, two resets, the two west streams from the
render pipe, the two east streams to the display pipe, APB and the test
pins, and feeds the power mesh on M9. The function, the stream formats
and the registers are specified in ``doc/specification.rst`` and
``doc/interface.rst``.

The figures are from the layout of the RTL frozen at ``5fd8a22`` for
release 1.3, which is the routed tile of run tile-28, unchanged from
release 1.2, and the routed top of run top-35, the tile built from the
files of commit ``edaf7e3`` and the top from those of ``df90a9d``. The
pin, supply and timing-view figures are read from the hand-off views of
that build. Both levels give SIGNOFF PASS in the recording runs of
``runs/recording_5fd8a22.rst`` (tile +21.3 ps setup and +8.1 ps hold, top
+7.4 ps and +7.6 ps), and the top closes flat across the hierarchy with
+6.8 ps of setup and +7.7 ps of hold. The design is not signed off,
because the clock trees miss the project's own insertion targets at the
slow corner at both levels, and the top's tree also misses its skew and
tile-offset targets (``signoff/pending``). Every insertion delay below
therefore carries its run and can change.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Level
     - Outline
     - Layers
   * - ``karshi_fru``
     - 490.752 x 272.700 um, 1.800:1, origin at the lower left corner
     - Signals on M2 to M7, power rails on M1 and M2, straps on M5 to M7,
       and a mesh on M8 and M9 over the whole die. Pins on M4 and M6 (west
       and east edges) and on M5 and M7 (south edge)
   * - ``fru_tile``
     - 92.448 x 64.260 um, 1.439:1
     - Signals on M2 to M5, power straps and pins on M5. Pins on M4 (west
       and east edges) and M5 (south edge)

The parent routes nothing over ``karshi_fru``, because its own signals use
every layer up to M7 and its mesh takes M8 and M9 across the whole die.
The tile is placed only inside ``karshi_fru``, and its hand-off files serve
to rebuild the top and to time the two levels flat.

The pins of ``karshi_fru`` stand on three edges, each group in the span
below, measured at the pin centres in the hand-off LEF. The exact shapes
are in ``karshi_fru.lef``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Ports
     - Span along the edge
   * - west
     - ``s_smp_*``
     - y = 37.84 to 207.52 um (``tuser`` and the handshake 37.84 to
       59.73 um)
   * - west
     - ``s_hpf_*``
     - y = 0.73 to 271.84 um (``tuser`` and the handshake 36.88 to
       43.79 um), with ``tdata`` at 0.73 to 23.77 um and 270.35 to
       271.84 um
   * - east
     - ``m_pix_*``, ``m_hwb_*``
     - y = 108.88 to 204.64 um
   * - south
     - ``scan_in``, ``scan_out``
     - x = 2.27 to 3.66 um and 52.24 to 53.72 um
   * - south
     - ``rst_n``, ``presetn``, ``apb_*``
     - x = 53.78 to 61.65 um
   * - south
     - ``clk``, ``pclk``, ``scan_en``
     - x = 266.70, 266.65 and 266.84 um

Power
-----

The unit runs from one supply, 0.63 V at the slow corner and 0.7 V at
the typical corner at which the drop is analysed. The top's power pins
are its M9 straps, 1.6 um wide and 8.1 um apart on each net, from
y = 2.15 um to 270.55 um. There are 60 VDD straps centred at
x = 8.81 + 8.1k um and 60 VSS straps at x = 6.21 + 8.1k um (k = 0 to 59).
The 33 M8 straps of each net below them run east to west at the same
pitch, centred at y = 8.81 + 8.1k um (VDD) and 6.21 + 8.1k um (VSS) for
k = 0 to 32, and join them at every crossing.

The requirement allows 3% of static drop on each rail. It is spent inside
the unit, 0.5% in the tile and 2.5% in the top, because a tile's cells see
the top's drop at the tile's pins plus the tile's own. Both analyses take
the bumps as ideal sources, so any drop in the package, in the bumps or in
a grid of the parent's comes on top of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 32 30

   * - Level
     - Share
     - At 0.7 V
     - Sign-off, at the workload
     - Own split, activity 0.2
   * - ``fru_tile``
     - 0.5%
     - 3.5 mV
     - 0.256% VDD and 0.220% VSS at 6.734 mW (tile-28)
     - 0.344% VDD and 0.370% VSS (2.59 mV) at 20.5 mW (tile-28)
   * - ``karshi_fru``
     - 2.5%
     - 17.5 mV
     - 1.246% VDD and 1.194% VSS at 388.2 mW (top-35), an estimate
       with each SRAM at 6 mW
     - 1.606% VDD (11.24 mV) and 1.282% VSS at 489.0 mW, 0.753% stacked
       with the tile at ``g_tile[3]`` (top-35)

The two analyses feed the top differently. The sign-off configuration
names no feed points, so sign-off holds every M9 strap at the supply over
its whole length. Our own split (``make check-ir``, ``doc/verification.rst``,
Static drop) feeds the top through 10 um bumps every 25 um both ways, the
VDD bumps at (6.25 + 25i, 6.25 + 25j) um and the VSS bumps half a pitch
off, at (18.75 + 25i, 18.75 + 25j) um, each moved onto the nearest M9
strap of its net, which gives 220 VDD and 209 VSS feed points on this
die. The parent's bumps must be at least that dense over the whole die,
the south strip of history SRAMs included, where sign-off finds its
worst drop. In top-35 that is at the macros of history copy 0, 8.72 mV
on VDD at bank 3 (157.9, 20.1) um and 8.36 mV on VSS at bank 1
(111.1, 19.7) um. The worst VDD point of our own split (11.24 mV) lies in
the channel above tile row 0 in tile column 3, at (426.5, 120.7) um,
among the clock gates of the collector's output buffer
(``u_collector.u_buffer.g_entry[*].u_gate``) and the clock buffers
behind them. Its worst VSS point (8.97 mV) is in the south strip, at the
clock gates of history copy 3's bank 0, (393.5, 35.1) um. Each SRAM is
taken at 6 mW.

Inside the top, each tile is fed on its 21 VDD and 21 VSS straps on M5
(0.216 um wide, every 4.32 um), through via stacks from the top's M8 straps
wherever they cross, every 8.1 um. This is built by ``flow/pdn_top.tcl``
and needs nothing from the parent.

Clocks
------

Both clocks come from the parent and enter on the south edge. The unit
makes no clock of its own, and its clock gates are ICG cells inside each
level. Each SRAM has a clock gate of its own (ICGx5, SLVT) beside its
clock pin, so the macro is clocked only in the cycles of an access. In
shift mode both ``clk`` and ``pclk`` are the tester's shift clock.

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 50

   * - Clock
     - Period
     - Relation
     - Use
   * - ``clk``
     - 740.7 ps (func), 10 ns (shift)
     - the parent's core clock
     - Core, every stream port
   * - ``pclk``
     - 10 ns
     - asynchronous to ``clk``
     - APB and its registers, scan chain 15

The constraints take 22 ps of setup and 8 ps of hold uncertainty on every
clock, so the parent's jitter and its own skew at the pins must stay within
them. Every crossing between the two clocks is inside the unit
(``doc/specification.rst``, Clocks, resets and modes).

The insertion delays are measured from the clock pin of the level. The
port budgets count from the mean arrival at the level's registers, and the
parent's registers on the streams must be clocked at that arrival.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Clock
     - Reaches
     - SS (ps)
     - FF (ps)
     - Run
   * - ``clk``
     - Top registers and SRAM clock pins
     - 330.6 to 393.2
     - 221.3 to 263.5
     - top-35
   * - ``clk``
     - Tile registers, from the top's pin
     - up to 390.6
     - up to 260.0
     - top-35
   * - ``clk``
     - Tile registers, from the tile's pin
     - 151.1 to 177.6
     - 92.9 to 113.6
     - tile-28
   * - ``clk``
     - Mean arrival at the top
     - 351.1
     - 234.5
     - top-35
   * - ``clk``
     - Mean arrival in the tile
     - 163.7
     - 102.8
     - tile-28
   * - ``pclk``
     - Top registers
     - 188.5 to 206.3
     - 124.9 to 139.0
     - top-35
   * - ``pclk``
     - Mean arrival at the top
     - 191.0
     - 128.1
     - top-35

The ranges and the mean arrivals are from our clock-tree check
(``make checks``), which reads the slow and fast corners only. Read in
the same session, the latest tile clock pin is reached 213.0 ps after the
top's ``clk`` pin at SS and 146.4 ps after it at FF. The earliest tile
pin was not measured, because the check prints only the latest. The tile
whose registers lie farthest from the top's mean is ``g_tile[9]`` at SS,
25.6 ps late, over our own bound of 20 ps, and ``g_tile[2]`` at FF,
14.7 ps late. In the tile, skew and slew meet our own targets of
``doc/verification.rst`` (Clock tree targets) at both corners. At the top,
``clk`` misses the skew target with 62.6 ps at SS and 42.2 ps at FF, and
meets the slew target with 70.9 ps and 64.7 ps. ``pclk`` meets every
target. The insertion at SS misses its target at both levels. All of
these misses are listed in ``signoff/pending``.
Sign-off's recording runs of tile-28 and top-35 pass their clock checks,
with at most 31.8 ps of slew at the top's clock pins at TT (at most 60).
Their port-register figures are under Port timing. Sign-off also reports
a skew of 40.3 ps at the top, which it does not bound.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Reset
     - Domain
     - Minimum low time
     - Synchronized into
   * - ``rst_n``
     - core
     - 80 ns (8 ``pclk`` cycles)
     - ``clk`` and ``pclk``
   * - ``presetn``
     - APB
     - 80 ns (8 ``pclk`` cycles)
     - ``pclk`` and ``clk``

Both are low active and asynchronous at the pins. Every register resets
synchronously, through a two-flop synchronizer in its own domain, so both
clocks must run while either reset is low. The 80 ns cover both
synchronizers and one round of the handshake between the clocks
(``doc/specification.rst``, Clocks, resets and modes).

The logic needs no order of release, because each reset is also
synchronized into the other domain. The core becomes ready only once both
are released, since it reloads its settings over the handshake. We ask
the parent to release ``presetn`` together with ``rst_n`` or before it,
which is what was simulated. The testbench releases both at once or
resets one alone, and the reset simulation releases ``presetn`` less than
1 ns after ``rst_n``. A longer delay of ``presetn`` was not simulated.

The APB master must be in reset with the unit and make no access while
``presetn`` is low. After ``rst_n`` the unit drops both input streams
until their next frame start, and the DMA must restart the prefetch at a
frame's left band 0, because pairs of the next frame that it sent before
the reset are lost. What each reset does to the ports is in
``doc/interface.rst``, Resets.

Port timing
-----------

Each budget is the share of the cycle that the parent takes outside the
pin, counted from the mean clock arrival in the table above. An input
budget of 300 ps means that the parent's register and wire reach the pin
300 ps after that arrival, and the unit meets setup in the rest of the
cycle. An output budget of 370 ps means that the parent needs 370 ps from
the pin to its own register. The minimum delays are 0 on every port,
which the unit meets for hold. Every port is timed with a
BUFx4_ASAP7_75t_R driving it and a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 26

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Mode
   * - ``s_smp_*``
     - ``clk``
     - 300
     - 300
     - both
   * - ``s_hpf_*``
     - ``clk``
     - 330
     - 330
     - both
   * - ``m_pix_*``
     - ``clk``
     - 370
     - 370
     - both
   * - ``m_hwb_*``
     - ``clk``
     - 300
     - 300
     - both
   * - ``apb_*``
     - ``pclk``
     - 4,000
     - 4,000
     - both
   * - ``scan_in``, ``scan_out`` 0 to 14
     - ``clk``
     - 3,000 (func 300)
     - 3,000 (func 300)
     - shift
   * - ``scan_in``, ``scan_out`` 15
     - ``pclk``
     - 3,000 (func 4,000)
     - 3,000 (func 4,000)
     - shift
   * - ``scan_en``
     - ``clk``
     - 3,000
     -
     - shift, held at 0 in func
   * - ``rst_n``, ``presetn``
     - none
     - at most 740.7 to the synchronizers
     -
     - no hold check

Every stream output comes straight from a register, and no stream input
reaches a stream output through logic alone. The APB read data and
``apb_pslverr`` are decoded from ``apb_paddr``, ``apb_psel`` and
``apb_penable`` within the access, in the 2 ns that the two 4 ns budgets
leave of the ``pclk`` cycle. Timed flat across the hierarchy over both
modes and corners, the top closes with +6.8 ps of setup at SS and +7.7 ps
of hold at FF (top-35 with tile-28). In sign-off's recording runs the
``clk`` port registers arrive within 14.7 ps of their mean at the top and
within 11.9 ps in the tile, at SS (at most 37.0).

The views carry the budgets in two ways. ``karshi_fru_func.sdc`` and
``karshi_fru_shift.sdc`` hold them as input and output delays, so a
parent that times the unit flat, from ``karshi_fru.v`` and its SPEF,
reads them there. The Liberty views hold what the routed level needs at
each pin (setup and hold against its clock at an input, the delay from the
clock at an output), measured with its own wires and clock tree. They are
written without driving cells, so the parent's own driver at each pin is
counted once. The SRAMs have a typical timing view only and are timed
with twice the cell derate, so every figure through them is an estimate.

Streams
-------

The render pipe drives the sample stream and the history prefetch, and
the display pipe takes the pixel and write-back streams. The formats are
in ``doc/interface.rst``. What each side must do is below, with what the
unit does when it does not.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Rule
     - Sample stream (``s_smp``)
     - Otherwise
   * - Order
     - Samples in band-column order of their cells (cell column, then
       cell row), each cell once, lanes of a beat in any order
     - Sample dropped, ``SMP_ORDER``
   * - Release
     - Exactly ``8 * W`` releases in each band, each sample that a group
       needs in or before the beat that releases it
     - Undefined pixels, or the extra release dropped with ``SMP_MARK``
   * - Lead
     - No sample more than 64 columns ahead of the first group that needs
       it
     - Sample dropped, ``SMP_WINDOW``
   * - Jitter
     - Each sample at its cell origin plus the committed jitter phase
     - Sample dropped, ``SMP_JITTER``
   * - Marks
     - Band start on the first beat of each band, with frame start, eye
       and band index
     - ``SMP_MARK``, beats dropped until the next frame start
   * - Handshake
     - A beat stays offered while ``s_smp_tready`` is low, which may
       happen in any cycle
     - AXI4-Stream rule

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Rule
     - History prefetch (``s_hpf``)
     - Otherwise
   * - Order
     - Column pairs 0 to ``W/2 - 1`` of each band, 14 beats a pair, bands
       in the sample stream's order
     - ``HPF_MARK``
   * - Burst
     - Once a pair's first beat is taken, ``s_hpf_tvalid`` stays high for
       its 14 beats
     - ``HPF_GAP``
   * - Marks
     - Pair start, pair index, eye, frame start and band index on the
       first beat of each pair
     - ``HPF_MARK``, pairs dropped until the next frame start
   * - Release
     - A band's prefetch may wait until the band before has left
     -
   * - Rate
     - 14 beats every 16 cycles at 3 pixels a cycle
     - The sample stream stalls

The display pipe takes ``m_pix`` and ``m_hwb``, which carry the same
groups in the same order. Either ``tready`` may be low in any cycle and no
pixel is lost. With both high, every group leaves 24 cycles after its
releasing beat was accepted. While either is held back, the unit stops
releasing groups once its 26-group store is full, so holding the
write-back stream stalls the pixels too after a while. To keep 3 pixels a
cycle the display pipe must take a beat on both streams in every cycle.

History memory image
--------------------

The write-back stream is stored by the parent's DMA into a history image,
and the prefetch reads it back for the next frame. Each eye has two
images, A and B. Frame ``n`` writes image ``n mod 2`` of its eye and reads
image ``(n + 1) mod 2``, so no image is read and written in one frame
(``doc/interface.rst``, History memory image).

An image holds one 64-bit word a texel, in band-column order. The texel
of column ``x`` and frame row ``y`` is word

.. code-block:: text

   (y div 24) * 24 * W + 24 * x + (y mod 24)

at byte offset 8 times that from the image's base. Bits 39:0 hold the
colour and the count, as in a prefetch lane, and bits 63:40 are 0. An
image holds ``24 * NB * W`` words, 117,964,800 bytes at ``W = 3840`` and
``NB = 160``, and the unit needs four. A write-back beat of group ``g`` in
column ``x`` of band ``b`` fills the three consecutive words from
``24 * W * b + 24 * x + 3 * g``, so the DMA writes each image in order.

Beat ``q`` of prefetch pair ``p`` in band ``b`` gathers band rows
``2q - 2`` and ``2q - 1`` (frame rows ``24b + 2q - 2`` and ``24b + 2q - 1``)
at columns ``2p`` and ``2p + 1``. Rows -2 and -1 come from the band above
and rows 24 and 25 from the band below, in the same eye's image. Rows
outside the frame may hold anything. For example, with ``W = 3840``, beat
0 of pair 5 in band 2 starts with texel (10, 46), word
``1 * 92160 + 240 + 22 = 92422``, at byte offset 739,376.

Software initializes both images of each eye before the first frame,
normally to 0, and the first frame then blends with count 0.

Scan
----

The top has 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``.
``scan_en`` is held at 1 while the tester shifts and at 0 in functional
operation. Both clocks run at the 10 ns shift clock, and the shift budgets
are 3 ns in and out. The kit's scan flop has only an inverted output, so
a chain inverts at every flop, and whether a chain inverts end to end
depends on its length and its inverters.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Chains
     - Clock
     - Flops a chain (top-35)
     - End to end
   * - 0 to 11
     - ``clk``
     - 4,631, of which 4,196 are the two chains of tile ``k``
     - inverting
   * - 12 and 13
     - ``clk``
     - 4,631
     - inverting
   * - 14
     - ``clk``
     - 4,632
     - not inverting
   * - 15
     - ``pclk``
     - 615
     - inverting

The lengths and polarities are what ``tests/scan/scan_chains.py`` finds in
top-35's netlist. Inside the tile, chains 0 and 1 have 2,098 flops each
and neither inverts. ``make scan-sim`` shifts a pattern through every
chain of both levels, and on these netlists every chain returned it. No
test patterns have been made for the chains.

Spare cells and metal revisions
-------------------------------

Both levels carry spare cells for a fix in metal alone: 12 groups in each
tile and 50 in the top, 18 cells each (``doc/floorplan.rst``, Spare
cells). ``doc/spare_map.rst`` gives every group's place, and the top's
``REVISION`` tie pairs, in the released layouts. It is written by ``make
spare-map`` from the final DEF files. A group's cells are named
``spare_<group>_00`` to ``spare_<group>_17``, and every input sits on the
net ``spare_<group>_tie``, driven by the group's ``TIELO``.

A fix takes the cells it needs from the group nearest to the logic it
changes. Each input that it uses leaves the tie net for its new signal,
and the inputs it leaves unused stay tied. A spare flop's clock comes
from a leaf net of the same clock and clock gate as the registers that it
talks to, and a flop that must be testable moves ``SE`` to ``scan_en`` and
joins a chain of its clock. Each tile is one master, so a fix inside the
tile changes all twelve copies. The fix then moves the next ``METAL`` bit
of ``REVISION`` from its ``TIELO`` to its ``TIEHI`` twin, so software can
tell the revision (``doc/interface.rst``, Revision). The procedure, its
make target and its sign-off configuration are in ``doc/eco.rst``.

Hand-off files
--------------

``make handoff`` writes the views of both levels into
``build/handoff/fru_tile/`` and ``build/handoff/karshi_fru/`` and checks
them. ``make handoff-tile`` and ``make handoff-top`` do one level, and
``make signoff`` runs it after the sign-off runs and the project's own
checks. Every file is a copy from the level's build folder, named for its
level. From a clean checkout, ``make tile top`` rebuilds both levels to
GDS with the tools that ``tools/README.rst`` lists.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The routed layout with the cells' GDS merged in. The top holds the
       tile's GDS. The SRAMs are empty cells, since the kit has no GDS for
       them
   * - ``LEVEL.lef``
     - The abstract for placing the level as a hard macro. The tile has
       its pins on M4 and M5, VDD and VSS on its M5 straps, and M1 to M5
       blocked. The top has its signal pins on M4 to M7 at the edges that
       ``doc/interface.rst`` gives (streams west and east, APB and test
       pins south), VDD and VSS as its own M8 and M9 grid, and M1 to M7
       blocked
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at SS, TT and FF, each written in a session of its own
       from the extracted parasitics, with propagated clocks and no
       driving cells. ``scan_en`` is left free, so the scan ports have
       arcs, and the top's ``scan_en`` setup (about 0.8 ns against
       ``clk`` at SS) holds only in shift. The top's views rest on
       typical-only SRAM models and are estimates
   * - ``LEVEL.v``
     - The final netlist, without taps and fillers
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Extracted parasitics of the final database. The kit has one set of
       extraction rules, so the three files hold the same values
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The level's constraints in each mode, in ps and fF, with
       ``scan_en`` held at 0 or 1. The timer reads ``constraints/LEVEL.sdc``
       on the routed database and writes it back for the mode, so the
       files need none of the build's variables. Driving cells name no
       library, so the files read at any corner

The checks compare the LEF outline and pin names with the GDS, hold the
pins to their edges and the supply pins and blockages to their layers,
match every netlist port against each Liberty view, and read each SDC
into the timer on the netlist, failing on any object that is not found.
``make check-handoff-cases`` shows each check failing on its bad input
in ``tests/cases/``.

On the views of tile-28 and top-35 every check passes, with these
results.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``fru_tile``
     - ``karshi_fru``
   * - LEF against GDS
     - 92.448 x 64.260 um, 625 pin names agree
     - 490.752 x 272.700 um, 926 pin names agree
   * - Pin edges
     - 623 signal pins, 210 west, 81 east and 332 south
     - 924 signal pins, 540 west, 266 east and 118 south
   * - Supplies and blockages
     - 21 VDD and 21 VSS straps on M5, M1 to M5 blocked
     - 33 M8 and 60 M9 straps a net, M1 to M7 blocked
   * - Liberty against netlist
     - 623 ports in each of the three views
     - 924 ports in each of the three views
   * - SDC in the timer
     - every object found, 1,891 lines in each mode
     - every object found, 2,817 lines (func) and 2,818 (shift)
