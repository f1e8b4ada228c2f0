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
bank to gate, although the specification's list names its pixel registers,
because every register there loads in every cycle. Arrays whose entries
are gated one by one are packed. Unpacked, sign-off's reading of the RTL
took them for memories with a write clock an entry, which it cannot map,
and the ``rtl`` check stopped on them.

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
     - 58,529
   * - Registers
     - 17,946
     - 17,946
   * - Clock gates
     - 14
     - 231
   * - Synthesized area (um2)
     - 51,902.7
     - 50,395.2
   * - Placed setup and hold (ps)
     - +22.2, +24.1
     - +24.0, +24.3
   * - Repair buffers, placed
     - 39,117
     - 35,649
   * - Clock buffers, tree wire
     - 592, 27 mm
     - 2,179, 72 mm
   * - Hold buffers inserted (tree, global route, ECO)
     - 7,009
     - 17,442
   * - Repair buffers, final
     - 51,574
     - 60,319
   * - Final setup and hold (ps)
     - +0.2, +7.9
     - -0.2, +7.1
   * - Cells, final (taps and fill aside)
     - 129,606
     - 123,302
   * - Router violations
     - 0
     - 0

Synthesis lost 8,246 of its 12,191 AO32 cells and 7,221 inverters, most
of them the enable muxes and their selects, and placement needed 3,468
fewer repair buffers.

Hold went the other way. The final top keeps 17,374 hold buffers, against
6,989 in top-17, and 6,004 of their chains end on a scan input, against
772. The chains are stitched by location alone, so most shift paths now
run between registers behind different gates, whose clocks differ by the
gate and its leaf tree, and the flow repairs hold on them at the core
clock. Ordering the chains by gate is the likely remedy. It was not
tried.

The worst path is the one of top-17, the history write data from
``u_history.bank_wdata`` to bank 3 of copy 3, which lies across the die
from it::

   0.0  491.0 ^ u_history.bank_wdata[138]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   3.2 1202.8 v u_history.g_copy[3].g_bank[3].u_bank.u_macro/wdata_in[18]
  -50.0 1202.6   library setup time
         -0.2   slack (VIOLATED)

It stood at +0.2 ps in top-17, and at +2.9 ps in a first run of this
change whose arrays were still unpacked, with the same cells and other
register names. The wire, not the gate, sets it. Sign-off's own timing of
the final top passes with +4.6 ps of setup (``u_ingest.band[3]`` to
``u_plan.u_walk.fovea_hi[9]``) and +7.2 ps of hold over every mode and
corner, against +3.6 and +7.8 ps for top-17, but the flow's reading is
what ``make check-slack`` judges, and it fails there. The worst path into
a gate's enable has +15.7 ps in the final top (``u_pop.u_count_gate``)
and +45.7 ps after placement.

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
     - 10.96
   * - Registers
     - 31.28
     - 18.41
   * - Logic
     - 37.62
     - 36.77
   * - SRAMs
     - 293.19
     - 293.18
   * - Tiles, 12 at 4.328
     - 51.94
     - 51.94
   * - Total
     - 425.45
     - 411.26

The registers of the top draw 12.9 mW less, because most of them now see
a clock edge only when they load. The clock network draws 0.5 mW less,
although its wire grew threefold. In top-20's run the check took the tiles from their Liberty views
and printed 359.3 mW. A power run of the tile in the same build gives
4.328 mW, as tile-6's sign-off did, so the tiles' 51.94 mW are added here
as in top-17's total.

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
levels, and ``slack`` and ``power`` at the top, each run on its own. No
whole sign-off run, no mutants and no equivalence check of the flow's
netlists were run on top-20. ``make check-slack`` fails on the final top
(-0.2 ps), which ``signoff/pending`` does not list.
