Sign-off runs of the routed levels
==================================

Both runs are whole runs of ``signoff run`` with ``--record``, on the
routed tile tile-6 and the routed top top-15, after RTL freeze. Each was
run once the other had finished, the tile first, so that the top's
``levels`` check sees a tile run that judged the same GDS. The figures of
both are in ``runs/signoff.csv``, which the command wrote.

fru_tile
--------

``signoff run signoff/fru_tile.toml --out build/signoff/fru_tile -j 4
--record`` took 21 minutes and ended in SIGNOFF PASS, with 26 checks
passed and frozen, macros, antenna, rebuilt, levels, goals, faults and
record not applicable. Some items of the report:

::

   slack | setup/func/SS | 0.022595 ns (at least 0), u_filter.right_weight[2] to u_filter.g_channel[2].top_right_part[13]
   slack | hold/func/SS | 0.012195 ns (at least 0), task_hist[64] to texels[64]
   clocks | port_skew/func/SS/clk | 0.023779 ns (at most 0.037035); 0 of 598 port registers over
   clocks | slew/func/TT | 45.236 ps (at most 60); 0 of 2941 pins over
   ir | drop/VDD | 0.41043 % (at most 0.5), 2.87 mV at clkbuf_leaf_3_clk
   mutants | all | 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   coverage | lines | 100 % (at least 90), 183 of 183 covered
   coverage | branches | 100 % (at least 90), 65 of 65 covered
   routing | rules | 0 violations
   SIGNOFF PASS fru_tile: 26 passed

The five mutants that the top-level bench cannot reach (the register
file's bypass of a capture into an entry that a task reads in its own
cycle or the next) are caught by the tile's own bench, which the
configuration adds as an extra bench. Extra benches do not count at a
release, and the top-level bench alone catches 25 of those 30 (83.3%
against 85%), so a release run of the tile would miss that bar.

karshi_fru
----------

``signoff run signoff/karshi_fru.toml --out build/signoff/karshi_fru -j 4
--record`` on top-15 had not ended when this record was written, 88
minutes in: ``drc``, ``levels`` and ``record`` were still running, so the run has no verdict and ``runs/signoff.csv`` holds only
the tile's figures. By then it had passed mutants (survivors 4, 13, 15 and 20 over all
modules, 101 and 104 in control), lock, size, structure, design, crossings,
equiv, rtl, bench, coverage, gatesim, placement, grid, lvs, macros,
electrical, parasitics, corners, power, ir, exceptions, constrained,
clocks, sdc and routing. It failed ``slack`` on one endpoint:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.001365 ns (at least 0), s_hpf_tuser[6] to
         u_history.u_window.beat_user[6]/D; 1 of 42776 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed

The path is a prefetch input port into the beat register, which gained a
load enable at the last RTL change (the four-state reset fixes), and the
routed ECO left it 1.4 ps short. It is listed in ``signoff/pending``. The
flat timing script, with every tile's own netlist and parasitics, reads
+0.1 ps of setup and +7.9 ps of hold in the functional mode at SS and
FF, but it counts port delays from the mean clock arrival over every
register, tiles included, so it does not judge this port path the way
sign-off does.
