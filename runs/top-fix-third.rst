Top ECO and fix stages with fresh estimates on edited nets
==========================================================

Run ``top-fix-third`` ran the top's ECO and fix stages again on the routed database of run ``top-cts-second``, with the flow of the working tree that became commit ``b7fb07c`` in part: the ECO and fix stages set the estimator's source to placement after reading the extracted parasitics, so that the nets that their repairs edit are estimated again while every other net keeps its extracted values (the cause of the hold miss of run ``top-fix-second``).
The clock split and the fix stage's setup margin were still those of commit ``de1e9b6``.
Both stages ran with ``TOP_THREADS=9``.

ECO and fix stages
------------------

.. code-block:: text

   entering the ECO stage     setup -42.9 ps SS (TNS -115.1 ps), hold -3.7 ps
   ECO repair                 773 slew violations: 795 buffers on 581 nets, 292 resized; setup: 6 Vt swaps;
                              hold: 5 buffers; 4,319 cells added or resized; route 0 violations (1,936 s)
   entering the fix stage     setup -20.2 ps SS with the 25 ps bank view allowance (TNS -41.8 ps), hold +18.7 ps
   fix repair                 221 slew buffers on 208 nets, 39 resized; setup: 42 resized (38 to another Vt),
                              3 pin swaps, worst 17.2 ps in the repair's view; hold: 7 buffers; 11 scan-enable
                              nets and 1 clock net split; 624 cells added or resized, 1,166 nets routed again;
                              route 0 violations (1,532 s)

   final report, func, extracted parasitics
   setup slow: worst slack -10.3 ps, total negative slack -10.3 ps
   hold slow: worst slack 45.6 ps
   hold fast: worst slack 18.6 ps
   shift: setup 868.8 ps, hold 55.9 ps slow, 28.5 ps fast
   slow core_clk: 4328 top registers, insertion min 518.3 mean 545.7 max 598.6 ps
   SLVT cells 142 of 29341, 0.5%
   clock_trunk_segments_off_layer 897

Hold at FF went from -1.0 ps (run ``top-fix-second``) to +18.6 ps, and the ECO stage left the fix stage far less to do (-20.2 against -41.1 ps of setup, +18.7 against -2.6 ps of hold).
Two new misses came out of it:

- Setup -10.3 ps at SS on one endpoint, the enable of clock gate ``lane[0]...u_spine_gate.u_icg_part12``, launched by ``lane[0].u_lane.west_hold_valid``: that register hangs behind ten BUFx2 delay buffers on the plain tap of bank column 2 (599.9 ps), the gate's clock pin is reached 427 ps after the edge, and the enable crosses six buffers of a wide fan-out tree on the way. The fix stage's repair had left every endpoint at 17.2 ps or more in its own view, so that view was at least 27 ps too optimistic on this path (run ``top-fix-fourth`` found why). The cells on the path were in the database before the ECO stage; only ``place11049`` changed, from BUFx5 in SLVT to BUFx6f in LVT.
- The register that the clock split moved reached 598.6 ps at SS (the next, 572.0 ps), over the 595 ps insertion limit: the split buffer in series on its leaf net adds about 27 ps.

The sign-off run on this layout was stopped after its first checks, since the final report already showed the setup miss.

Changes for the next run
------------------------

Both went into commit ``b7fb07c`` for run ``top-fix-fourth``:

- The clock split hangs the far loads on a copy of their leaf buffer (BUFx8), fed from that buffer's own input net and placed halfway between the leaf buffer and the loads. A run of the fix stage's first steps on this run's ECO database, through the split, gave the moved register 552.7 ps at SS and 26.0 ps of clock slew, against 558.6 ps and 42.4 ps for the others of its former net (placement estimates).
- The fix stage gets a setup margin of its own, 35 ps (the ECO stage keeps 25 ps), against the 27 ps between its view and the routed result on the path above.
