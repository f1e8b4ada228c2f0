top-23: the frozen RTL on tile-8
================================

top-23 is the first layout of the RTL frozen at ``0335b82``: the tile
with all 32 register-file entries and the top with the prefilled delivery
plan. The tile is tile-8 (``tile-8.rst``), rebuilt from the same scripts
with the same figures. Both levels ran from synthesis to GDS at 4
threads, the tile in about 5 min and the top in 5 min 45 s. Figures are
at SS for setup and FF for hold from the final databases, clock and drop
figures from ``make checks``.

Setup
-----

The first build of the prefill (top-23a) missed setup by 41.1 ps, with
1,056 ps of TNS over 107 endpoints. Two causes were behind nearly all of
it.

The prefill had lengthened the plan's step stage. The worst path ran from
the group stage's row rates through the owned values, the step sizes and
two full adders into the step stage's pair choice::

   u_ingest.u_plan.u_group.row_rate[8][1]   423.1   (launch clock)
   u_ingest.u_plan.u_step.pair/D           1149.1   -41.1 ps slack

The group stage now works out the owned values for the next group a cycle
ahead, for the table after a load and after a shift, and registers the
one it takes. The step stage keeps copies of its phase, block and each
pick's rate for the packer's address adders. The plan's behaviour is
unchanged cycle for cycle (plan bench, all 48 lines, and every testbench
FIGURE line identical). On the synthesized netlist with ideal clocks the
worst plan paths went from -115.1 ps (step) and -104.3 ps (pack) to
+42.6 and +40.3 ps.

The other misses came from ``m_pix_tready`` into the collector's head
gate and its 120-bit port register (-31.3 ps). Repair before the tree had
removed the port's buffer, and the ECO put a BUFx2 back after every
repair, where nothing sized it (44.7 ps into 6 fF). Port buffers are now
inserted right after the tree, as BUFx4f SLVT, so the repairs behind the
tree time them; the path now has +15.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-23a
     - top-23
   * - Setup SS, WNS / TNS (ps)
     - -41.1 / -1,055.9
     - +0.4 / 0
   * - Hold FF (ps)
     - +7.4
     - +7.1
   * - Flat timing, setup SS / hold FF (ps)
     - not run
     - +0.4 / +7.1
   * - Placement setup (ps)
     - -48.0
     - -22.5
   * - Timing repair buffers
     - 57,902
     - 58,825
   * - Global route overflow (tracks)
     - 611
     - 138
   * - Router violations
     - 0
     - 0

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-21 (frozen at ``d644382``)
     - top-23
   * - Die (um)
     - 438.480 x 243.540
     - 490.752 x 272.700 (1.800:1)
   * - Tile (um)
     - 78.192 x 54.540
     - 92.448 x 64.260 (1.439:1, 63.8%)
   * - Channels (um)
     - 11.99 to 12.00
     - 11.96 to 12.00
   * - Top cells, area (um2)
     - 118,287
     - 127,832, 18,374.3
   * - Tile cells, area (um2)
     - 15,626
     - 21,046, 3,552.7
   * - Cells in all
     - 305,799
     - 380,384
   * - SLVT share, top / tile
     - 21.3% / 10.4%
     - 26.1% / 9.1%
   * - Own drop split at an activity of 0.2
     - top 2.659%, tile 0.416%
     - top 1.772%, tile 0.483%, stacked 0.921%
   * - Top clk at SS: insertion, skew (ps)
     - 327.0 to 385.8, 58.8
     - 345.4 to 393.4, 48.0
   * - Tile clk at SS: insertion, skew (ps)
     - 141.6 to 169.7, 28.1
     - 150.9 to 211.2, 60.3

The cell count is above the 316,000 of the requirement: the tile grew by
5,400 cells with the full register file, and the top by 9,500, most of
them repair buffers (58,825 against 47,313 in top-21) on the longer wires
of the larger die and on the plan's paths.

Checks
------

On the final layouts these pass: flat timing in func and shift at SS and
FF, the floorplan and scan check at both levels, the scan flush (2 and 16
chains), the four-state reset simulation (RTL and netlists), equivalence
of both final netlists with the RTL (7 s and 21 s), the register-file
timing check (worst setup +31.3 ps on the read path) and the static drop
split.

The scan flush failed at first on both levels. Repair had put a clock
inverter (CKINVDCx20) into one of the tile's chains, which the flush's
chain trace did not follow, so the trace stopped 150 flops short. The
trace now follows clock inverters, and so does the floorplan check's.

Open
----

* The clock trees miss the project's own targets at both levels
  (``signoff/pending``).
* Placement misses setup by 22.5 ps on the plan's step-to-packer paths;
  the routed top closes with +0.4 ps, which leaves no margin.
* ``edges`` is a listed miss of the testbench (56 stall cycles against
  41).
