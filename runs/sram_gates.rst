top-s1: clock gates at the SRAM clock pins
==========================================

The kit's SRAM views charge their clock pins' energy (1.345 pJ an edge)
on every edge, with no condition on an access, and every macro clock ran
in every cycle. At 1.35 GHz that is 3.63 mW a pin, 145 mW for the 40
pins. Since commit ``68e04c5`` each pin has its own clock gate in the
macro's wrapper, enabled by the very access that the macro samples at
that edge. The layout sizes the gates to ICGx4 SLVT and places each
beside its pin on the input net of the nearest register leaf
(``45f2215``). The tile is tile-8, unchanged.

Access rates and power
----------------------

Sign-off's ``power`` check (``--only power``, TT, the ``workload`` run)
on top-s1 against top-23. The rates are the gated clock pins' edges a
cycle in that run. Power is the Liberty part, in mW. Each SRAM also
counts with the 6 mW that the limits state for it, in both columns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro pins
     - Access rate
     - top-23
     - top-s1
   * - fakeram_256x64 ``clk`` (8)
     - 27.4% (21.5 to 32.6%)
     - 30.32
     - 9.19
   * - fakeregfile_128x64 ``rclk`` (16)
     - 68.6%
     - 118.87, both pins
     - 91.31, both pins
   * - fakeregfile_128x64 ``wclk`` (16)
     - 84.1%
     -
     -
   * - Clock network
     -
     - 14.58
     - 16.95
   * - Top total, tiles at 5.724 mW each
     -
     - 440.4
     - 393.5

The SRAMs draw 48.7 mW less. The clock network draws 2.4 mW more, because
the 40 gates are larger than the buffers they replaced and the tree
builder made 2,298 buffers where top-23 had 2,122. The history banks are
written in 84% of the workload's cycles, since one write enable serves all
16 banks, so their write clocks save little.

The run gave 324.8 mW, because this build had no tile sign-off run to
count the tiles with. ``scripts/power_groups.py`` adds them at the 5.724
mW of the tile's release run and gives 393.5 mW.

Function and checks
-------------------

Every testbench line gives the figures of release 1.0 (2.991 pixels a
cycle, 48 stall cycles, latency 24 for every pixel, edges the listed miss
with 56 stall cycles). The three new assertions (an access must find the
gated clock high in its cycle) were seen to fail on bad wrappers: with
the neighbourhood gate closed on writes, the write gate tied off and the
read gate closed on odd addresses, ``workload`` failed in the assertions
and in its pixel checks. Equivalence of both final netlists with the RTL
passes (6 s and 17 s), and so do the four-state reset, the scan flush of
2 and 16 chains and the floorplan and scan check.

What failed
-----------

The top's final setup is -18.2 ps (TNS -202.4 ps) on the delivery plan's
step-to-packer paths (``u_step.out_context[57]`` to ``u_pack.queue[460]``),
where the capturing register's clock arrives 51 ps before the launching
one's. The tree builder rebuilt the tree for the changed placement
(latency 222 to 416 ps against 173 to 377 ps), and the own clock-tree
check reads clk insertion 391.3 to 449.4 ps, skew 58.2 ps and 80.8 ps of
slew at a write gate's clock pin at SS. Hold is +7.7 ps, and the router
left no violation.

Later runs
----------

Routed, every ICGx4 gave 70 to 76 ps of slew at its SRAM pin at SS,
against the clock-tree check's 74.1 ps, so the gates are ICGx5 from
commit ``4b04a87`` on. In top-28, with the planned clock trunk and the
crosstalk cures off, the SRAM pins are no longer the tree's slowest edges
(66.8 ps at a tree buffer behind a register clock gate), and the SRAM power is as in top-s1
(``recovery.rst``).

