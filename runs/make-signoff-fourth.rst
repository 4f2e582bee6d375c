make-signoff-fourth
===================

``make signoff`` was run once, in a fresh clone of ``66d92ca`` (the flow of ``ac86646``: clock trunks drawn at both levels, the bank's hold ECO stage, and the top's fix stage run a second time with the drawn trunks held) beside the specification's lock, on a machine with no earlier build folder, with an empty build folder, started as the first step of a session, with the thread counts pinned in the make files (``FLOW_THREADS=8``, ``TOP_THREADS=4``, ``TOP_REPAIR_THREADS=9``, ``SIGNOFF_CORES=8``, ``SIGNOFF_SIDE_CORES=4``, ``CHECK_THREADS=2``, ``FLAT_THREADS=4``).

- Started 2026-12-24 00:09:09, ended 03:20:44: 11,495 s (3 h 12 min) of wall time, under the 5 h bound.
- Beside it ran, at 4 threads, ``signoff run signoff/pcache_bank.toml --release`` on the finished bank (from 01:47, 908 s).
- ``make`` exited 0: SIGNOFF PASS at both levels, and every own check passed, flat timing in both modes at SS and FF among them.
  The last lines of its log are the flat-timing bad case (a bank made late), which fails as it should (``flat_timing_failures 4``).
- Both levels have 0 clock trunk segments off their layers (bank M5 and M6, top M6 and M7).
- The record check passed at both levels, so ``runs/signoff.csv`` was not written again.

Stage wall times
----------------

The times are those that each stage's log ends with.
This machine was about 20% faster than that of ``make-signoff-third`` on the same stages.

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
bank to global route    303 s        8        sum of the stages: synthesis 16 s, placement
                                              56 s, tree 100 s, global route 100 s
bank trunks             163 s        8        191 of 191 drawn in one round, 49 local nets
bank detailed route     1,344 s      8        0 violations, beside the top's placement
bank hold ECO           1,389 s      8        27 hold buffers, 148 cells added or resized,
                                              0 route violations
bank finish, GDS        9 s          8
top to global route     about 29     4        placement 850 s, tree 153 s, global route
                        min                   535 s, beside the bank's route
top detailed route      2,070 s      4        against the bank's early views
top ECO                 1,548 s      9        0 violations
top fix                 142 s        9        the first repair, on the router's trunks
top trunks              415 s        4        298 of 299 drawn in two rounds, 310 local nets
top fix route           936 s        9        0 violations
top fix, trunks held    121 s        9        279 cells added or resized, 550 nets routed
                                              again
top fix route, held     1,054 s      9        0 violations
top finish, GDS         81 s         4
final reports           327 s        4        bank 89 s, top 238 s, both modes
bank sign-off           1,134 s      4        beside the top's ECO stage
top sign-off            2,709 s      8        beside the own checks
own checks              1,160 s      2        the longest, the top's scan shift (81 chains)
flat timing             about 3 min  4        four sessions side by side, 151 to 154 s each
======================  ===========  =======  ================================================

Results
-------

The bank's sign-off (``signoff run signoff/pcache_bank.toml -j 4``), and the same with ``--release``::

   figures: ... cell_area_um2=4483.7 wire_length_um=1.8399e+05 power_mw=41.539 period_ns=1 setup_slack_ns=0.024718 hold_slack_ns=0.011325 ...
   SIGNOFF PASS pcache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's figures equal those of ``make-signoff-third`` to the last digit.

The top's sign-off (``signoff run signoff/pcache.toml -j 8``)::

   PASS  slack        30 of 30 items passed, 1335 s
   PASS  power        4 of 4 items passed, 1672 s
   PASS  clocks       16 of 16 items passed, 1994 s
   PASS  drc          3 of 3 items passed, 2339 s
   PASS  ir           2 of 2 items passed, 2488 s
   PASS  routing      5 of 5 items passed, 2707 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=17646 die_area_um2=1.6166e+05 core_area_um2=1.6141e+05 cell_area_um2=4725.1 wire_length_um=1.0893e+06 power_mw=350.79 period_ns=1 setup_slack_ns=0.033186 hold_slack_ns=0.012802 ...
   SIGNOFF PASS pcache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its IR drop is 0.649% on VDD (4.54 mV) and 0.62% on VSS (4.36 mV).

The final reports' own lines:

==========================================  ================================  ================================
Report                                      Bank                              Top
==========================================  ================================  ================================
setup at SS, func                           +25.1 ps                          +31.5 ps
hold at SS, func                            +27.8 ps                          +29.5 ps
hold at FF, func                            +11.3 ps                          +12.8 ps
setup at SS, shift                          +877.7 ps                         +870.9 ps
hold at FF, shift                           +11.3 ps                          +28.5 ps
detailed route violations                   0                                 0
clock trunk segments off layer              0 of 240 nets                     0
padding, reserved tracks, SLVT              0, 0, 5.7%                        0, 0, 0.6%
bank utilization, channels                  59.8%                             0 channels over 12 um
==========================================  ================================  ================================

The top's final report puts the top's registers on port paths -40.4 to +27.3 ps from the mean ``core_clk`` arrival at SS (1,223 registers) and 6.3 to 14.3 ps for ``reg_clk`` (122 registers).

Own checks: the four-state check after reset 0 failures (its bad case 3,682); the scan shift 0 failures through the bank's 9 chains and the top's 81 (its bad case 1).
Flat timing across the hierarchy (``make flat-timing``, 51,144 ``core_clk`` sinks and 1,944 ``reg_clk`` sinks of both levels):

======================================  ===========  ===========  ===========  ===========
Figure                                  func, SS     func, FF     shift, SS    shift, FF
======================================  ===========  ===========  ===========  ===========
setup WNS                               +28.4 ps     +154.8 ps    +852.8 ps    +927.8 ps
hold WNS                                +29.5 ps     +11.3 ps     +29.5 ps     +11.3 ps
``core_clk`` insertion, min to max      479.3 to     296.9 to     479.3 to     296.9 to
                                        547.8 ps     350.4 ps     547.8 ps     350.4 ps
``core_clk`` skew                       68.5 ps      53.5 ps      68.5 ps      53.5 ps
``reg_clk`` skew                        93.2 ps      73.2 ps      93.2 ps      73.2 ps
failures                                0            0            0            0
======================================  ===========  ===========  ===========  ===========

The latest ``core_clk`` sink at SS is an SRAM clock pin in bank 7 (547.8 ps), against the limit of 595 ps.

The layout pictures of this run (``make top-images bank-image`` in its clone after it ended) are ``runs/images/top-routed-signoff-fourth.png`` and ``runs/images/bank-routed-signoff-fourth.png``.

What the second fix pass did
----------------------------

The top's layout is that of run ``top-fix-held`` to the last reported digit: the first fix pass, the drawn trunks and the route gave the figures of ``make-signoff-third`` (setup +0.7 ps, hold -7.8 ps in the repair's view), and the second pass, with the drawn trunks held, worked the same 279 cells and 550 nets and ended with the same final report.
The runs repeat at the pinned thread counts, on this machine as on the last.
