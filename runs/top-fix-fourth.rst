Top fix stage, fourth form
==========================

Run ``top-fix-fourth`` ran the fix stage of commit ``b7fb07c`` on the ECO database of run ``top-fix-third`` (the ECO stage is the same in both commits), then the finish, GDS, final report, sign-off and flat timing.
The fix stage ran with ``TOP_THREADS=9``.
Against run ``top-fix-third`` it changes the clock split (the far loads hang on a copy of their leaf buffer, fed from its input net) and the fix stage's setup margin (35 ps in place of 25 ps).

Fix stage and final report
--------------------------

.. code-block:: text

   entering the fix stage     setup -20.2 ps SS with the 25 ps bank view allowance, hold +18.7 ps
   clock split                1 of 7 loads, 84.3 um away, on a BUFx8 at (408.7, 130.0) um fed from the
                              leaf buffer's input net
   fix repair                 221 slew buffers on 208 nets, 39 resized; setup: 61 resized, 1 buffer, 4 pin swaps,
                              worst 17.2 ps in the repair's view; hold: 7 buffers; 648 cells added or resized,
                              1,225 nets routed again; route 0 violations

   final report, func, extracted parasitics
   setup slow: worst slack -9.1 ps, total negative slack -9.1 ps
   hold slow: worst slack 46.6 ps
   hold fast: worst slack 18.8 ps
   shift: setup 876.4 ps, hold 55.4 ps slow, 28.4 ps fast
   slow core_clk: 4328 top registers, insertion min 522.4 mean 547.7 max 573.0 ps
   SLVT cells 157 of 29348, 0.5%
   clock_trunk_segments_off_layer 883

The clock split no longer delays its register: the latest top register is at 573.0 ps (598.6 ps on run ``top-fix-third``).
The setup miss is the same path as on run ``top-fix-third``, the enable of clock gate ``lane[0]...u_spine_gate.u_icg_part12`` from ``lane[0].u_lane.west_hold_valid``, and the larger margin did not move it.

Why the fix stage's view of that path is wrong
----------------------------------------------

The fix stage's steps were run again on the same ECO database up to and after its setup repair, with the path reported at each step (placement estimates on edited nets, as committed):

.. code-block:: text

   after repair_design            -9.7 ps (place11049 a BUFx5 in SLVT, 136.2 ps on its 15 loads)
   after repair_timing -setup     +56.7 ps in the repair's view
   routed and extracted           -9.1 ps (final report)

The repair resized cells on this path, and every net on a resized cell's pins is then estimated from placement (a Steiner tree on the platform's wire values) in place of its extracted parasitics.
On this wide fan-out tree, whose routed nets cross some 200 um of the die, that estimate is far too fast, so the repair saw the path met by 56.7 ps and did no more.
On run ``top-fix-second`` the repair kept the stale extracted parasitics instead, which was right for resized cells and wrong for nets whose pins changed.
Neither source serves both kinds of edit.
A trial with the estimator's source set to global routing, so that edited nets would be estimated from their routing guides, crashed (signal 8) in the scan-enable splits with the source set before the stage starts its incremental global route, and again (signal 8, in the detailed placer's ``pointOffMacro``) with it set just after; the cause was not looked into.

Sign-off and flat timing
------------------------

``make signoff-top SIGNOFF_CORES=9``, after the bank's run of run ``top-fix-second``:

.. code-block:: text

   PASS lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, mutants, placement, grid, macros,
        parasitics, electrical, corners, power (350.45 mW), crossings, lvs, constrained, clocks, exceptions, sdc,
        ir, routing, drc, levels, goals
   FAIL slack   29 of 30 items passed
        fail setup/func/SS: -0.009057 ns, u_return_network.lane[0].u_lane.west_hold_valid/QN to
             u_return_network.lane[0].u_lane.u_spine_gate.u_icg_part12/ENA; 1 of 10976 endpoints
   FAIL record  15 of 17 items passed
        fail cell_area_um2: 4697.6, recorded as 4574.6 (within 91.5)
        fail setup_slack_ns: -0.009057, recorded as 0.020015 (within 0.02)
   SIGNOFF FAIL pcache (not signed off): 28 passed; failed: slack, record

The record compares with the figures of run ``top-eco-third``; the cell area grew 2.7% with the ECO stage's 795 slew buffers.
It was not renewed, since the top is not signed off.

``make flat-timing`` on this top and the bank's sign-off run:

.. code-block:: text

   func SS   setup -9.06 ps   the same clock-gate enable path; the worst path into a bank, to
                              g_bank[0].u_bank/u_input.second[3], meets setup by 7.03 ps
   func FF   hold  +6.33 ps
   core_clk at SS: insertion 506.9 to 576.9 ps, skew 70.0 ps; at FF skew 63.0 ps
   shift     setup and hold met

The bank-input paths that missed flat setup on run ``top-cts-second`` (-4.9 ps) now meet it by 7.0 ps or more; the one flat miss is the path that sign-off fails.

.. image:: images/top-routed-fix-fourth.png
   :width: 480

The picture was drawn by ``make top-images`` from this run's GDS.
