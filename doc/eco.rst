Metal-only changes
==================

From release 1.2 on, both levels carry spare cells (``doc/floorplan.rst``,
Spare cells) and the top carries the ``METAL`` field of ``REVISION``
(``doc/interface.rst``, Revision), so that a late fix can be made in the
metal and via layers alone, on the routed databases of a release. Such a
change leaves the release as it is. The released RTL and scripts are not
edited, and ``make`` still rebuilds the released databases from them. The
RTL side of the change is a patch that is applied to a copy, the layout
side is a script that rewires cells on a copy of the released database,
and the change is signed off with its own configuration, which holds the
result to the released base layers.

A change
--------

A change lives in a folder of its own, ``eco/NAME/``, and is built into
``build/eco/NAME/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``rtl.patch``
     - The change to the RTL and the top-level testbench, for
       ``patch -p1`` from the repository root. It always sets the new
       ``METAL`` value in ``rtl/top/fru_metal_revision.sv``. The patch of
       a second revision of the same release holds the first one's change
       too, because every patch is applied to the released files
   * - ``eco.mk``
     - ``ECO_METAL``, the ``METAL`` value that the change sets, and
       ``ECO_BASE`` where the change starts from an earlier revision
   * - ``karshi_fru.tcl``
     - The top's edit script. Every change has one, because every change
       flips at least one ``METAL`` bit
   * - ``fru_tile.tcl``
     - The tile's edit script, for a change that reaches into the tile
   * - ``karshi_fru.toml``, ``fru_tile.toml``
     - The sign-off configuration of each level that the change touches

An edit script is sourced by the stage ``flow/metal_eco.tcl`` on the
released database, with the libraries and constraints loaded, between
``global_route -start_incremental`` and ``-end_incremental``. It may
change connections only. The stage gives it two procedures for that,
which find the cell and pin, make a net that does not exist yet, and
lift and restore the ``dont_touch`` that the spares, their tie nets and
the revision's tie pairs carry (odb refuses any change of connection on
them with ``ODB-0370``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Procedure
     - Effect
   * - ``eco_connect INSTANCE PIN NET``
     - Takes the pin off its net, if any, and joins it to ``NET``, which
       is made if it is new
   * - ``eco_disconnect INSTANCE PIN``
     - Leaves the pin open

Plain odb calls serve as well, as long as they lift ``dont_touch`` for
the change. An edit script names its cells and nets, or finds them by a
query on their names, as the example below does.

Spares
------

The nearest group of the right kind is taken, and the distance is judged
from the cells that the fix joins, not from the group's site. Each group
is named ``spare_<site>_<n>`` and holds the 18 cells of the table in
``doc/floorplan.rst``, and ``doc/spare_map.rst`` gives every group's
place. Every input of a spare is on its group's
``TIELO`` net and every output is open. A spare that is used is taken
off the tie net by connecting its pins elsewhere (``eco_connect`` does
both). The inputs of a spare gate that the fix does not use stay on the
tie net, because an open input would float.

A spare flop needs a clock. Its ``CLK`` is joined to the nearest leaf net
of the clock tree, and it is spliced into the chain that passes nearest,
in metal (``SE`` to the chain's enable, ``SI`` from the flop ahead of it,
``QN`` to the one after it). The project's scan check passes over a spare
flop only while its clock and ``SE`` are tied, so a used flop that is
left off the chains is a fault there. The chain's new length goes into
the change's record. A spare ``ICGx1`` takes its ``CLK`` from the same
leaf net and its ``SE`` from the scan enable.

A spare in series with a net (a buffer, or a gate that adds a term) is
wired by moving the loads behind it onto a new net that the spare drives,
as in the tile's part of the try below.

The METAL field
---------------

Each ``METAL`` bit is the output of a tie pair,
``u_regs.u_metal.g_bit[k].u_lo`` (tie low, ``L``) and
``u_regs.u_metal.g_bit[k].u_hi`` (tie high, ``H``), abutting beside the
APB registers. A change sets ``METAL`` to the previous value plus one. For each bit that changes, the top's edit script swaps the nets
of the pair's two outputs, so that the bit's net moves to the other cell
and the unused net of that cell comes back to the first one, as in the
release. The patch makes the same choice in
``rtl/top/fru_metal_revision.sv``. In the database the instance names
keep the escaped brackets of the netlist
(``u_regs.u_metal.g_bit\[0\].u_lo``), so the script finds them by a
pattern. The edit for bit 0 of revision 1:

.. code-block:: tcl

   set block [ord::get_db_block]
   foreach inst [$block getInsts] {
     if {[regexp {^u_regs\.u_metal\.g_bit\\?\[0\\?\]\.u_(lo|hi)$} [$inst getName] -> side]} {
       set tie($side) [$inst getName]
     }
   }
   set bit_net [[[[$block findInst $tie(lo)] findITerm L] getNet] getName]
   set open_net [[[[$block findInst $tie(hi)] findITerm H] getNet] getName]
   eco_connect $tie(hi) H $bit_net
   eco_connect $tie(lo) L $open_net

and the RTL, in which every bit keeps both cells and takes its value
from the one that the layout connects:

.. code-block:: systemverilog

   localparam logic [BITS-1:0] FROM_HIGH = BITS'(1);

   for (genvar k = 0; k < BITS; k++) begin : g_bit
     logic low;
     logic high;

     TIELOx1_ASAP7_75t_R u_lo (
       .L(low)
     );

     TIEHIx1_ASAP7_75t_R u_hi (
       .H(high)
     );

     assign value[k] = FROM_HIGH[k] ? high : low;
   end

The top-level testbench reads ``REVISION`` and expects ``METAL`` from the
plusarg ``+metal=N`` (0 by default). The change's design description
adds ``+metal=ECO_METAL`` to each of its bench lines, so sign-off's bench
and gate-level runs check the new value.

The stage
---------

``flow/metal_eco.tcl`` reads the released database, sources the edit
script and then:

1. checks that every cell, fill and spares included, has kept its
   master, place and orientation;
2. takes the touched nets to be those whose pins changed, and checks that
   each one with loads has exactly one driver (a net with a driver alone,
   such as a tie cell's unused output, is noted, and one left with no pin
   is removed);
3. takes the wires off the touched nets alone, closes the incremental
   global route, and routes in detail, a second time where markers are
   left, as ``flow/route.tcl`` does;
4. stops on any router marker or antenna violation, checks the cells
   again, and counts the nets whose wires changed.

Fill is not placed again, because it belongs to the base layers. The
router goes on from every wire that it finds, and it may move the wires
of untouched nets to make way, on any layer, so the count of rerouted
nets (given by the stage and by sign-off's ``[frozen]`` check) can exceed
the count of touched ones. The stage's database then
goes through ``flow/final.tcl`` as in the release, which writes the
final database, DEF, netlist, parasitics and timing reports beside it.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Stop
     - Line in ``metal.log``
   * - A cell added, removed, moved, turned or resized
     - ``FAIL  metal eco: cells changed by the edit`` (or ``by the
       route``), with the counts and the first names
   * - No connection changed
     - ``FAIL  metal eco: the edit changed no connection``
   * - A touched net with loads but no driver, or with several drivers
     - ``FAIL  metal eco: N of the touched nets have no single driver``
   * - Router markers after the second call
     - ``N router violations left``
   * - Antenna violations
     - ``metal eco: N antenna violations``

``make metal-eco-case`` runs the stage on the released tile with the two
bad edits of ``tests/cases/`` (a cell moved by one site, a net left
without its driver) and passes only when each stops with its line.

Where the router stops with ``DRT-1231`` (a pin without an access point)
on nets that the change did not touch, those nets' wires are taken off
too, in the edit script, and the stage is run again.

Runs
----

.. code-block:: text

   make metal-eco ECO=NAME               # patched copy, synthesis, stage, final database, GDS
   make metal-eco-equivalence ECO=NAME   # each netlist against the patched RTL
   make metal-eco-signoff ECO=NAME       # sign-off of each level, the tile first
   make metal-eco-case                   # the stage's two bad edits

``metal-eco`` copies ``rtl/`` and ``tests/tb/`` to ``build/eco/NAME/``,
applies the patch there, synthesizes each level from the copy (the
reference of sign-off's equivalence check, with the released tile's
views at the top), copies the released ``final.odb`` and ``final.def``
of each level to ``release.odb`` and ``release.def``, runs the stage and
the final database, builds the tile's abstract from its new database and
streams the GDS as the release does. The top's GDS takes the tile of the
change where the change has one, and the released tile otherwise.
``ECO_BASE`` (default ``build``) is the folder that holds the released
levels, and ``ECO_DIR`` (default ``eco/NAME``) the change's folder.
``ECO_SIGNOFF_ONLY`` limits the sign-off runs to some checks, and each
run writes to ``build/eco/NAME/signoff/LEVEL/``. ``make signoff`` builds,
proves and signs off every folder in ``eco/`` after the release.

Note that the top's stages read the tile's timing views from
``build/fru_tile`` through ``flow/karshi_fru.tcl``, as in the release, so
the top's own timing reports use the released tile. Sign-off times the
top with the tile views of the change.

Sign-off configuration
----------------------

A level's configuration is split in two. ``signoff/LEVEL.toml`` holds
what names the release's files (``design``, ``[files]``, and at the top
the tile's ``[[macro]]``), and ``signoff/LEVEL.common.toml`` holds the
rest: modes, port budgets, the SRAMs' ``[[macro]]`` entries,
``[[inserted]]``, ``[[allow]]``, ``[[crossing]]`` and ``[power]``. The
level's configuration and each change's include both files, with the
locked limits, so a change is judged by exactly the release's settings.
The split leaves the release's runs as they were: ``signoff validate``
passes on both levels, and sign-off's early run on the same placed DEF
gave the same items, texts and figures before and after it at both
levels.

A change's configuration adds a name of its own, its design description
(written by ``scripts/eco_design.py`` from the level's own, with the RTL
and bench files of the patched copy and the ``+metal`` plusarg), its
files and a ``[frozen]`` table whose start is the released DEF. The top's
configuration of the try:

.. code-block:: toml

   # karshi_fru, metal revision 1 of release 1.2
   include = ["signoff/karshi_fru.limits.toml", "signoff/karshi_fru.common.toml"]
   name = "karshi_fru-try"
   design = "build/eco/try/karshi_fru.json"
   patience = 3

   [files]
   synth = "build/eco/try/karshi_fru/synth.v"
   def = "build/eco/try/karshi_fru/final.def"
   gds = "build/eco/try/karshi_fru/final.gds"

   # The tile of this revision
   [[macro]]
   name = "fru_tile"
   lef = "build/eco/try/fru_tile/abstract.lef"
   gds = "build/eco/try/fru_tile/final.gds"
   lib = { slow = "build/eco/try/fru_tile/abstract_slow.lib", typical = "build/eco/try/fru_tile/abstract_typical.lib", fast = "build/eco/try/fru_tile/abstract_fast.lib" }
   report = "build/eco/try/signoff/fru_tile/report.json"

   # Base layers of release 1.2
   [frozen]
   start = "build/eco/try/karshi_fru/release.def"
   keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
   except = ["apb_prdata[0]"]
   reason = "METAL bit 0 of REVISION, read on apb_prdata[0], is the change; equivalence with the patched RTL covers it"

The name ``LEVEL-NAME`` makes the run a variant of the level, so the lock
finds the level's limits in it and the level's rows of
``signoff/pending`` cover it. A tile that the change leaves alone is
named with its released views. ``keep`` holds every kind but
``netlist``, which a change always alters. Where the change alters
function, ``logic`` fails at the points that it reaches, named as the
failure prints them (``apb_prdata[0] (its logic differs from _095980_.Y
on)`` for the bit above), and those go under ``except`` with the reason.
``layers`` is not used, because the router may move wires on every
layer.

What must pass
--------------

A change is finished when, at each level that it touches, the stage
ends with its ``PASS`` line, the equivalence of the final netlist with
the patched RTL passes, and a whole sign-off run with the change's
configuration gives SIGNOFF PASS, or SIGNOFF OPEN with only the rows of
``signoff/pending``. Its ``[frozen]`` check must pass with
``base_layers`` kept. The README then gives the new ``METAL`` value with
the change's folder, and a record in ``runs/`` gives the cells rewired,
the nets touched and rerouted and the slack before and after.

The project's floorplan check describes the release's spares and is not
run on a change. It wants every spare input on its group's tie net and
every spare output open, so its ``spare_groups`` item fails on any
change that uses a spare (on the try's tile:
``spare_e8_04/A is not on spare_e8_tie; spare_e8_04/Y is not open``).
``[frozen]`` holds the placement in its stead. The scan check is run on
the change's DEF (``scripts/check_scan.py --def
build/eco/NAME/LEVEL/final.def``, with the options of ``make check-scan``)
when the change uses a spare flop.

The try
-------

We tried the procedure once on release 1.2's routed databases (tile-28
and top-32), with a throwaway change that is not kept in ``eco/``. It set
``METAL`` to 1 and, in the tile, put the spare ``BUFx2`` of group ``e8``
(``spare_e8_04``) in series on a short net with much slack, which changes
no function but uses a spare as a real fix would. The net runs from
``_08877_/SN`` to ``_08878_/A`` (0.09 um of wire, 356.4 ps of setup slack
at SS), and both cells lie within 2 um of the group.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``fru_tile``
     - ``karshi_fru``
   * - Pins rewired
     - ``spare_e8_04/A`` from ``spare_e8_tie`` to ``_02069_``,
       ``_08878_/A`` from ``_02069_`` to the new net, ``spare_e8_04/Y``
       to the new net
     - ``g_bit[0].u_hi/H`` to the bit's net ``_028601_``,
       ``g_bit[0].u_lo/L`` to the pair's unused net ``_026428_``
   * - Nets touched, rerouted (stage)
     - 3 (one new), 3
     - 2, 1 (the unused net has one pin and no wire)
   * - ``[frozen]``
     - 8 of 8 kept items pass, ``base_layers`` 0 changes; cells added,
       removed, resized and moved 0; ``nets_rerouted`` 3
     - 8 of 8 kept items pass, ``base_layers`` 0 changes, ``logic`` 0
       changes besides ``apb_prdata[0]``; cells 0; ``nets_rerouted`` 1
   * - Router markers, antennas (stage)
     - 0, 0
     - 0, 0
   * - Sign-off routing
     - 0 violations, 0 opens, 0 shorts
     - 0 violations, 0 of 95,910 nets open, 0 shorts
   * - Wire length (sign-off)
     - 191,640.7 um, 1.8 um more than the release
     - 1,487,461.8 um, 0.1 um more than the release
   * - Own equivalence with the patched RTL
     - PASS, 6 s
     - PASS, 20 s
   * - Stage
     - 2 s
     - 9 s
   * - Sign-off, ``--only frozen,equiv,routing,antenna,slack``
     - 3 min
     - 21 min (routing 21 min and slack 17 min side by side)

``make metal-eco`` took 1 min 26 s for both levels, with the stage, the
final databases, the tile's abstract and both GDS, and ``make
metal-eco-equivalence`` 28 s. In every sign-off run above, frozen, equiv,
routing and slack passed, and antenna was N/A (the kit has no antenna
rules).

The worst slack did not move at either level. The top's final timing
reports are byte for byte the release's. In the tile's, one path of the
five worst changed: ``u_blend.g_sum[2].third_value[18]``, which passes
through the full adder ``_08877_`` whose ``SN`` output now drives the
spare, went from 20.22 to 20.04 ps at SS. The tile's abstract views came
out identical to the released ones.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Setup / hold slack (ps)
     - Release
     - Try
   * - Tile, flow final report
     - +18.5 / +8.5
     - +18.5 / +8.5
   * - Tile, sign-off
     - +21.3 / +8.1
     - +21.3 / +8.1
   * - Tile, the buffered end (``u_blend.g_sum[2].third_value[7]``), SS
     - +356.4 / +157.1
     - +324.1 / +181.4
   * - Top, flow final report
     - +16.6 / +7.6
     - +16.6 / +7.6
   * - Top, sign-off
     - +7.5 / +7.2
     - +7.5 / +7.2

The top's own equivalence was also run against the unpatched RTL, and
failed as it should: ``the designs differ at apb_prdata[0] in frame 1``.
The first version of the top's edit, tried on an earlier build of the
top, took ``u_lo/L`` off the bit's net and left it open, and the stage removed the pair's unused net. That passed
every check too, but sign-off's ``[frozen]`` then counted one cell as
removed (``cells_removed`` 1, with ``placement`` and ``base_layers`` at 0
changes), so the edit now swaps the two nets instead.

Not run on the try: the bench and gate-level runs with ``+metal=1``,
the sign-off checks outside the five above (DRC and LVS among them),
flat timing across the levels, the hand-off views and the scan check
(the change uses no spare flop).
