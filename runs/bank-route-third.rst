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
detailed route             over 150 min  10 violations after six iterations, still running at hand-in
=========================  ============  ===========

The trunk sessions took 36, 59 and 50 minutes, and the detailed route more than 150, against 24 to 34 and 90 minutes on the second routed bank: the top's route stage (6 threads) and ECO stage ran beside them on the same 15 cores.
The detailed route had not finished when this record was written, so the bank has no GDS, final report or sign-off run at the frozen outline yet; the bank's figures in the README remain those of run ``bank-route-second`` at the earlier outline.
