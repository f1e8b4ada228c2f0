tile-3 to tile-6: the tile through routing
==========================================

These runs take ``fru_tile`` from the placed database of tile-2 through the
clock tree, global and detailed routing to ``final.gds``, and hand its
views to the top. The flow is ``make tile``, with the stages ``cts``, ``groute``,
``route`` and ``final``, then the abstract and the GDS merge. The whole
tile takes about a minute from the floorplan to GDS on four threads, and
detailed routing about 10 s of it.

tile-3: first route
-------------------

The tree from the ``clk`` pin has 178 LVT buffers in up to five levels,
with 183 to 228 ps of latency at the slow corner. Repair after the tree
added 1,137 hold buffers, and global routing 381 more. The router ended
with no violation, but the final timing missed setup by 0.2 ps:

::

   u_blend.texel[33]$_DFF_P_/QN   72.4   275.3
   hold1566/Y (BUFx4_ASAP7_75t_R) 47.3   322.6
   hold2783/Y (BUFx4_ASAP7_75t_R) 40.9   363.5
   res_texel[33] (out)                   398.9
   ...
   -0.2   slack (VIOLATED)

Sign-off on this layout failed ``hold/func/FF`` by 7.2 ps
(``bcast_data[20]`` into ``u_regfile.g_bus[0].data[20]``, 54 endpoints)
and ``electrical``, because 17 ports met logic without a buffer
(``cap_en``, ``rst_n``, ``task_frac`` and more).

The hold buffers on the output paths were the clue. The SDC counts port
delays from the register nearest the mean clock arrival, but the stages
read it before any parasitics were in, so the flow picked that register
from a tree without wires. After extraction it sat 40 to 50 ps away from
the mean at the fast corner, and repair padded every input and output
path by that much. The flow now reads the SDC once a session, after the
placement estimates or the extracted parasitics (``read_constraints`` in
``flow/load.tcl``), as sign-off does. The repair stage puts a buffer on
every port.

tile-4: port buffers, constraints after parasitics
--------------------------------------------------

Hold buffers fell from 1,518 to 972, and the slack came back to +13.6 ps.
Global routing now reported 17.4% of the die over what detailed routing
can fill, almost all on M4 and M2 inside the register-file fence, in its
south half. The south pins of the datapath (``cfg_blend``,
``task_hist``, ``task_frac``, ``task_outside``) were spread along the
whole south edge, so 300 nets ran east on M4 through the fence's muxes.

A wider fence (58% in place of 64%) made it worse, 674 tracks over the
stock 25% reserve against 413. The cure was to place those pins on the
south edge east of the fence, two M5 tracks apart, with the stock 0.25
adjustment on M2 to M5.

tile-5: datapath pins east of the fence
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - tile-3
     - tile-4
     - tile-5
   * - Hold buffers (tree, global route)
     - 1,137 + 381
     - 602 + 370
     - 491 + 208
   * - Global route, tracks into the reserve
     - 717
     - 3,391
     - 297
   * - Gcell edges short of tracks
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Setup WNS, slow (ps)
     - -0.2
     - +13.6
     - +20.1
   * - Hold WNS, fast (ps)
     - +3.2
     - +4.6
     - +8.2
   * - Utilization of the rows
     - 65%
     - 65%
     - 64.9%

tile-6: timing ECO and sign-off
-------------------------------

tile-6 adds the timing ECO stage of both levels (``flow/eco.tcl``), which
repairs the routed database against its extracted parasitics and routes
the change. On the tile it added 140 hold buffers, for a hold margin of
3 ps, and moved 865 cells. The flow read +20.2 ps of setup at the slow
corner and +9.1 ps of hold at the fast one, with both corners in one
session. ``final.paths.txt`` and ``final.hold.txt`` hold the paths.

``signoff run signoff/fru_tile.toml --out build/signoff/fru_tile -j 4
--record`` on tile-6 took 21 minutes and wrote the tile's row of
``runs/signoff.csv``. Every layout and timing check passed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, func SS
     - +22.6 ps
   * - Hold slack, func FF
     - +9.1 ps
   * - Clock latency, skew, slew
     - 183 ps, 46 ps, 45 ps
   * - Port skew
     - 24.6 ps
   * - Static IR drop
     - 0.41% (2.9 mV), limit 0.5%
   * - Power
     - 4.19 mW
   * - Placed cells, cell area, utilization
     - 16,150, 2,575 um2, 65.2%
   * - Wire
     - 115,760 um
   * - DRC, router violations
     - 0, 0

The run ends in SIGNOFF FAIL on one check outside the layout: ``mutants``
caught 25 of 30 (83.3%, at least 85%), with five survivors in
``fru_regfile.sv`` lines 182 and 247 (the read bypass hit and
``read_fresh``). The same run on tile-5, before the ECO stage, gave
+22.6 ps and +7.3 ps, and failed ``structure``, ``bench``, ``coverage``,
``mutants`` and ``gatesim`` on the RTL and testbench of that time.
``make equivalence-tile`` proved ``final.v`` equal to the RTL in 6 s, and
``make check-floorplan-tile check-scan-tile`` passed on ``final.def``.

Global routing stops with no gcell edge short of tracks, and the router
finishes clean, so we read the 297 tracks into the 25% reserve as room
that detailed routing needs and has. Not checked here: flat timing of the
tile inside the top.
