make-signoff-eighth
===================

``make signoff SIGNOFF_RECORD=--record`` was started in a fresh clone of ``e70f6a7`` (a lock of an entry with count waiters parks behind them) with an empty build folder, with the thread counts pinned in the make files.
The later commits up to ``1b33a8b`` (documents, the pipeline model and the testbench's count-follow case and tightened slot case, no flow input among them) were pulled into the clone at 00:46 and 00:56, before any sign-off step began, so the bank's sign-off runs read the testbench with both cases.
Beside it ran ``make function`` on the main tree (3 threads), the four-state check, and the bank's sign-off and scan shift by hand as soon as the bank's GDS existed.

- Started 2026-12-26 00:12:23.
- The bank reached SIGNOFF PASS with 28 checks at 01:38, with its scan shift passing.
- The top's fix stage stopped in its second pass (below), and the make ended at 02:32, after the steps that did not need the top's GDS.
- With the mend (``4cc6823``) and the testbench's victim case (``da6c9e3``) pulled into the clone, the make's remaining steps ran from 02:40:22 as ``make signoff`` runs them: ``make top-gds``, then ``make -k -j4 signoff-top top-final-report own-checks own-check-cases SIGNOFF_RECORD=--record``, then ``make flat-timing flat-timing-case``.
  The top reached SIGNOFF PASS with 29 checks at 04:00, flat timing passed at 04:04 and its bad case failed, as it must, at 04:08:17.
- Make wall time 3 h 48 min in the two makes, 3 h 56 min from start to end.

Stage wall times
----------------

The machine was new for this session, and its stages ran 1.4 to 2.4 times as fast as in ``make-signoff-seventh``.

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
bank to global route    about 6 min  8        synthesis 24 s, placement 60 s, tree 129 s,
                                              global route 103 s (0 overflow)
bank trunks             170 s        8        215 of 215 drawn in one round, 38 local nets
bank detailed route     1,341 s      8        0 violations, beside the top's placement
bank ECO                1,629 s      8        18 buffers for slew, 69 hold buffers, 126 cells
                                              added or resized, 0 route violations
bank finish, GDS        11 s         8
top to global route     about 43     4        power grid 141 s, placement 813 s, tree 162 s,
                        min                   global route 723 s
bank sign-off, by hand  1,310 s      8        beside the top's detailed route
top detailed route      2,331 s      4        0 violations against the bank's early views
                                              (total wire length 1,078,214 um)
top ECO                 1,898 s      9        732 buffers in 560 nets for slew, 121 hold
                                              buffers, 4,258 cells added or resized
top fix                 162 s        9        253 long wires split, 3 clock nets split, 868
                                              cells added or resized; worst setup +24.2 ps
                                              in its own view
top trunks              332 s        4        245 of 246 drawn in two rounds, 1 left to the
                                              router, 158 local nets
top fix route           1,189 s      9        0 violations
top fix, second pass    74 s         9        stopped with RSZ-3006 (below); after the mend
                                              130 s, 25 long wires split, 88 side nets held
                                              out, 269 cells added or resized
top fix, second route   1,205 s      9        0 violations
top finish, GDS         82 s         4
top sign-off            about 54     8        beside the final reports and own checks
                        min
top scan shift          1,449 s      2        81 chains, 53,410 flip-flops
flat timing             about 4 min  4 x 4    four sessions side by side
======================  ===========  =======  ================================================

Bank
----

The bank synthesized to 24,685 cells, and its stitched placement gives 53.90% utilization against the 52% +- 2% target (``scripts/check_floorplan.tcl`` on ``8_stitch.odb``), against 53.93% for the previous RTL.
The per-way count-waiter term adds no measurable area, and synthesis gave 221 fewer cells than for ``8d59218``.
Global route ended at setup +26.2 ps and hold +12.0 ps, the routed database before its ECO stage at +13.3 ps and +0.2 ps, and the ECO stage at +13.3 ps and +12.0 ps with its own margins.

The bank's sign-off (``signoff run signoff/pcache_bank.toml --record -j 8``, by hand into its own output folder, 01:16 to 01:38)::

   PASS  slack        36 of 36 items passed, 95 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  drc          3 of 3 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 711 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=24685 die_area_um2=11755 core_area_um2=11708 cell_area_um2=4648 wire_length_um=1.9905e+05 power_mw=41.806 period_ns=1 setup_slack_ns=0.014309 hold_slack_ns=0.008876 timed_endpoints=32703 ...
   SIGNOFF PASS pcache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is ``req_prim[10]`` to ``u_tag_stage.tag_equal[16]/D`` (+14.3 ps at SS), the tag compare one cycle ahead, and the worst hold path a scan input at FF (+8.9 ps).
The IR drop is 0.352% on VDD (2.46 mV) and 0.344% on VSS.
The bank's mutant draw caught 27 of 30 (two set aside by the tool's rule) and 18 of 20, with survivors 4, 11, 14, 104 and 107, the same as after the slot cases in ``runs/bench-mutants.rst``.

The scan shift through the bank's 9 chains from its final database (``scripts/scan_shift.sh pcache_bank``, by hand, 2 threads) passed: 6,112 flip-flops, 150 s simulated, ``scan_shift_failures 0``.

The layout picture of the routed bank is ``runs/images/bank-routed-signoff-eighth.png`` (``flow/layout_image.py`` on the bank's final GDS, by hand).

Top fix stage, second pass
--------------------------

The second pass of the top's fix stage repairs the routed top again with the drawn clock trunks in place, and marks every cell on a drawn trunk as do not touch.
After its long-wire split, ``repair_design`` stopped::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_return_network.lane\[1\].u_lane.u_west_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net20573
   Error: eco_fix_top.tcl, 308 RSZ-3006

``net20573`` is a scan enable net of 35 loads, driven by a BUFx24 repeater, that reaches both return lanes' west clock gates, whose clock pins sit on drawn trunks, and the return network's hold registers.
The repair tried to buffer a group of its loads that held an untouched clock gate, and the tool stops on that instead of passing the net over.
The mend (``4cc6823``) marks the other input nets of the untouched cells (88 here: clock gate enables, scan enables and the feeds of trunk buffers) as do not touch for the pass's repairs, and clears the mark before the database is written.
The first pass has no untouched cells, and its database came out byte-identical (SHA-1 ``6aa3f55``), so its trunk and route stages stayed up to date by their content stamps and only the second pass and what follows ran again.
After the mend the pass gave worst setup +38.0 ps and hold +30.0 ps in its own view.

Top
---

The make's final report of the top:

==========================================  ================================  ================================
Report                                      make-signoff-eighth               top-fix-sixth
==========================================  ================================  ================================
setup at SS, func                           +35.8 ps                          +25.9 ps
hold at SS, func                            +44.4 ps                          +30.3 ps
hold at FF, func                            +21.2 ps                          +19.2 ps
setup at SS, shift                          +851.3 ps                         +869.7 ps
detailed route violations                   0                                 0
clock trunk segments off layer              0 of 404 nets                     0 of 410 nets
padding, reserved tracks, SLVT, channels    0, 0, 0.8%, 0 failures            0, 0, 1.0%, 0 failures
standard-cell area                          4,755.9 um² in 29,793 cells       4,687.8 um² in 29,330 cells
==========================================  ================================  ================================

``core_clk`` reaches the top's 4,304 registers from 474.0 to 540.3 ps at SS, and the banks' registers from 498.5 to 512.1 ps through their views.

The make's sign-off of the top (``signoff run signoff/pcache.toml --record -j 8``, about 03:07 to 04:00)::

   PASS  mutants      2 of 2 items passed, 706 s
   PASS  ir           2 of 2 items passed, 2791 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=17684 die_area_um2=1.6166e+05 core_area_um2=1.6141e+05 cell_area_um2=4755.9 wire_length_um=1.0865e+06 power_mw=352.39 period_ns=1 setup_slack_ns=0.036349 hold_slack_ns=0.021234 timed_endpoints=23804 ...
   SIGNOFF PASS pcache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +36.3 ps at SS (at the output ``prim_req_id[1]``, and +40.2 ps on the worst path into a register, from the input ``prim_req_ready`` into the miss arbiter), +113.4 ps at TT and +152.2 ps at FF in mode func, and +851.3 ps at SS in mode shift.
Hold is +44.4 ps at SS and +21.2 ps at FF, on a scan path in the return network.
The IR drop is 0.653% on VDD (4.57 mV, in bank 1) and 0.627% on VSS, against 1.2%.
The top's mutant draw caught 27 of 30 and 19 of 20 (one proved equivalent in each), with survivors 8, 22, 25 and 95, as listed in ``runs/bench-mutants.rst``.
Both levels' rows of ``runs/signoff.csv`` are those that this run wrote.

Own checks (the make's ``own-checks own-check-cases``): the four-state check after reset 0 failures (its bad case 3,682), the scan shift through the bank's 9 chains (6,112 flip-flops, 123 s simulated) and the top's 81 chains (53,410 flip-flops, 1,449 s simulated) from the final databases, 0 failures, and each level's bad case fails one chain, ``scan_shift_failures 1``.

Flat timing across the hierarchy (``make flat-timing``, 51,640 ``core_clk`` sinks and 1,944 ``reg_clk`` sinks of both levels, slew judged at every pin against its Liberty limit):

======================================  ===========  ===========  ===========  ===========
Figure                                  func, SS     func, FF     shift, SS    shift, FF
======================================  ===========  ===========  ===========  ===========
setup WNS                               +30.5 ps     +138.7 ps    +851.3 ps    +925.9 ps
hold WNS                                +30.5 ps     +8.9 ps      +30.5 ps     +8.9 ps
pins over their slew limit              0            0            0            0
``core_clk`` insertion, min to max      474.0 to     290.4 to     474.0 to     290.4 to
                                        540.3 ps     346.7 ps     540.3 ps     346.7 ps
``core_clk`` skew                       66.3 ps      56.3 ps      66.3 ps      56.3 ps
failures                                0            0            0            0
======================================  ===========  ===========  ===========  ===========

Its bad case (``make flat-timing-case``) failed as it must, on the late bank's ``core_clk`` skew to ``g_bank[3]`` (230.2 ps), with 3 failures.

The layout picture of the routed top is ``runs/images/top-routed-signoff-eighth.png`` (``flow/layout_image.py`` on the top's final GDS, by hand).

Not run on this layout: ``make views``, ``make model-timing``, ``make abstract-tracks`` and ``signoff run --release``.
