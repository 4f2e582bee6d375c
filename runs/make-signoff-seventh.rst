make-signoff-seventh
====================

``make signoff SIGNOFF_RECORD=--record`` was started in a fresh clone of ``8d59218`` (the count-waiter repair of the miss queue, with its specification text) with an empty build folder, with the thread counts pinned in the make files.
The later commits up to ``b99cdd4`` (the testbench's new cases, the pipeline model, documents and run records, no flow input among them) were pulled into the clone at 17:48 and 17:50, before any sign-off step began, so the sign-off runs read the testbench with its count-waiter cases.
Beside it ran the function checks of the new cases (4 to 6 threads), the bank's sign-off and scan shift by hand as soon as the bank's GDS existed, and short reads of the reports.

- Started 2026-12-25 16:18:54.
- The bank reached SIGNOFF PASS with 28 checks at 19:04, on the repaired RTL, with its scan shift passing.
- The top had finished its ECO stage (20:08) and fix stage (20:12) and its clock trunk stage (20:35), and was routing around the drawn trunks when the run was stopped at about 21:10, because the time for it had run out.
  The top has no finished layout and no sign-off on this RTL yet, and the build folder keeps every finished stage for a later make to resume from.

Stage wall times
----------------

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
bank to global route    about 15     8        synthesis 45 s, placement 159 s, tree 348 s,
                        min                   global route 294 s (0 overflow)
bank trunks             421 s        8        221 of 221 drawn in one round, 31 local nets
bank detailed route     3,201 s      8        0 violations, beside the top's placement
bank ECO                3,497 s      8        15 buffers for slew, 75 hold buffers, 118 cells
                                              added or resized, 0 route violations
bank finish, GDS        17 s         8
top to global route     about 54     4        power grid 286 s, placement 1,185 s, tree 406
                        min                   s, global route 1,338 s
top detailed route      5,451 s      4        0 violations against the bank's early views
                                              (total wire length 1,083,701 um)
bank final reports      135 s        8        func 70 s, shift 65 s
bank sign-off, by hand  1,117 s      8        beside the top's ECO stage
top ECO                 3,975 s      9        679 buffers in 503 nets for slew, 140 hold
                                              buffers, 4,002 cells added or resized; 0 route
                                              violations
top fix                 273 s        9        96 port buffers, 274 long wires split, 732
                                              cells added or resized, 1,415 nets routed
                                              again; worst setup +16.9 ps in its own view
top trunks              613 s        4        241 of 242 drawn in two rounds, 1 left to the
                                              router, 154 local nets
======================  ===========  =======  ================================================

The stages ran 1.2 to 1.6 times as long as in ``make-signoff-sixth`` (bank placement 159 s against 151 s, tree 348 s against 243 s, detailed route 3,201 s against 2,425 s, top placement 1,185 s against 727 s), and the top's global route took 1,338 s against 2,065 s.

Bank
----

The bank synthesized to 24,912 cells (7,646.0 um² with the SRAMs), and its stitched placement gives 53.93% utilization against the 52% +- 2% target (``runs/bank-place-count-order.rst``).
Global route ended at setup +29.2 ps and hold +12.0 ps, the routed database before its ECO stage at +13.3 ps and +0.9 ps, and the ECO stage at +18.2 ps and +12.0 ps with its own margins.

The make's final report of the bank:

==========================================  ================================  ================================
Report                                      make-signoff-seventh              make-signoff-sixth
==========================================  ================================  ================================
setup at SS, func                           +15.3 ps                          +9.1 ps
hold at SS, func                            +20.4 ps                          +22.0 ps
hold at FF, func                            +6.2 ps                           +8.0 ps
setup at SS, shift                          +878.1 ps                         +879.4 ps
detailed route violations                   0                                 0
clock trunk segments off layer              0 of 252 nets                     0 of 252 nets
padding, reserved tracks, SLVT              0, 0, 6.5%                        0, 0, 6.8%
utilization                                 61.9%                             60.6%
standard-cell area                          4,639.8 um² in 29,270 cells       4,541.4 um² in 27,394 cells
==========================================  ================================  ================================

``core_clk`` reaches the bank's 5,917 sinks from 205.6 to 247.6 ps at SS.

The bank's sign-off (``signoff run signoff/pcache_bank.toml --record -j 8``, by hand into its own output folder, 18:45 to 19:04)::

   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 1110 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=24906 die_area_um2=11755 core_area_um2=11708 cell_area_um2=4639.8 wire_length_um=1.9701e+05 power_mw=41.848 period_ns=1 setup_slack_ns=0.017712 hold_slack_ns=0.006216 timed_endpoints=32703 ...
   SIGNOFF PASS pcache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR drop is 0.353% on VDD (2.47 mV) and 0.345% on VSS.
The mutant draws caught 27 of 30 (one proved equivalent, one set aside by the tool's rule) and 16 of 20.
Of the survivors, the ring node's ``copy_request`` (4), the count wake's candidate-register term in slot 27 (11) and ``set_select[7]`` in the hit detection (14) are those listed in ``runs/bench-mutants.rst``, 104 (a valid entry's hit write stuck at 1) is listed there as not studied, and 107 (the release term of the same hit write stuck at 1) has not been studied.
Two are new in the count-waiter logic: 108 (a count waiter in slot 11 that never marks itself as the last and the first) and 109 (slot 9's link field and first flag rewritten whenever slot 9 is the joining slot, with no count waiter joining).
The bank's rows of ``runs/signoff.csv`` are those that this run wrote.
The make's own sign-off of the bank (``signoff-bank``, 4 threads, beside the top's ECO stage) then gave the same verdict, SIGNOFF PASS with 28 checks.
The two new survivors are caught by cases added afterwards (``runs/bench-mutants.rst``).

The scan shift through the bank's 9 chains from its final database (``scripts/scan_shift.sh pcache_bank``, by hand, 2 threads) passed: 6,112 flip-flops, 176 s simulated, ``scan_shift_failures 0``.

The layout picture of the routed bank is ``runs/images/bank-routed-signoff-seventh.png`` (``flow/layout_image.py`` on the bank's final GDS, by hand).
