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
The detailed route ended with no violations, and filler and GDS followed (``make bank-gds``).
A first full sign-off run on it had not finished at hand-in of the session that routed it; every check that had ended then passed.

Sign-off
--------

``signoff run signoff/pcache_bank.toml -j 8 --record`` ran every check on this database and GDS in a later session (8 cores, about 19 minutes), with the RTL, bench and constraints of commit ``b7ed912``, beside the writing of the bank's final views.

.. code-block:: text

   SIGNOFF PASS pcache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
setup slack, func SS            +26.5 ps (TT +114.2, FF +158.6; shift SS +876.9)
hold slack, func and shift FF   +0.9 ps (SS +14.1, TT +5.4)
clock latency, port skew at SS  mean 211.0 ps at core_clk's port registers, 24.9 ps of skew (limit 50)
IR drop                         0.547% on VDD, 0.517% on VSS (3.83 mV), limit 0.8%
power at the workload           41.49 mW (TT)
slew, capacitance               0 pins over at every corner and mode; worst 275.7 ps (limit 320)
DRC, LVS                        both passed (258 rules; 0 shorts, 0 of 27,193 nets open)
mutants, coverage               27 of 30 and 20 of 20; 100% of lines and branches
crossings                       135, each listed
==============================  ==========================================================

The run rewrote ``runs/signoff.csv``, against which later runs are compared.
Not judged by the command and still open: 75 clock-trunk segments off M5 and M6 (pending), and the SRAM paths, which rest on a typical-only view.
