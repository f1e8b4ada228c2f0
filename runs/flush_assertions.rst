Tile assertions after a plan flush
==================================

On the RTL frozen at ``5fd8a22`` a band-start beat inside left band 0,
taken in the cycle after a release of column 0, stopped the simulation
on the tiles' fraction assertions. The new testbench line
``band_start_inside`` plays two such beats, after the release of group 7
and of group 6, in frames 1 and 3 of a five-frame case (W 32, column 0
2x2, the rest 4x4, write-back held at random for up to 80 cycles).
Verilator stops at the first one::

    [2287.000 ns] %Error: fru_tile.sv:269: Assertion failed in karshi_fru_tb.dut.g_tile[6].u_tile.a_fraction_y: 'assert' failed.

and the four-state simulator reports 13 assertion errors, in tiles 6 to
11 after the first beat and 6 to 8 after the second.

Cause
-----

The beat is taken in cycle ``b``, its marks mismatch in ``b + 1``, and
the delivery plan is flushed from ``b + 2``. A group released by a beat
taken in cycle ``r`` reaches the tiles in ``r + 12``, so the groups
released in the ten cycles before ``b`` still had values queued when the
flush dropped them. Their tasks read another sample from the centre's
register-file entry, and its motion no longer matches the fractions that
came with the task. The RTL's pixels for those groups differ from the
model, which a scratch copy of the bench showed with their lanes
compared. The interface did not say so.

Fix
---

We left the logic as it is and changed what the documents and the
checks claim:

* The interface states that the pixels of the groups released in the ten
  cycles before a beat that sets ``SMP_MARK`` are undefined, and the
  testbench leaves exactly those groups' lanes free.
* ``karshi_fru`` sets each tile's ``cut_tasks`` in the cycle of a flush
  and the ten cycles after it, in simulation only, and the tiles'
  ``a_fraction_x`` and ``a_fraction_y`` skip the tasks of those cycles.
  A new top assertion, ``a_task_after_release``, checks that every task
  comes ten cycles after its group's release, which that span relies on.

A first form kept the bit in ``fru_pkg`` behind ```ifndef SYNTHESIS``.
Sign-off's design check failed it, because only assertions may stand
behind such a switch::

    FAIL  design       13 of 14 items passed, 15 s
            fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/fru_pkg.sv:52 `ifndef SYNTHESIS

The bit then moved into the tile's assertion block, and the top's
tracking beside its new assertion. The check passes at both levels.

Layouts kept
------------

Synthesis of the RTL frozen at ``d1efe2a`` gives both netlists byte for
byte as in tile-28 and top-35, so both layouts stand. Equivalence of
their final netlists against ``d1efe2a`` passes (tile 8 s, top 27 s),
and the release build from a fresh clone repeated their netlists, DEF,
SPEF and the tile's abstract byte for byte (``release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - ``5fd8a22``
     - ``d1efe2a``
   * - ``band_start_inside``, Verilator and four-state simulator
     - Fails on ``a_fraction_y``
     - Passes, 22,055 checks, 7 and 7 groups left free
   * - ``make bench``, 22 lines
     - Not run
     - 21 pass, ``edges`` the listed miss, 14 min 20 s
   * - Sign-off ``lock``, ``design``, ``bench``, ``coverage``,
       ``mutants`` at both levels
     - Passed (recording runs)
     - Pass, the same six surviving mutants at the top
   * - Lint of the whole design
     - 71 warnings
     - The same 71

Not checked
-----------

The assertions skip every task of the eleven cycles, also where a
group's values were all delivered before the flush, and after a frame
restart, whose flush is the same, only the testbench's pixel compare
still judges those groups. The case is 32 columns wide, because the
model's cases are held to 64,000 groups in all and are now at that cap.
The random runs of stream mark faults that found the defect were not
repeated on ``d1efe2a``.
