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
