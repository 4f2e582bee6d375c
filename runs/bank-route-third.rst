Third routed bank
=================

The bank was rebuilt from synthesis at the frozen outline (85.7 x 137.16 um) and 8 threads on a new machine, with the flow of commit ``e00c841`` (``make bank-grt``, then ``make bank-gds``).
Its global-route database gave the top's early views (run ``top-route-third``), and the views that the top's ECO stage and its timing and layout sign-off used were written from it too.

=========================  ============  ===========
Stage                      Wall time     Result
=========================  ============  ===========
synthesis to clock tree    9 min
global route and repair    4 min         setup +31.4 ps func SS, +874.1 ps shift SS; hold +5.0 ps
clock trunks, 3 sessions   145 min       session 3: 240 trunk nets, 190 kept, 50 routed
detailed route             176 min       no violations (10 left after six iterations, 0 after the stubborn-tile passes)
=========================  ============  ===========

.. image:: images/bank-routed-third.png
   :width: 300

The picture was drawn by ``make bank-image`` from the bank's GDS.

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack 26.5 ps, total negative slack 0.0 ps
   hold slow: worst slack 14.1 ps, total negative slack 0.0 ps
   hold fast: worst slack 0.9 ps, total negative slack 0.0 ps
   mode shift, parasitics extracted from the routed database
   setup slow: worst slack 876.8 ps, total negative slack 0.0 ps
   hold slow: worst slack 14.1 ps, total negative slack 0.0 ps
   hold fast: worst slack 0.9 ps, total negative slack 0.0 ps
   slow core_clk: 5852 sinks, insertion min 186.1 mean 211.0 max 233.7 ps, spread 47.6 ps
   standard cell area 4340.6 um2 in 26576 cells, 100753 filler cells
   utilization 57.9% (cells over core less SRAM, taps and filler excluded)
   SLVT cells 1557 of 26576, 5.9%
   detailed route violations 0
   padding_violations 0
   clock_trunk_segments_off_layer 75
   reserved_track_offenders 0

``make bank-final-report`` printed these figures and then failed, as its clock-layer check does while 75 trunk segments lie off M5 and M6 (86 on the second routed bank).

The trunk sessions took 36, 59 and 50 minutes, and the detailed route more than 150, against 24 to 34 and 90 minutes on the second routed bank: the top's route stage (6 threads) and ECO stage ran beside them on the same 15 cores.
The detailed route ended with no violations shortly before hand-in, and filler and GDS followed (``make bank-gds``); the full sign-off run (``signoff run signoff/pcache_bank.toml --record``) was started on it but had not finished at hand-in, so the bank's sign-off verdict in the README remains that of run ``bank-route-second`` at the earlier outline.

Sign-off, unfinished
--------------------

``signoff run signoff/pcache_bank.toml -j 8 --record`` started on this database and GDS and had run for 17 minutes at hand-in.
Every check that had ended by then passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions (antenna, rebuilt and frozen not applicable).
Mutants, levels, goals, faults and record had not ended, so there is no verdict and ``runs/signoff.csv`` was not rewritten.
