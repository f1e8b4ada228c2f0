Testbench for release 1.2
=========================

Release 1.2 adds the ``REVISION`` register at 0x014 and changes two RTL
assertions so that they no longer fire from random or unknown start
states (commit ``beb0997``). The top-level testbench gained the checks and
the run below on that RTL, without a change to any check that it had. The
runs were made on the working tree of the bench over ``beb0997``, with
``make bench``, ``tests/tb/run.sh`` for all 19 lines, ``make
bench-status-case``, ``make model-test`` and ``signoff run
signoff/karshi_fru.toml --only design,bench,coverage,mutants``.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check or run
     - What it does
   * - ``REVISION`` at the start of every run
     - The first APB access after the power-up resets reads 0x01020000,
       with ``METAL`` from ``+metal`` (0 by default). It runs in all twelve
       sign-off lines, so gate-level simulation reads the tie cells too
   * - ``REVISION`` in the ``apb`` run
     - A write of the inverted value completes without ``apb_pslverr`` and
       ``REVISION`` reads the same after it. The unmapped offset 0x014 of
       the list became 0x058, so the run still tries 17 unmapped words
   * - Status timing
     - ``FRAME_COUNT``, ``PENDING`` and ``ERRORS`` are read back to back
       after every frame start, every applied commit and every
       ``CLEAR_ERRORS``, against the bounds that ``doc/interface.rst`` now
       gives (Status timing)
   * - ``prefill_hold`` case and run
     - A prefill group followed by seven empty groups, its release held
       back by 24 empty beats, at four columns of each of two frames. The
       ``coarse`` line plays it after its own case (``+then=prefill_hold``)
   * - Random start in both simulators
     - ``reset_core``, ``reset_both`` and ``apb`` run in poppy from a random
       two-state start of ``karshi_fru`` as well as in Verilator
   * - ``make bench-status-case``
     - The ``errors`` and ``apb`` lines with synchronizers of four flops
       (``tests/cases/status_sync_slow.sv``), which must fail

The new bounds replace the register map's "about N cycles". They follow
from the two-flop synchronizers and the registered status of the
specification: the core has its acknowledge and the Gray copy of the count
within four ``clk`` cycles of the frame-start beat, so before the second
``pclk`` edge, and each synchronizer adds two ``pclk`` edges. None was
taken from a measurement.

Results
-------

``make bench`` ran all 19 lines in the four-state simulator and the three
random-start lines in Verilator as well, in 6 min 10 s, and in 5 min 31 s
when it was repeated on the finished tree. Every line passed
except ``edges``, which stays a listed miss with the same six failed checks.
``run.sh`` gave the same verdicts and check counts for all 19 lines in
Verilator (9 min 30 s, 417 s of it ``commit_edge``), and so did the 19 lines
in the simulator from an unknown start (149 s).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Line
     - Checks, release 1.1 bench
     - Checks now
     - Verdict now
   * - ``workload``
     - 115,571
     - 115,641
     - pass
   * - ``backpressure``
     - 45,928
     - 45,990
     - pass
   * - ``reset_core`` (both simulators)
     - 102,599
     - 102,691
     - pass
   * - ``reset_apb``
     - 82,113
     - 82,432
     - pass
   * - ``reset_both`` (both simulators)
     - 58,120
     - 58,271
     - pass
   * - ``errors``
     - 49,910
     - 50,199
     - pass
   * - ``commit``
     - 202,847
     - 200,479
     - pass
   * - ``motion``
     - 37,447
     - 37,536
     - pass
   * - ``lead``
     - 44,721
     - 44,820
     - pass
   * - ``loopback``
     - 23,331
     - 23,423
     - pass
   * - ``coarse`` (now with ``prefill_hold``)
     - 24,796
     - 33,058
     - pass
   * - ``apb`` (both simulators)
     - 80,423 and 2 failed
     - 80,682
     - pass
   * - ``edges``
     - 29,562 and 6 failed
     - 29,632 and 6 failed
     - listed miss
   * - ``mirror_stall``
     - 185,669
     - 186,061
     - pass
   * - ``edge_motion``
     - 24,888
     - 24,968
     - pass
   * - ``commit_edge``
     - 2,463,956
     - 2,704,960
     - pass
   * - ``band_turn``
     - 22,868
     - 22,964
     - pass
   * - ``band_early``
     - stopped by its assertion
     - stopped by its assertion
     - pass
   * - ``prefill_hold``
     - new
     - 8,451
     - pass

The ``apb`` line of the release 1.1 bench failed on this RTL, as it had
to, on its two checks that 0x014 is unmapped:

.. code-block:: text

   CHECK FAIL at 1923.585 ns, cycle 2600: write to unmapped 0x014: pslverr 0

The read of ``REVISION`` at the start takes 2 ``pclk`` cycles, so every
later event of a run comes 20 ns later, 27 ``clk`` cycles and a shift of
20 ps against ``pclk``. The sweeps of ``commit`` and ``commit_edge`` then
needed other numbers of tries to reach their offsets, which moves their
check counts both ways. The figures are as in release 1.1, apart from the
cycle count and the window for power:

.. code-block:: text

   FIGURE pixels_per_cycle 2.991
   FIGURE latency_cycles_max 24
   FIGURE latency_cycles_min 24
   FIGURE stall_cycles 48
   FIGURE cycles 17083                  (17056 before)
   FIGURE workload_from_ns 359.0        (339.0 before)
   FIGURE workload_to_ns 12517.9        (12498.0 before)

``edges`` printed ``FIGURE stall_cycles 56`` and the same figure at every
edge as before.

``make model-test`` passed its 48 tests in 17 s. One of them is new and
checks the pauses of ``prefill_hold``, and another regenerates every case
and compares it with ``tests/cases``. ``python3 model/gen_cases.py`` left
every existing case file byte for byte as it was, and only the new folder
appeared under ``tests/cases``.

The bounds against what the runs read, over the 19 lines from zero and
the three from a random start in the simulator (the same in Verilator):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Register
     - Bound
     - Latest old value read
     - Events
   * - ``PENDING`` after the frame-start beat that applies a commit
     - 0 from pclk edge 5
     - edge 4
     - 501 commits
   * - ``FRAME_COUNT`` after a frame start
     - new count from edge 4
     - edge 3
     - 744 of 888 run frames
   * - ``ERRORS`` after ``CLEAR_ERRORS``
     - 0 from edge 3
     - edge 2
     - 71 clears

Each bound is met with no edge to spare, as the structure gives it. The
144 run frames without reads are those whose start the control process
reached too late for a read by edge 7 (in ``commit_edge`` and
``band_turn``, where a frame follows the one before at once, and in the
commit bursts of ``apb``) or that a core reset followed (``reset_core``).
Their counts, and the commits that they applied, are still judged by the
bench's read 8 cycles after the frame start, which lies past every bound. With
synchronizers of four flops ``make bench-status-case`` failed as it must,
``errors`` on 9 reads of ``ERRORS`` (for example ``ERRORS 0x08 on pclk
edge 4 after CLEAR_ERRORS, 0 expected``), 6 of ``FRAME_COUNT`` and one of
``PENDING``, and ``apb`` on 3 reads of ``PENDING`` (``STATUS.PENDING read 1
on pclk edge 5 after the frame-start beat of run frame 4``) and 2 of
``FRAME_COUNT``. Every other check of both lines passed there.

Mutant 91
---------

Control mutant 91 holds ``took`` at 1 in ``fru_plan_step.sv`` (line 133),
so the step stage writes its prefill choice into the group stage's mask
table in every cycle in which it holds a prefill group, not in the first
alone. We made the mutant in a copy of the RTL outside the repository and
ran all 19 lines on it in the simulator. Every line gave the verdict and
check count of the design, ``prefill_hold`` and ``coarse`` included. No
check failed.

A probe in the design showed why the case cannot show it. Over the 19
lines the step stage issued every one of about 20,000 prefill groups in the cycle
after it took it, so the repeat never outlived the first write. The
values ahead of a prefill group belong to a 2x2 or 4x4 column of the same
rate block, too few to fill the packer while the plan is at most 13
groups ahead of the release. We then held every prefill group in the step
stage for 12 cycles in trial copies of the design and of the mutant. The
``prefill_hold`` case then reached the mutant's change at all 8 of its
prefill groups: the group stage left group 0 of the reload column in the
cycle of the step stage's last write, which keeps the mask entry valid
where the design clears it. Both copies still passed ``prefill_hold`` and
``coarse`` with the same check counts, and the plan's unit bench (run
``sweep``, 2 such cycles) passed on both with the same cycle counts.

The kept entry is read next by group 0 of the column after the reload
column. Its mask can only remove values of reloading rows, and that
column has none, since rates change only at multiples of 4. That group
clears the entry as it leaves, and the step stage cannot hold the prefill
group until then, because the release control keeps only 10 records
behind a group that the packer has not laid out. So no input shows the
mutant at the ports, and it stays in the table of survivors
(``doc/verification.rst``, Mutants that no input reaches) with this
reason.

Sign-off
--------

``signoff run signoff/karshi_fru.toml --only design,bench,coverage,mutants
--out build/signoff/function_top -j 4``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Result
     - Figures
   * - ``design``
     - pass
     - 14 of 14 items, 6 s
   * - ``bench``
     - pass
     - 16 of 16 items, 179 s with the build. The twelve lines run in
       28.3 s together in sign-off's build (25.9 s before), under the 40 s
       allowed
   * - ``coverage``
     - pass
     - 2,611 of 2,615 lines (99.85%) and 822 of 825 branches (99.64%),
       against 90%. ``fru_ingest.sv`` line 536 is now reached, by the
       ``coarse`` line's change of case
   * - ``mutants``
     - pass
     - 26 of 30 over all modules (1 proved equivalent), bar 26, and 18 of
       20 in control logic, bar 14, in 1,113 s. Survivors 1, 2, 9, 19 and
       control 91 and 95, the same as on release 1.1's RTL

Nothing got worse. The verdict line reads ``SIGNOFF PARTIAL karshi_fru
(not signed off): 4 passed``, since every other check was left out.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1113 s
           note: survivor 91 (control): rtl/top/fru_plan_step.sv:133: u_ingest.u_plan.u_step.took stuck at 1

Not run
-------

Gate-level simulation, lock and the layout checks of sign-off were not
run. The metastable edge that the bounds allow in silicon is not
simulated, and the bound on ``ERRORS`` after an error is not checked,
since the ports do not show when the core sets a bit.
