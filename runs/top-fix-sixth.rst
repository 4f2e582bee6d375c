top-fix-sixth
=============

The top of ``make-signoff-sixth`` built again from its fix stage, with the fix stage of ``6215c96``, whose split of long wires now serves every input pin over 270 ps on the extracted parasitics (the banks' inputs included) where it served only the scan-enable pins.
It ran in the clone and build folder of ``make-signoff-sixth``, with the clone at ``2dd78a3`` (no flow file differs from ``6215c96``).
``make top-gds`` started at 11:11:21 and, every stage up to the top's ECO stage being up to date by its content stamp, began at the fix stage; the make's last two steps followed at 13:00:22, as ``make signoff`` runs them: ``make -k -j4 signoff-top top-final-report own-checks own-check-cases SIGNOFF_RECORD=--record``, then ``make flat-timing flat-timing-case``.
The bank's databases, views and sign-off are those of ``make-signoff-sixth`` (SIGNOFF PASS, 28 checks), since no bank stage's inputs changed; the bank's sign-off was not run again.
Nothing else ran on the machine but short reads of the logs and reports and the picture of the routed top.

Stages
------

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
top fix                 234 s        9        101 port buffers, 317 long-wire nets split (680
                                              pins over 270 ps), 805 cells added or resized,
                                              1,597 nets routed again
top trunks              920 s        4        259 of 260 drawn in three rounds, 150 local nets
top fix route           2,706 s      9        0 violations
top fix, trunks held    202 s        9        27 long-wire nets split (47 pins), 304 cells
                                              added or resized, 617 nets routed again
top fix route, held     2,351 s      9        0 violations (total wire length 1,090,318 um)
top finish, GDS         116 s        4        finish 86 s, GDS 30 s
top final reports       490 s        4        func 334 s, shift 156 s
top sign-off            4,558 s      8        beside the final reports and own checks
own checks              about 30     2        the longest, the top's scan shift (81 chains,
                        min                   1,645 s simulated)
flat timing, bad case   574 s        4        four sessions side by side, then the bad
                                              case
======================  ===========  =======  ================================================

In its first pass the fix stage split 317 nets: 88 of them the ring's data links between banks, 15 the fill broadcast's data, 13 ring hop and 11 ring address links, 7 return lines, and the rest single nets.
Its setup repair then came from -24.3 to +28.8 ps in its own view (with its bank-view allowance), and its hold repairs left +30.1 ps.
The second pass, with the drawn trunks held, split 27 nets that the first pass's buffers had left over 270 ps, and ended at setup +15.6 ps and hold +30.0 ps in its own view.
As before, the trunk stage left one net to the router (``clkdelay_91_net``, no free via stack at ``clkdelay_119/A``), which the router drew on the trunk layers.

The make's final report of the top:

==========================================  ================================  ================================
Report                                      top-fix-sixth                     make-signoff-sixth
==========================================  ================================  ================================
setup at SS, func                           +25.9 ps                          +26.8 ps
hold at SS, func                            +30.3 ps                          +40.7 ps
hold at FF, func                            +19.2 ps                          +19.5 ps
setup at SS, shift                          +874.2 ps                         +874.1 ps
hold at FF, shift                           +26.4 ps                          +27.6 ps
electrical violators, func and shift        0, 0                              2, 2
detailed route violations                   0                                 0
clock trunk segments off layer              0 of 410 nets                     0 of 410 nets
padding, reserved tracks, SLVT              0, 0, 1.0%                        0, 0, 1.1%
widest channel between banks                11.84 um, 0 over 12 um            11.84 um, 0 over 12 um
standard-cell area                          4,687.8 um² in 29,330 cells       4,642.7 um² in 29,063 cells
==========================================  ================================  ================================

``core_clk`` reaches the top's 4,304 registers from 476.5 to 555.2 ps at SS, and the bank registers from 515.4 to 523.1 ps through the bank views' 199.7 ps.
The worst setup path at SS runs, as before, from the input ``prim_req_ready`` into the miss arbiter (``u_miss_arbiter.prim_req_tag[5]``).

The top's sign-off (``signoff run signoff/pcache.toml --record -j 8``, beside the final report and the own checks)::

   PASS  mutants      2 of 2 items passed, 884 s
   PASS  lvs          7 of 7 items passed, 1177 s
   PASS  ir           2 of 2 items passed, 3250 s
   PASS  drc          3 of 3 items passed, 3562 s
   PASS  electrical   13 of 13 items passed, 3732 s
   PASS  slack        30 of 30 items passed, 3733 s
   PASS  clocks       16 of 16 items passed, 4283 s
   PASS  routing      5 of 5 items passed, 4558 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_return_gbps=768 bench_hit_latency_cycles=8 synth_cells=17684 die_area_um2=1.6166e+05 core_area_um2=1.6141e+05 cell_area_um2=4687.8 wire_length_um=1.0983e+06 power_mw=351.68 period_ns=1 setup_slack_ns=0.025813 hold_slack_ns=0.019245 timed_endpoints=23790 exceptions=14 excepted_endpoints=412 max_delays_ns=1
   SIGNOFF PASS pcache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lines above are those of the longer checks; the other 21 checks passed as well.
Setup is +25.8 ps at SS, +126.5 ps at TT and +181.2 ps at FF in mode func (+869.7 ps at SS in mode shift), and hold +30.3 ps at SS, +27.9 ps at TT and +19.2 ps at FF.
The IR drop is 0.652% on VDD (4.56 mV, in bank 1) and 0.625% on VSS, against 1.2%.
The mutant draws caught 27 of 30 and 19 of 20, with the same survivors as ``make-signoff-sixth`` (listed in ``runs/bench-mutants.rst``).
The top's rows of ``runs/signoff.csv`` are those that this sign-off wrote; the bank's rows stay those of ``make-signoff-sixth``.

Own checks (``make -k -j4 ... own-checks own-check-cases``): the four-state check after reset 0 failures (its bad case 3,682); the scan shift through the bank's 9 chains from its final database (6,048 flip-flops, 115 s simulated) and through the top's 81 chains from the top's final database (52,898 flip-flops, 1,645 s simulated), 0 failures; the bank's bad case fails chain 5 alone and the top's bad case chain 76 alone, each ``scan_shift_failures 1``.
The reports of both levels give padding 0, reserved track offenders 0, SLVT failures 0 and channel failures 0.

Flat timing across the hierarchy (``make flat-timing``, 51,128 ``core_clk`` sinks and 1,944 ``reg_clk`` sinks of both levels, slew judged at every pin against its Liberty limit):

======================================  ===========  ===========  ===========  ===========
Figure                                  func, SS     func, FF     shift, SS    shift, FF
======================================  ===========  ===========  ===========  ===========
setup WNS                               +30.4 ps     +167.8 ps    +869.7 ps    +934.3 ps
hold WNS                                +28.0 ps     +11.1 ps     +28.0 ps     +11.1 ps
pins over their slew limit              0            0            0            0
``core_clk`` insertion, min to max      476.5 to     287.0 to     476.5 to     287.0 to
                                        555.2 ps     351.6 ps     555.2 ps     351.6 ps
``core_clk`` skew                       78.7 ps      64.6 ps      78.7 ps      64.6 ps
``reg_clk`` skew                        94.6 ps      70.7 ps      94.6 ps      70.7 ps
failures                                0            0            0            0
======================================  ===========  ===========  ===========  ===========

On ``make-signoff-sixth``'s layout the same check found 227 pins over their limit at SS, 225 of them the first cells behind bank inputs, and setup +10.8 ps; the split wires gave both back.
The latest ``core_clk`` sink at SS is a top register of the return network (``u_return_network.lane[1].u_lane.spine_line[22]``, 555.2 ps), against the limit of 595 ps.
Its bad case (``make flat-timing-case``) failed as it must, on the late bank's ``core_clk`` skew to ``g_bank[3]`` (233.7 ps), with 3 failures.

The layout picture of the routed top is ``runs/images/top-routed-fix-sixth.png`` (``flow/layout_image.py`` on the top's final GDS, by hand).

What was not run
----------------

The bank's sign-off and own checks were not run again: the bank's databases are those of ``make-signoff-sixth``, whose sign-off gave PASS.
``make views`` and ``signoff run --release`` were not run on this layout.
No single ``make signoff`` from a clean clone built this layout: ``make-signoff-sixth`` ran over two sessions (about 8 h 27 min of make wall time up to its top's sign-off), and this run a further 3 h 17 min from the top's fix stage.
