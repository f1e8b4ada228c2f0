top-20: every register bank of the top on a clock gate
======================================================

Up to top-17 only the APB registers and the core settings took their clock
from ``fru_clock_gate``. The ingest, delivery plan, history window,
crossbar and collector banks held their value through enable muxes, and
the top read 425.5 mW at the workload. top-20 follows the rule of the
specification (Clock gating): every bank of three bits or more that does
not load in every cycle gets a gate of its own, whose enable is exactly
the condition that the mux selected with, reset and flush included. The
stream port registers and the banks of one or two bits keep their muxes.
The tile was gated throughout already, so its RTL and layout are those of
tile-6.

The top has 217 new gates, 231 in all. Most sit on storage: the bank
queues (32), the motion mirror (48), the plan's value, word, group and
layout queues (42), and the collector's 26 entries. Reprojection has no
bank to gate, although the specification's list names its pixel
registers, because every register there loads in every cycle. Arrays
whose entries are gated one by one are packed. Unpacked, sign-off's
reading of the RTL took them for memories with a write clock an entry,
which it cannot map, and the ``rtl`` check stopped on them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-17
     - top-20
   * - Synthesized cells
     - 75,206
     - 58,821
   * - Registers
     - 17,946
     - 17,946
   * - Clock gates
     - 14
     - 231
   * - Synthesized area (um2)
     - 51,902.7
     - 50,420.3
   * - Placed setup and hold (ps)
     - +22.2, +24.1
     - +15.4, +25.9
   * - Repair buffers, placed
     - 39,117
     - 33,797
   * - Clock buffers, tree wire
     - 592, 27 mm
     - 1,343, 70 mm
   * - Hold buffers inserted (tree, global route, ECO)
     - 7,009
     - 13,094
   * - Repair buffers, final
     - 51,574
     - 54,591
   * - Final setup and hold (ps)
     - +0.2, +7.9
     - +7.4, +8.1
   * - Sign-off setup and hold (ps)
     - +3.6, +7.8
     - +9.4, +7.9
   * - Cells, final (taps and fill aside)
     - 129,606
     - 116,437
   * - Router violations
     - 0
     - 0

Synthesis lost 8,402 of its 12,191 AO32 cells and 7,163 inverters, most
of them the enable muxes and their selects, and placement needed 5,320
fewer repair buffers.

Hold went the other way. The final top keeps 13,049 hold buffers, against
6,989 in top-17, and 5,416 of their chains end on a scan input, against
772. The chains are stitched by location alone, so most shift paths now
run between registers behind different gates, whose clocks differ by the
gate and its leaf tree, and the flow repairs hold on them at the core
clock. Ordering the chains by gate is the likely remedy. It was not
tried.

The worst path of the flow's final reading is still the history write
data, from ``u_history.bank_wdata`` to the banks of copy 3 across the die.
It is set by the wire and moves by several picoseconds with register
names and coding alone: two earlier runs of this change, with the same
logic coded differently, read +2.9 ps and -0.2 ps there. The worst path into a gate's
enable has +20.8 ps in the final top, from the port ``m_hwb_tready`` into
the write-back stream's head gate in the collector (``pop``), and +85.9 ps
after placement. Sign-off's worst setup path is also on that port, into
the write-back port register.

Power
-----

Sign-off's ``power`` check on the final top, with the activity of the
``workload`` run at the typical corner, gives these groups in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - top-17
     - top-20
   * - Clock network
     - 11.42
     - 10.24
   * - Registers
     - 31.28
     - 18.45
   * - Logic
     - 37.62
     - 35.28
   * - SRAMs
     - 293.19
     - 293.14
   * - Tiles, 12 at 4.328
     - 51.94
     - 51.94
   * - Total
     - 425.45
     - 409.04

The registers of the top draw 12.8 mW less, because most of them now see
a clock edge only when they load, and the clock network 1.2 mW less,
although its wire grew from 27 to 70 mm. In top-20's run the check took
the tiles from their Liberty views and printed 357.1 mW. A power run of
the tile in the same build gives 4.328 mW, as tile-6's sign-off did, so
the tiles' 51.94 mW are added here as in top-17's total.

Checks
------

The testbench gave BENCH PASS in all 12 runs, with logs equal to top-17's
but for the run times, and the workload's figures unchanged (2.979 pixels
a cycle, latency 24 for every pixel). The unit benches pass, and each
gives the same results on the old and the new RTL. The plan, history,
chain, collector and crossbar benches released their reset at a rising
edge from a timed process, and Verilator let the registers behind a gate
see the new value at that same edge. They now release it at a falling
edge.

Sign-off's ``design``, ``crossings`` and ``rtl`` checks pass at both
levels, and ``slack`` and ``power`` at the top, each run on its own. The
reset check, the scan flush of the routed top, the scan and floorplan
checks and ``make check-slack`` pass. No whole sign-off run, no mutants,
no equivalence check of the flow's netlists and no clock-tree, IR-drop or
flat-timing check were run on top-20.

top-21: chains ordered by gate, on tile-7
------------------------------------------

top-21 is top-20's RTL with the clock trees of ``runs/trees.rst`` (tile-7,
SLVT tree buffers, a clock buffer for each SRAM, tree bounds of 20 ps and
40 ps), and with the scan chains ordered by clock gate: the flops behind
one gate stay together in snake order, and the groups follow the snake
order of their centres (``scan_order_by_gate`` in ``flow/karshi_fru.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-20
     - top-21
   * - Repair buffers, final
     - 54,591
     - 47,313
   * - Cells, final (taps and fill aside)
     - 116,437
     - 118,287
   * - Final setup and hold (ps)
     - +7.4, +8.1
     - +5.1, +7.8
   * - Router violations
     - 0
     - 0

The clock trees meet ``pclk``'s targets, but ``clk`` misses all three at
SS: insertion 327.0 to 385.8 ps (296.3), skew 58.8 ps (37.0) and slew
75.7 ps at ``clkbuf_3_1__f__020498_/A`` (74.1), with the tiles' registers
reached after 371.2 ps. Behind 231 gates the tree has 2,089 buffers
against 801 in top-19, and the gated branches are balanced against the
free ones only coarsely.
