top-3 to top-14: the top through routing
========================================

These runs take ``karshi_fru`` from placement through the clock tree,
global and detailed routing, the timing ECO and the final database, on the
views of the routed tile (tile-6, ``runs/tile_route.rst``). ``make top``
takes about 5.5 minutes on four threads from synthesis to GDS, of which
detailed routing is 40 to 70 s.

Pins on tracks (top-3, top-4)
-----------------------------

top-3 stopped at the start of detailed routing::

   [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/scan_out[0] (fru_tile).
   7268 pins have none ... 7268 pins of blocks lie on no track of their layer

The tiles stood on the 0.054 um site grid and the 0.27 um row grid, and
neither is a multiple of the 0.048 um pitch of M4 and M5, on which the
tiles' pins lie. The floorplan now puts every tile origin on that pitch,
with channels of 12.000 and 11.988 um, and places the SRAMs with
``place_macro``. A check of the floorplan found all 11,828 macro pin
shapes on their tracks.

SRAM edges (top-4 to top-8)
---------------------------

top-4 routed with 403 violations left after five rounds. They sat on the
pin edges of history copy 1, bank 0 and bank 1, on M4 and V4, and under
the south pins, which stood below the history macros. We moved the south
pins to the west strip's stretch of the edge (top-5, 431 left, and the
clock tree from the corner came out 110 ps longer), put ``clk``, ``pclk``
and ``scan_en`` in the gap under the central channel, and gave the SRAM
power grid a halo so that the core's M5 straps stop 1 um short of the
macros (top-6, 269 left). The violations stayed on the same two edges.

The router's wires showed the cause. Bank 0 of each copy faced the
channel, away from the logic that reads it, and its 64 read bits ran
under the macros in the 2 um strip along the die edge. top-7 turned the
banks into two pairs that face each other across a 21.8 um gap of logic.
That left 2,934 violations, now on the edges of banks 2 and 3 of every
copy and on none of banks 0 and 1:

::

   Metal Spacing net:_019386_ net:VDD 176.9160 3.5280 176.9520 3.5520 M4
   Corner Spacing net:_019258_ net:VDD 120.4560 3.5280 120.4690 3.5520

The failing edges were those whose 24 nm pins an M5 track crossed. There
the router drops a via onto the pin, and its M4 enclosure reaches the
macro's own rails 48 nm inside the edge. On the other edges it reaches
the pins on M4 from outside. top-8 moves every SRAM west, by less than a
pitch, until its pins lie midway between M5 tracks: 69 violations were
left, all at the south edges of tiles in rows 1 and 2, where the
channels' M5 straps and their via stacks ended next to the tiles' pins.
top-9 gives the tiles' power grid the same 1 um halo and routes clean.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Change
     - Router violations
   * - top-4
     - tiles and SRAMs on the tracks
     - 403
   * - top-5
     - south pins in the west strip
     - 431
   * - top-6
     - SRAM grid halo, clock pins in the centre
     - 269
   * - top-7
     - history banks in facing pairs
     - 2,934
   * - top-8
     - SRAM pins midway between M5 tracks
     - 69
   * - top-9
     - tile grid halo
     - 0

Timing (top-9 to top-12)
------------------------

top-9 ended at -47.8 ps of setup and -19.6 ps of hold. Hold missed on
four scan hops between ``u_history.rd_data`` registers, setup on the
broadcast write data into history copy 3 and on ``u_ingest.u_plan``. At
global route (here from top-6) the worst ends were all ``scan_en`` paths,
which the flow's own mode times at the core clock from a mean arrival
450 ps into the cycle::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.u_transfer.q[166]$_DFF_P_
          -155.8   slack (VIOLATED)

No buffer tree meets that across the die, sign-off never times it, and
repair goes by the worst end, so the real paths were left alone. Behind
its tree the top is now timed in the functional mode. A timing ECO stage
(``flow/eco.tcl``) then repairs the routed database against its extracted
parasitics and routes the change incrementally.

In top-10 the worst path was ``u_history.rd_data[352]`` to ``scan_out[3]``
at -102.7 ps at global route: a chain's last flop across the die from its
port, with the 300 ps stream budget that the scan ports keep in the
functional mode. Every chain now starts on the free flop nearest its
``scan_in`` pin and ends on the one nearest its ``scan_out`` pin. Since
top-3 the chains through the tiles have carried half of their top flops
before the tile, because ``scan_in[8]`` straight into tile 8's
``scan_in[0]`` missed by 120 ps behind the tree. top-11 met timing, but ``make check-scan`` failed::

   FAIL  chain 15 ends on the synchronizer stage u_apb_reset.meta$_DFF_P_

top-12 leaves synchronizer first stages out of the chain ends.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - top-9
     - top-10
     - top-11
     - top-12
   * - Setup WNS, slow (ps)
     - -47.8
     - -81.4
     - +0.8
     - +1.9
   * - Setup TNS (ps)
     - -1,934
     - -257
     - 0
     - 0
   * - Hold WNS, fast (ps)
     - -19.6
     - +4.8
     - +6.4
     - +7.1
   * - Hold buffers (tree, global route, ECO)
     - 5,689 + 3,395
     - 5,537 + 2,940 + 171
     - 4,340 + 4,149 + 154
     - 4,494 + 2,524 + 104
   * - Router violations
     - 0
     - 0
     - 0
     - 0

top-9 is read in the flow's own mode, the others in the functional mode.
top-10 was run outside ``make`` from the same scripts.

top-12 in figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clock tree, ``clk``
     - 603 buffers with ``pclk``, latency 206 ps at the tile pins and up
       to 445 ps at the top's registers
   * - Global route
     - 450 tracks into the 25% reserve on 428 gcell edges, none short of
       tracks; -56.4 ps and -384 ps of TNS after repair
   * - Placed cells, taps aside
     - 124,851 (17,619 registers, 49,935 repair buffers), 17,131 um2
   * - SLVT share
     - 17.6%
   * - Scan chains
     - 12 of 545 top flops around the tiles' 2 x 1,471, three of about
       3,490, and 615 on pclk

``make check-floorplan-top check-scan-top`` passed on ``final.def``, and
``make equivalence-top`` proved ``final.v`` equal to the RTL in 23 s, with
the tiles and SRAMs compared at their pins.

We started detailed routing from -56 ps at global route, because the
tile's routes came out 20 to 45 ps better than its global route, and the
top's did too.

Sign-off of top-12 and top-13
-----------------------------

``signoff run signoff/karshi_fru.toml --only
lock,function,logic,layout,timing,lvs,levels --out
build/signoff/karshi_fru_nodrc -j 4`` ran on top-12 for 59 minutes, with
``drc`` left out. It read +14.6 ps of setup and +7.0 ps of hold in every
mode and corner (``slack`` passed), 1.71% of static drop against the
top's 2.5%, 371 mW, 0 router violations and a clean LVS trace. It failed:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure
   * - ``clocks``
     - clock-pin slew 191.3 ps at the typical corner (at most 60), at
       ``u_history.u_window.base_right[0]``, 845 of 17,619 pins over, in
       both modes
   * - ``electrical``
     - 4 ports meet logic with no buffer: ``apb_pwdata[0]``,
       ``s_hpf_tdata[165]``, ``s_hpf_tdata[166]``, ``s_smp_tuser[47]``
   * - ``equiv``, ``rtl``
     - 24 of 9,296 macro inputs differ from the synthesized netlist and
       the RTL: the tiles' ``scan_in`` pins, which the RTL ties to 0 and
       the chains now drive; ``rtl`` leaves 79 registers and 3 outputs
       undecided beside them
   * - ``mutants``
     - 22 of 30 caught, 73.3% (at least 85)
   * - ``levels``
     - no run of the tile's own has judged this tile GDS

The slow clock edges were the leaves that carried SRAM clock pins as well
as registers. top-13 drives the SRAM pins from a BUFx12 beside each such
leaf, on the leaf buffer's input, and the ECO stage puts a buffer back on
any port that repair had left bare (8 ports). In the flow top-13 reads
+0.3 ps of setup and +5.9 ps of hold, with 3,061 + 2,176 + 34 hold
buffers and no router violation, and our own reading of the clock pins at
the typical corner found the register pins under 60 ps and 7 SRAM clock
pins over it, the worst 109.6 ps at ``u_history.g_copy[0].g_bank[2]``.
``make check-floorplan-top check-scan-top`` passed and ``make
equivalence-top`` proved ``final.v`` equal to the RTL in 22 s.

``signoff run signoff/karshi_fru.toml --only timing --out
build/signoff/karshi_fru_timing -j 4`` on top-13 took 35 minutes. It
passed ``clocks``, ``slack`` (+7.1 ps setup, +5.8 ps hold), ``sdc``,
``constrained``, ``exceptions``, ``corners`` and ``parasitics``, and the
port buffers. It failed ``electrical`` on slew at the slow corner in both
modes: 39 pins over, the worst ``u_collector.u_buffer.colour[3][80]/SE``
and ``rebuffer52455/A`` at 340.8 ps against 320. These are the
``scan_en`` tree, which the functional mode holds at 0, so repair behind
the tree no longer sees its slew. A ``repair_design`` in the ECO stage
cleared the slew in the flow but routed the design to -78.7 ps of setup,
and was taken out again.

top-14 is the same flow on the RTL as it stood at the end (17,946 top
registers against 17,619): +0.3 ps became -0.4 ps of setup in the flow's
reading, with +7.9 ps of hold, no router violation, ``make
check-floorplan-top check-scan-top`` passing and ``make equivalence-top``
proving ``final.v`` equal to the RTL in 27 s. No sign-off ran on top-14.

The ``equiv`` and ``rtl`` misses and ``levels`` are outside the layout:
the tiles' scan pins need an entry beside the top's own scan ports in
``[[inserted]]``, and ``levels`` needs a tile run that passes, which
``mutants`` stops (83.3% at the tile). The tile's GDS is written afresh
whenever its final stage reruns, and a new write differs in its bytes,
so a tile run judges only the GDS that it read. Not checked here: the
top's ``drc``, and flat timing across the hierarchy.
