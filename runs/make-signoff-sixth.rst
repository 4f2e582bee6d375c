make-signoff-sixth
==================

``make signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of ``b46cb80`` (the repaired RTL of ``make-signoff-fifth`` with the bank's tree buffers padded), with an empty build folder and the thread counts pinned in the make files.
Beside it ran only the bank's sign-off by hand (8 threads, 03:13 to 03:37), the bank's scan shift and its bad case (2 threads) and short probe scripts (1 to 4 threads).
A first start at 00:53, in a clone of ``69b8a26``, was stopped after 20 minutes, in the bank's trunk stage, once the padding trial ``bank-trunks-padded`` had drawn every trunk net.

- Started 2026-12-25 01:14:04. The bank reached SIGNOFF PASS at 05:17, with every own check of the bank passing. The session ended with the top in its ECO stage, and the run was stopped with it, so ``make`` gave no verdict.
- The bank's stages took 1.8 to 2.7 times as long as in ``make-signoff-fourth`` (synthesis 39 s against 16 s, with nothing else running), the top's placement 0.86 times as long, and the top's global route 3.9 times (2,065 s against 535 s; 1,251 s in ``make-signoff-fifth``, under load).
- The bank's first sign-off failed on electrical alone (two flop inputs over the slew limit), so the ECO stage now also repairs slew and capacitance (``6bc2ec9``). The clone was moved on to that commit at 03:44, while the top was in detailed route and before the make's later steps began. It changes only the bank's ECO script, the make file's ECO recipe and documents, and the stage is content-stamped, so the make built the bank again from its ECO stage, as a make from a clean clone of ``6bc2ec9`` does.
- At 03:46 the make's third step began to write the top's bank views from the first bank database, beside the rebuild of the bank's ECO stage, because the top's views follow whatever bank database stands. The make was stopped and started again at 03:46:42 in the same clone, so that its second step rebuilt the bank first (the top's route stages were up to date) and the views follow the new bank.

Stage wall times
----------------

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
bank to global route    about 11     8        synthesis 39 s, placement 151 s, tree 243 s,
                        min                   global route 183 s
bank trunks             349 s        8        215 of 215 drawn in one round, 37 local nets
bank detailed route     2,425 s      8        0 violations, beside the top's placement
bank ECO, first         2,998 s      8        82 hold buffers, 0 route violations
top to global route     about 51     4        power grid 228 s, placement 727 s, tree 264 s,
                        min                   global route 2,065 s (0 overflow)
top detailed route      5,055 s      4        0 violations, against the bank's early views
                                              (total wire length 1,088,719 um)
bank ECO, second        3,190 s      8        15 buffers for slew, 84 hold buffers, 99 cells
                                              added, 0 route violations
bank finish, GDS        16 s         8
bank final report       about 5      8        both modes and the own checks
                        min
======================  ===========  =======  ================================================

Bank, first pass
----------------

The trunk stage drew all 215 trunk nets in its first round, and the bank's own clock-layer check on the final database gives ``clock_trunk_nets 252`` and ``clock_trunk_segments_off_layer 0``.

The bank's sign-off, run by hand as soon as its GDS existed (``signoff run signoff/pcache_bank.toml --record -j 8``)::

   FAIL  electrical   11 of 13 items passed, 143 s
           fail slew/func/SS: 2 pins over; worst u_fill_assembly.write_data[364]/D 0.3479 ns (at most 0.32), u_fill_assembly.hold_low[108]/D 0.3397 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 148 s
   figures: ... synth_cells=23100 ... cell_area_um2=4538 wire_length_um=1.9078e+05 power_mw=41.705 period_ns=1 setup_slack_ns=0.008789 hold_slack_ns=0.011193 timed_endpoints=32383 ...
   SIGNOFF FAIL pcache_bank (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both pins are loads of one net: the port buffer of ``fill_rsp_data[108]`` (``input2398``, BUFx2) drives 34 fF of routed wire to three flops at y 43, 85 and 125 um from its pin at the port edge.
The routed database before the ECO stage shows the same two pins over the limit on its extracted parasitics (344.5 and 336.4 ps), so the global route stage's repair, on estimated wires, had passed the net, and the ECO stage repaired hold alone.
On that routed database, ``repair_design`` with the flow's 25% slew margin inserted 15 buffers in the 15 nets over the margin and left no violator (a probe script, not part of the flow), and the ECO stage now runs it ahead of its hold repair.

The scan shift simulation on this first final database (``scripts/scan_shift.sh pcache_bank``, by hand) passed through all 9 chains (6,048 flip-flops, 164 s simulated, ``scan_shift_failures 0``), and its bad case failed chain 5 alone (``5  core_clk  730  729  non-inverting  inverting  0  629  FAIL``).
The chains now hold 729 flip-flops (chain 0), 730 (chains 1 to 7) and 209 (chain 8).

Bank, second pass
-----------------

The ECO stage of ``6bc2ec9`` found the 15 nets over the slew margin on the routed database and buffered them before its hold repair::

   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 15 nets.
   [INFO RSZ-0032] Inserted 84 hold buffers.
   eco: 99 cells added or resized, 197 nets routed again
   detailed route violations 0 after the hold repair

The make's final report of the bank:

==========================================  ================================  ================================
Report                                      make-signoff-sixth                make-signoff-fourth
==========================================  ================================  ================================
setup at SS, func                           +9.1 ps                           +25.1 ps
hold at SS, func                            +22.0 ps                          +27.8 ps
hold at FF, func                            +8.0 ps                           +11.3 ps
setup at SS, shift                          +879.4 ps                         +877.7 ps
detailed route violations                   0                                 0
clock trunk segments off layer              0 of 252 nets                     0 of 240 nets
padding, reserved tracks, SLVT              0, 0, 6.8%                        0, 0, 5.7%
utilization                                 60.6%                             59.8%
standard-cell area                          4,541.4 um² in 27,394 cells       4,483.7 um²
==========================================  ================================  ================================

Its electrical reports list no violator in either mode, and ``core_clk`` reaches the bank's 5,853 sinks from 196.1 to 240.9 ps at SS.

The make's sign-off of the bank (``signoff run signoff/pcache_bank.toml --record -j 4``, beside the top's ECO stage)::

   PASS  electrical   13 of 13 items passed, 1110 s
   PASS  slack        36 of 36 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1917 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=23100 ... cell_area_um2=4541.4 wire_length_um=1.9063e+05 power_mw=41.708 period_ns=1 setup_slack_ns=0.00918 hold_slack_ns=0.007849 timed_endpoints=32383 ...
   SIGNOFF PASS pcache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draws caught 26 of 30 and 18 of 20, and the IR drop is 0.430% on VDD (3.01 mV).
The bank's rows of ``runs/signoff.csv`` are those that this run wrote.

The scan shift simulation on the bank's final database (``scripts/scan_shift.sh pcache_bank``, by hand, since a second make must not run in the same tree) passed through all 9 chains (6,048 flip-flops, 148 s simulated, ``scan_shift_failures 0``), and its bad case (``tests/cases/scan_shift_bypass.tcl``) failed chain 5 alone, one flip-flop short with 629 out of their stitched place, as the make target requires.

The layout picture of the routed bank is ``runs/images/bank-routed-signoff-sixth.png`` (``flow/layout_image.py`` on the bank's final GDS, by hand).

Top
---

The top's global route took 2,065 s, 1,588 s of it in the router (0 overflow at the end).
Its repair at global route, against the bank's early views, ended at setup -53.6 ps at SS, on the input paths from ``u_request_1.head[35]`` through two long-wire buffers to ``req_set[0]`` of banks 4 and 0, where the first repair had reached +11.7 ps before the shift-mode hold repair added 250 hold buffers; ``make-signoff-fifth`` ended that stage at +10.0 ps.
The ECO stage, timed against the finished bank's views, repairs setup again.

At 04:40, once the bank was built again, the make wrote the top's bank views from it and began the top's ECO stage, which was still running when the session ended.

What was not run
----------------

The top's ECO and fix stages, its sign-off and final report, the top's scan shift and its bad case on its final database, and flat timing across the hierarchy were not reached in this session.
The four-state check after reset simulates the RTL, which this run does not change, and passed in the CI run of ``69b8a26``.
