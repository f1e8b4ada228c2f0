Shift-mode hold at the top
==========================

In top-33's flow the top is timed behind its clock tree in the
functional mode alone, with ``scan_en`` at 0, while sign-off also times
the shift mode, with ``scan_en`` at 1 and the tester's 10 ns clock.
top-34's flow adds two repair stages in the shift mode, ``cts_shift``
after the tree and ``eco_shift`` after the ECO, and a shift-mode report
of the final top that ``make check-slack`` reads under the keys
``karshi_fru_final_shift_setup_slack`` and
``karshi_fru_final_shift_hold_slack``. Both runs are the top of the RTL
at ``5fd8a22`` on tile-28, built with 4 threads.

What the functional mode already times
--------------------------------------

The scan flop (SDFH) has hold checks on ``SI`` under the conditions
``D * SE`` and ``!D * SE`` and one more without a condition. With ``SE``
at 0 the first two drop out and the third stays, so the functional mode
times the hold of every shift path as well. In top-33's final functional
report the worst hold end is a shift path:

.. code-block:: text

   Startpoint: u_ingest.u_check.s3_data[1][41]$_DFF_P_
   Endpoint: u_ingest.u_check.s3_data[0][0]$_DFF_P_
     26.8  249.1 v u_ingest.u_check.s3_data[1][41]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      0.1  249.3 v u_ingest.u_check.s3_data[0][0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
            8.2   slack (MET)

OpenSTA reads the same end at +8.3 ps in the functional mode on top-33's
netlist and fast SPEF. On top-33's final database the shift mode has
32,940 hold checks (an end at a corner) under 60 ps of slack, 20,879 of
them at scan inputs, and the functional mode times every one of them.
Only one reads worse in the shift mode,
``u_ingest.u_frame_band.middle_rows[0]$_DFF_P_/D`` at FF (33.7 against
44.3 ps). 29 scan inputs read up to 2.3 ps better there, and the rest
agree within 0.05 ps. The registers right behind clock gates (1,940 at
the top) keep their clock in the layout tool's shift mode, where ``SE``
at 1 holds the gates open.

So the new stages find little to do on this layout. They make sure that
the hold which sign-off's shift mode judges is also repaired and checked
in that mode.

First try and fix
-----------------

The first version of the stage ran an unrestricted hold repair in the
shift mode on the placed top (``cts.odb``). It added 231 buffers and
resized 243 existing hold buffers (BUFx2 to BUFx4) and 25 port buffers.
The resized ones sit on paths that both modes time, such as tile outputs
into the top's logic and input ports. That session times setup at the
tester's clock, so nothing held those changes back, and the functional
setup fell from +12.3 to -29.7 ps (TNS -175.9 ps).

The stage now sets every hold end other than a scan input or output
aside (``set_false_path -hold`` in its own session, not in the SDC) and
marks every existing cell ``dont_touch`` while it repairs, so that it can
only add buffers in front of scan inputs. On the same database it then
added 25 BUFx2, all in front of ``SI`` pins, and the functional setup
stayed at +12.3 ps.

Results
-------

Slack in ps, with the shift mode's setup at the tester's clock. The
stages' own figures count only the scan inputs and outputs, and the
final figures every end.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-33
     - top-34
   * - Shift paths at ``cts_shift`` (SS / FF hold)
     - 
     - +18.1 / +6.4 to +18.1 / +8.0
   * - Buffers added by ``cts_shift``
     - 
     - 25
   * - Shift paths at ``eco_shift`` (SS / FF hold)
     - 
     - +23.0 / +8.0, nothing repaired
   * - Buffers added by ``eco_shift``
     - 
     - 0
   * - Final, shift mode, setup (SS / FF)
     - +467.6 / +614.6
     - +445.4 / +609.8
   * - Final, shift mode, hold (SS / FF)
     - +23.7 / +8.2
     - +23.0 / +8.0
   * - Final, functional, setup / hold
     - +26.4 / +8.2
     - +24.8 / +8.0
   * - Global route after its repair, functional setup
     - +21.2
     - -11.9
   * - Cells / area (um2), routing overflow
     - 92,079 / 14,518, 90
     - 92,150 / 14,513, 106

Each new stage took seconds: ``cts_shift`` 7 s, ``eco_shift`` 12 s
(extraction included) and the shift report 5 s, against about six and a
half minutes for the top from synthesis to GDS. The 25 buffers of
``cts_shift`` sent the global route's repair another way, which ended at
-11.9 ps where top-33's ended at +21.2 ps. Routed and extracted, the
top read +25.4 ps ahead of the ECO (top-33 +26.4 ps), and the final
functional setup is 1.6 ps below top-33's. That is worth watching,
because the top's sign-off setup margin in release 1.2 was only +7.5 ps.

The routed branch of the stage had nothing to repair in top-34, so it
was tried on top-34's ``eco.odb`` with a copy of the SDC whose shift mode
has 20 ps of hold uncertainty in place of 8. The shift paths went from
+11.0 / -4.0 ps to +23.8 / +5.4 ps at SS / FF (margin 3 ps), with 1,061
buffers, routed with 0 markers in 27 s. On the extracted result the
functional setup went from +24.8 to +24.6 ps, and the functional hold at
FF from +8.0 to +14.3 ps, because its worst ends were those scan inputs.

``make check-slack`` passes on top-34 (shift mode +445.4 / +8.0 ps).
``make check-slack-case`` fails as it must on
``tests/cases/slack_shift_bad.log``, with
``karshi_fru_final_shift_hold_slack -4.6 ps FAIL``.

Not run: sign-off, flat timing, the floorplan, scan and equivalence
checks and the hand-off views on top-34. The tile was not rebuilt, and
its ``final.v`` and ``final.def`` are those of the built tile-28.
