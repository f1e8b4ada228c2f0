Testbench, first run on the whole RTL
=====================================

All twelve runs of the testbench were run in Verilator on commit
``83be684`` (the integrated RTL with the first version of the delivery
plan), through ``signoff run signoff/karshi_fru.toml --only
lock,design,bench``. The design rules pass (14 of 14 items). Four runs
pass and eight fail.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Run
     - Result
     - What was seen
   * - ``workload``
     - pass
     - Every pixel and texel equal to the model; latency 24 for every
       group; 2.789 pixels a cycle
   * - ``commit``, ``coarse``, ``reset_apb``
     - pass
     -
   * - ``backpressure``, ``motion``, ``lead``, ``loopback``, ``errors``,
       ``reset_both``
     - fail
     - With gaps in the sample stream the last groups of a frame are never
       released: in ``motion`` 3506 of 3512 beats are taken and
       ``s_smp_tready`` then stays 0
   * - ``reset_core``
     - fail
     - ``STATUS`` reads 0x00010001 during a core reset, where 0 is
       specified
   * - ``apb``
     - fail
     - The history window's slot assertion fires at time 0 from a random
       start state

The workload's figures from that run:

.. code-block:: text

   FIGURE pixels_per_cycle 2.789
   FIGURE latency_cycles_max 24
   FIGURE latency_cycles_min 24
   FIGURE latency_last_sample_max 97
   FIGURE latency_last_sample_min 24

The latency from the last needed sample reaches 97 cycles in the left
eye, whose fovea shares its columns with 4x4 rows; the specification's
Release and latency section explains why. The stall at band end is the
next fix; the throughput miss comes from the delivery plan's stalls at
band starts and region edges (up to 96 cycles), which the reworked plan
addresses. Coverage and mutants were not run, since the testbench does
not pass yet.
