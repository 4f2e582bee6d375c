make-signoff-fifth
==================

``make signoff`` was run in a fresh clone of ``e5a5986``, the first commit with the four repairs of the miss arbiter, the count-63 waiters, the return network (the bank's new ``ret_more`` output) and the scan shift check on the final databases, with an empty build folder and the thread counts pinned in the make files.
Before the sign-off steps began, the clone was moved on to ``b71a1d5``, which changes only the testbench (the bench cases that brought both mutant draws back over their bar), the documents and the make file's ``SIGNOFF_RECORD`` setting, so no flow stage was built from other inputs.
``SIGNOFF_RECORD`` was set to ``--record`` in the clone's make file, because the repairs move the recorded figures (the bank's synthesized cell count alone fell by 2.2%).

- Started 2026-12-24 19:48:20. The session ended with the top in its ECO stage, and the run was stopped with it, so ``make`` gave no verdict.
- The bank's sign-off was run by hand at 22:33, as soon as its GDS existed, with the make file's command line and ``-j 8 --out build/signoff/pcache_bank.own``, so that its result did not wait for the top's detailed route. The make ran the same command at ``-j 4`` beside the top's ECO stage and got the same verdict and figures to the last digit.
- The make's bank final report failed on one own check: 19 clock trunk segments are off their layers.
- Beside the run, in its first two hours, ran the bench work of the repairs, three mutant draws, the models and a CI dry run, on up to 20 threads of the 15 cores, so the stage times below are up to three times those of ``make-signoff-fourth`` and say nothing of the flow's own speed.

Stage wall times
----------------

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
bank to global route    about 10     8        synthesis 38 s, placement 134 s, tree 206 s,
                        min                   global route 199 s
bank trunks             1,195 s      8        199 of 203 drawn in two rounds, 4 left to the
                                              router, 49 local nets
bank detailed route     3,917 s      8        0 violations, beside the top's placement
bank hold ECO           4,043 s      8        86 hold buffers, 0 route violations
bank finish, GDS        13 s         8
top to global route     about 57     4        placement 1,742 s, tree 355 s, global route
                        min                   1,251 s (0 overflow)
top detailed route      5,679 s      4        0 violations, against the bank's early views
bank sign-off           1,127 s      8        by hand, beside the top's ECO stage
======================  ===========  =======  ================================================

Bank
----

The bank's sign-off (``signoff run signoff/pcache_bank.toml --record -j 8``)::

   PASS  slack        36 of 36 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 1127 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=23100 ... cell_area_um2=4536.5 wire_length_um=1.8856e+05 power_mw=41.695 period_ns=1 setup_slack_ns=0.007801 hold_slack_ns=0.011372 timed_endpoints=32383 ...
   SIGNOFF PASS pcache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup path is the input ``req_prim[3]`` into the tag compare (``u_tag_stage.tag_equal[30]``, +7.8 ps at SS), which had +24.7 ps on ``make-signoff-fourth``.
The mutant draws caught 26 of 30 and 18 of 20, and the IR drop is 0.408% on VDD (2.85 mV).
The bank's rows of ``runs/signoff.csv`` are those that this run wrote.

The final report's own lines:

==========================================  ================================  ================================
Report                                      make-signoff-fifth                make-signoff-fourth
==========================================  ================================  ================================
setup at SS, func                           +7.8 ps                           +25.1 ps
hold at SS, func                            +28.2 ps                          +27.8 ps
hold at FF, func                            +11.4 ps                          +11.3 ps
setup at SS, shift                          +880.6 ps                         +877.7 ps
detailed route violations                   0                                 0
clock trunk segments off layer              19 of 252 nets' segments          0 of 240 nets
padding, reserved tracks, SLVT              0, 0, 6.7%                        0, 0, 5.7%
utilization                                 60.5%                             59.8%
standard-cell area                          4,536.5 um² in 27,375 cells       4,483.7 um²
==========================================  ================================  ================================

The 19 segments belong to three clock nets whose trunks the trunk stage left to the router, each reported as ``no free stack`` at the pin of its clock buffer, and the router drew them on M3 and M4::

   clock_trunks: left to the router: clknet_0_u_miss_queue.slot\[31\].payload_clk: no free stack at clkbuf_2_2__f_u_miss_queue.slot\[31\].payload_clk/A; ...
   clock_trunks: left to the router: clknet_0_u_miss_queue.slot\[27\].payload_clk: no free stack at ...
   clock_trunks: left to the router: clknet_0_u_tag_stage.way\[2\].set\[4\].tag_clk: no free stack at clkbuf_0_u_tag_stage.way\[2\].set\[4\].tag_clk/Y; ...
   clock_trunk_segments_off_layer 19

The repaired RTL gives the bank twelve more trunk nets (203 against 191), and the trunk stage found no free via stack above those three buffer pins in two rounds.
Read from the trunk stage's database, each of the three buffers (BUFx12) sits within about 1 um of two to four other clock buffers in the same or the neighbouring rows, for example the buffers of slots 27 and 31 at x 53.2 and 53.4 um in adjacent rows beside those of slots 0 and 3, so the stacks drawn first for the neighbours take the few tracks above them.
Spreading the clock buffers or changing the drawing order was not tried.

The scan shift simulation on the bank's final database (``scripts/scan_shift.sh pcache_bank``, run by hand with the make file's settings, since a second make must not run in the same tree) passed through all 9 chains (6,048 flip-flops, 167 s simulated) with ``scan_shift_failures 0``.
Its bad case on the same database (``tests/cases/scan_shift_bypass.tcl``) failed chain 5 alone, one flip-flop short with 629 flip-flops out of their stitched place (``5  core_clk  730  729  non-inverting  inverting  0  629  FAIL``), as the make target requires.

The layout picture of the routed bank is ``runs/images/bank-routed-signoff-fifth.png`` (``flow/layout_image.py`` on the bank's final GDS, run by hand).

Top
---

The top was detail-routed against the bank's early views with 0 violations (total wire length 1,075,068 um).
Its ECO stage, timed against the finished bank's views, found setup -4.8 ps and hold -10.1 ps before its repair, which added or resized 4,479 cells (733 buffers for slew and capacitance, 168 hold buffers, 304 cells resized)::

   worst slack max -4.8
   worst slack min -10.1
   eco: 4479 cells added or resized, 8532 nets with changed pins

The stage then routes the top again from scratch, and it was still routing when the session ended.

What was not run
----------------

The top's fix stages, its sign-off and final report, the top's scan shift and its bad case on its final database, and flat timing across the hierarchy were not reached in this session.
The four-state check after reset, which simulates the RTL, passed in the CI dry run of ``b71a1d5`` (0 failures, its bad case 3,682).
