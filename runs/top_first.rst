top-1: first top synthesis and placement
========================================

The first top synthesis, made while the delivery plan
(``fru_ingest_plan``) still had no body, gave 66,616 cells, 19,208 of them
registers, with the tile as a black box timed by the placed tile's slow
view. Those are the first-synthesis figures used for the tile count in
``runs.rst``.

By the time the layout ran, the plan's body had arrived and synthesis gave
103,890 cells and 25,001 registers, with the clock missed by 937 ps at the
estimate (FLOW-042, so synthesis relaxed the whole clock)::

   Note: [FLOW-046] the latest path runs from u_ingest.u_plan.u_pack.queue[0][1]$_DFFE_PP_/QN
         to u_ingest.u_plan.u_pack.budget[0]$_DFFE_PP_/D

The floorplan came to 451.872 x 251.100 um at 1.8:1. Placement ended at
-554.5 ps WNS and -982,673 ps TNS, with timing-driven placement and
repair adding about 50,000 buffers. The worst path is 47 cells deep inside
the plan's packer, from one queue entry to the budget register.

The floorplan check failed on one target of its own::

   FAIL  macro_pins  24 SRAMs, 4 with pins not facing 8 um of logic
         u_ingest.g_bank[0].u_bank.u_ram.u_macro (right) ...

The two columns of neighbourhood banks were placed exactly 8 um apart
before each was snapped down to the site grid, so the first column's pin
edge faced the second column at just under 8 um. The column pitch now
adds a macro gap of 1.08 um, and the check passes (``top_second.rst``).
