make-signoff-eighth
===================

``make signoff SIGNOFF_RECORD=--record`` was started in a fresh clone of ``e70f6a7`` (a lock of an entry with count waiters parks behind them) with an empty build folder, with the thread counts pinned in the make files.
The later commits up to ``1b33a8b`` (documents, the pipeline model and the testbench's count-follow case and tightened slot case, no flow input among them) were pulled into the clone at 00:46 and 00:56, before any sign-off step began, so every sign-off run read the testbench with both cases.
Beside it ran ``make function`` on the same tree (3 threads), the four-state check, and the bank's sign-off and scan shift by hand as soon as the bank's GDS existed.

- Started 2026-12-26 00:12:23.
- The bank reached SIGNOFF PASS with 28 checks at 01:38, with its scan shift passing.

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
