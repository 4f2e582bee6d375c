make-signoff-sixth
==================

``make signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of ``b46cb80`` (the repaired RTL of ``make-signoff-fifth`` with the bank's tree buffers padded), with an empty build folder and the thread counts pinned in the make files.
Beside it ran only the bank's sign-off by hand (8 threads, 03:13 to 03:37), the bank's scan shift and its bad case (2 threads) and short probe scripts (1 to 4 threads).
A first start at 00:53, in a clone of ``69b8a26``, was stopped after 20 minutes, in the bank's trunk stage, once the padding trial ``bank-trunks-padded`` had drawn every trunk net.

- Started 2026-12-25 01:14:04. The bank reached SIGNOFF PASS at 05:17, with every own check of the bank passing. The session ended with the top in its ECO stage, and the run was stopped with it.
- The next session resumed it from the top's ECO stage at 05:54:03 in the same build folder (below). The top's sign-off ended at 10:08:12 with SIGNOFF FAIL on electrical alone: two AOI21 inputs at the end of one long wire over the slew limit (405 and 397 ps against 320 ps at SS). Every own check and flat timing passed, at 10:17:07.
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
The ECO stage, timed against the finished bank's views, repaired setup again, as the stages below show.

At 04:40, once the bank was built again, the make wrote the top's bank views from it and began the top's ECO stage, which was still running when the session ended.

Top, resumed
------------

The next session found the build folder in place but the clone gone, so a fresh clone of ``bf61534`` (``6bc2ec9`` with the records of the first part; no flow file differs) was made at the same path with the same build folder.
There ``make top-gds`` started at 05:54:03 from the top's ECO stage, every earlier stage being up to date by its stamp, and the make's last two steps followed by hand at 08:52:58, as ``make signoff`` runs them: ``make -k -j4 signoff-top top-final-report own-checks own-check-cases SIGNOFF_RECORD=--record``, then ``make flat-timing flat-timing-case``.
The make's bank sign-off (``signoff-bank``) was not run a second time: the bank's final database is the one whose sign-off the first part of the run recorded above.
Nothing else ran on the machine but the picture of the routed top (``flow/layout_image.py``, 18 s) and short reads of the reports.

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
top ECO                 4,551 s      9        810 buffers in 654 nets for slew, 139 hold
                                              buffers, 4,451 cells added or resized; 0 route
                                              violations
top fix                 248 s        9        101 port buffers, 669 cells added or resized,
                                              1,352 nets routed again
top trunks              890 s        4        259 of 260 drawn in three rounds, 150 local nets
top fix route           2,369 s      9        0 violations
top fix, trunks held    166 s        9        233 cells added or resized, 452 nets routed
                                              again
top fix route, held     2,348 s      9        0 violations (total wire length 1,085,966 um)
top finish, GDS         140 s        4        finish 99 s, GDS 41 s
top final reports       484 s        4        func 344 s, shift 140 s
top sign-off            4,333 s      8        beside the final reports and own checks
own checks              about 30     2        the longest, the top's scan shift (81 chains,
                        min                   1,478 s simulated)
flat timing, bad case   535 s        4        four sessions side by side, then the bad
                                              case
======================  ===========  =======  ================================================

The trunk stage left one net to the router (``clkdelay_91_net``: no free via stack at ``clkdelay_119/A``), and the router drew it on the trunk layers: the final report gives ``clock_trunk_nets 410`` and ``clock_trunk_segments_off_layer 0``.

The make's final report of the top:

==========================================  ================================  ================================
Report                                      make-signoff-sixth                make-signoff-fourth
==========================================  ================================  ================================
setup at SS, func                           +26.8 ps                          +31.5 ps
hold at SS, func                            +40.7 ps                          +29.5 ps
hold at FF, func                            +19.5 ps                          +12.8 ps
setup at SS, shift                          +874.1 ps                         +870.9 ps
hold at FF, shift                           +27.6 ps                          +28.5 ps
detailed route violations                   0                                 0
clock trunk segments off layer              0 of 410 nets                     0
padding, reserved tracks, SLVT              0, 0, 1.1%                        0, 0, 0.6%
widest channel between banks                11.84 um, 0 over 12 um            11.84 um, 0 over 12 um
==========================================  ================================  ================================

``core_clk`` reaches the top's 4,304 registers from 477.1 to 554.5 ps at SS, and the bank registers from 516.5 to 523.8 ps through the bank views' 199.7 ps.
The top's standard cells take 4,642.7 um² in 29,063 cells.
The worst setup path at SS runs from the input ``prim_req_ready`` to ``u_miss_arbiter.prim_req_id[13]``.

The top's sign-off (``signoff run signoff/pcache.toml --record -j 8``, beside the final report and the own checks)::

   PASS  mutants      2 of 2 items passed, 733 s
   PASS  lvs          7 of 7 items passed, 2321 s
   FAIL  electrical   7 of 13 items passed, 2882 s
           fail slew/func/SS: 2 pins over; worst _22313_/A1 0.405 ns (at most 0.32), _22963_/A1 0.3972 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst _22313_/A1 0.4025 ns (at most 0.32), _22963_/A1 0.3946 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst _22313_/A1 0.4035 ns (at most 0.32), _22963_/A1 0.3953 ns (at most 0.32)
           (the same two pins in mode shift at SS, TT and FF)
   PASS  slack        30 of 30 items passed, 2883 s
   PASS  clocks       16 of 16 items passed, 3708 s
   PASS  drc          3 of 3 items passed, 3773 s
   PASS  ir           2 of 2 items passed, 4076 s
   PASS  routing      5 of 5 items passed, 4333 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_return_gbps=768 bench_hit_latency_cycles=8 synth_cells=17684 die_area_um2=1.6166e+05 core_area_um2=1.6141e+05 cell_area_um2=4642.7 wire_length_um=1.094e+06 power_mw=351.65 period_ns=1 setup_slack_ns=0.026969 hold_slack_ns=0.019513 timed_endpoints=23790 exceptions=14 excepted_endpoints=412 max_delays_ns=1
   SIGNOFF FAIL pcache (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The mutant draws caught the top's mutants with four survivors in the first draw and one in the second (2 of 2 items passed).
The top's rows of ``runs/signoff.csv`` are those that this sign-off wrote.

Both pins are loads of one net, ``net12854``: a long-wire buffer (``wire12854``, BUFx16f) at x 257.5 um in the spine drives 45.9 fF over 6.6 kohm of routed wire (79 resistor segments in the sign-off's SS parasitics) to ``_22313_`` at 341.3, 210.9 um and ``_22963_`` at 337.3, 182.3 um.
The slew is nearly the same at SS, TT and FF, so it comes from the wire and not from the driver.
Both passes of the fix stage read these pins over the limit on their extracted parasitics before their slew repair (429.7 and 422.3 ps in the first, 391.0 and 384.1 ps in the second, there on ``_22313_/A2``), and the repair, which weighs an edited net with placement estimates, reported none left.
The final report lists the same two pins in its electrical report (``final_func_electrical.rpt``), which its summary does not judge.
The fix stage's own split of long wires served only the scan-enable pins; it now serves every input pin off the clock nets and drawn trunks, which a probe on this final database picks out as given below; run ``top-fix-sixth`` built the top again from the fix stage with that change.

Own checks (``make -k -j4 ... own-checks own-check-cases``): the four-state check after reset 0 failures (its bad case 3,682); the scan shift through the bank's 9 chains from its final database (6,048 flip-flops, 141 s simulated) and through the top's 81 chains from the top's final database (52,898 flip-flops, 1,478 s simulated), 0 failures; the bank's bad case fails chain 5 alone and the top's bad case chain 76 alone (two flip-flops out of place), each ``scan_shift_failures 1``.
The top's final report gives padding 0, reserved track offenders 0, clock trunk segments off layer 0, SLVT failures 0 and channel failures 0.

Flat timing across the hierarchy (``make flat-timing``, 51,128 ``core_clk`` sinks and 1,944 ``reg_clk`` sinks of both levels; its bad case failed as it must):

======================================  ===========  ===========  ===========  ===========
Figure                                  func, SS     func, FF     shift, SS    shift, FF
======================================  ===========  ===========  ===========  ===========
setup WNS                               +10.8 ps     +171.9 ps    +870.1 ps    +934.4 ps
hold WNS                                +29.7 ps     +11.1 ps     +29.7 ps     +11.1 ps
``core_clk`` insertion, min to max      477.1 to     287.4 to     477.1 to     287.4 to
                                        554.5 ps     352.0 ps     554.5 ps     352.0 ps
``core_clk`` skew                       77.5 ps      64.6 ps      77.5 ps      64.6 ps
``reg_clk`` skew                        94.2 ps      69.6 ps      94.2 ps      69.6 ps
failures                                0            0            0            0
======================================  ===========  ===========  ===========  ===========

The latest ``core_clk`` sink at SS is a top register of the return network (``u_return_network.lane[0].u_lane.east_hold_line[365]``, 554.5 ps), against the limit of 595 ps.

After the run, flat timing was given a judgement of slew at every pin against its Liberty limit (``scripts/flat_timing.tcl``), and ``make flat-timing`` was run again on the same final databases and parasitics (in its own folder, 10:27 to 10:34, four sessions of 4 threads). Every figure above came out the same, and every mode and corner now fails on slew alone::

   func, SS   flat_slew_violators 227
   fail: 227 pins over their slew limit, 225 of them inside a bank; worst g_bank[0].u_bank/input2476/A 594.3 ps (at most 320.0 ps)
   func, FF   flat_slew_violators 64
   fail: 64 pins over their slew limit, 62 of them inside a bank; worst g_bank[0].u_bank/input2476/A 530.8 ps (at most 320.0 ps)
   (shift at SS and FF: the same)

Its bad case (``make flat-timing-case``, 10:36 to 10:43) still fails as it must, on the late bank's ``core_clk`` skew to ``g_bank[3]`` (233.7 ps), now with 4 failures.
The pins inside the banks are the first cells behind bank inputs, on top wires that the top's sign-off does not judge, since the bank's view gives its inputs no slew limit; the two others are the sign-off's two AOI21 inputs.
On the same database, a probe of the fix stage's wider long-wire split (the selection alone, no edit) picks 229 nets with 351 input pins over 270 ps at either corner, among them 212 bank inputs over 320 ps (up to 593.6 ps, ``fill_rsp_data[78]`` of bank 0) and both failing AOI21 inputs.

The layout picture of the routed top is ``runs/images/top-routed-signoff-sixth.png`` (``flow/layout_image.py`` on the top's final GDS, by hand).

What was not run
----------------

The make's bank sign-off was not run a second time in the resumed part (see above), and ``make views`` was not run on this layout.
The fix stage's wider long-wire split and the flat slew judgement were written after this run; the split was first run on a layout in ``top-fix-sixth``, which rebuilt this run's top from its fix stage.
