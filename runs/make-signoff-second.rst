make-signoff-second
===================

``make signoff`` was run once, in a fresh clone of ``e14a143`` (the bank's trunks drawn by default) beside the specification's lock, with an empty build folder, from start to end in one session, with the thread counts pinned in the make files (``FLOW_THREADS=8``, ``TOP_THREADS=4``, ``TOP_REPAIR_THREADS=9``, ``SIGNOFF_CORES=8``, ``SIGNOFF_SIDE_CORES=4``, ``CHECK_THREADS=2``, ``FLAT_THREADS=4``).

- Started 2026-12-23 13:39:12, ended 16:39:54: 10,842 s (3 h 1 min) of wall time, against about nine hours over two sessions for ``make-signoff-first``.
- While it ran, the experiments of runs ``top-trunks-drawn`` and of the bank's drawing and hold repair ran beside it at the lowest priority (``nice -n 19``), so some of its stages shared the cores.
- ``make`` ended with ``failed: top-gds/signoff-bank signoff-top/top-final-report/own-checks flat-timing`` (exit 2); the causes are below and are repaired in ``341413e``, which no clean run has built yet.

Stage wall times
----------------

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
bank to global route    4 min 44 s   8        synthesis 15 s, placement 54 s, tree 94 s
bank trunks             373 s        8        239 of 240 trunks drawn, 1 left to the router
bank detailed route     1,267 s      8        0 violations
bank finish, GDS        7 s          8
top to global route     25 min       4        placement 801 s, tree 134 s, global route 442 s
top detailed route      1,859 s      4        against the bank's early views
bank views              1 min        4        one session a corner
top ECO                 1,937 s      9        0 violations
top fix                 1,354 s      9        0 violations after the last timing repair
top finish, GDS         91 s         4
final reports           471 s        4        bank 84 s, top 387 s, both modes
bank sign-off           1,336 s      4        beside the top's ECO stage
top sign-off            3,518 s      8        beside the final reports and own checks
own checks              1,642 s      2        the longest, the top's scan shift (81 chains)
flat timing             about 4 min  4        four sessions side by side, 168 to 175 s each
======================  ===========  =======  ================================================

Results
-------

The bank's sign-off (``signoff run signoff/pcache_bank.toml -j 4``)::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 1 of 28446 loaded nets have no or partial parasitics (unrouted or open?): clknet_2_2_0_u_return_queue.line\[0\].place_clk
   FAIL  slack        32 of 36 items passed
         fail hold/func/FF: -0.00472 ns (at least 0), u_tag_stage.access_request[23]/QN to u_return_queue.line[1].stored[403]/SI; 4 of 12490 endpoints miss, by 0.006025 ns in all
         fail hold/func/TT: -0.000226 ns (at least 0), same path; 1 of 12490 endpoints miss
   SIGNOFF FAIL pcache_bank (not signed off): 27 passed; failed: parasitics, slack

The top's sign-off (``signoff run signoff/pcache.toml -j 8``)::

   FAIL  levels       0 of 1 items passed
         fail pcache_bank: build/signoff/pcache_bank/report.json says FAIL
   figures: ... cell_area_um2=4697.2 wire_length_um=1.0886e+06 power_mw=350.71 setup_slack_ns=0.031067 hold_slack_ns=0.018825 ...
   SIGNOFF FAIL pcache (not signed off): 29 passed; failed: levels

Every other check of the top passed (drc, lvs, ir, power, slack, clocks, routing and the rest), and ``record`` passed against ``runs/signoff.csv``, so the record was not renewed.

The final reports' own lines:

==========================================  ================================  ================================
Report                                      Bank                              Top
==========================================  ================================  ================================
setup at SS, func                           +21.5 ps                          +31.1 ps
hold at FF, func                            -4.7 ps (TNS -6.0 ps)             +18.8 ps
detailed route violations                   0                                 0
clock trunk segments off layer              0                                 894 (trunks left to the router)
padding, reserved tracks, SLVT, channels    0, 0, 0 (channels: top only)      0, 0, 0, 0
==========================================  ================================  ================================

Own checks: the four-state check after reset 0 failures (its bad case 3,682); the scan shift 0 failures through the bank's 9 chains and the top's 81 (its bad case 1).
Flat timing across the hierarchy (``make flat-timing``) failed in all four sessions: 8 drivers with partial parasitics (the bank net above, once in each bank), and at FF hold -4.2 ps inside bank 7 on the bank's own failing path.
At SS it measured setup +21.5 ps, hold +10.4 ps, core clock skew 73.9 ps and insertion 510.7 to 584.5 ps (limit 595 ps).

Causes and what was changed
---------------------------

- Hold at FF: the bank's hold is repaired at global route, before the trunks are drawn, and a drawn comb carries more wire than the router's tree (``clknet_2_1_0_u_return_queue.line[3].place_clk``: 214 um against 151 um), so some registers' clocks arrive later than that repair saw.
  A hold ECO stage now follows the bank's route (``flow/eco_bank.tcl``): on this run's routed bank it added or resized 157 cells for the 163 endpoints under the 12 ps margin, took FF hold from -4.7 ps to +12.0 ps in its own view, and routed every signal net again around the held trunks with 0 violations.
  Left with the other nets' wires, its first form's detailed route reached 811,420 violations at 80% of the first pass and was stopped.
  ``signoff run --only parasitics,slack`` on the ECO'd and filled bank (a scratch root linking it)::

     FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 28603 loaded nets have no or partial parasitics (unrouted or open?): clknet_2_2_0_u_return_queue.line\[0\].place_clk
     PASS  slack        36 of 36 items passed

  The parasitics item still fails there because the ECO ran on this run's drawing, which has the overlapping branches of the next item.
- Parasitics: in the bank's drawing, two branches of that net lay on one M5 track, one over the other, and the extraction left the net out.
  A branch now ends where it meets an earlier branch of its net on the same track; the bank drawn that way on this run's global-route database passed ``signoff run --only routing,parasitics`` (0 segments off layer, 191 of 191 drawn, 49 local nets).
- The top's 894 segments: the top's trunks were left to the router in this commit; they are drawn from ``341413e`` on (run ``top-trunks-drawn``: 0).

A clean ``make signoff`` of a commit with these changes is the next run.

The bank of 341413e from a clean clone
---------------------------------------

To check the repaired bank flow end to end before the next clean run, ``make signoff-bank`` was run in a fresh clone of ``341413e`` (beside the lock, empty build folder, pinned thread counts), beside the CI sequence and the top drawing's route of run ``top-trunks-drawn``.

=====================  ==========  ======================================================
Stage                  Wall time   Result
=====================  ==========  ======================================================
bank to global route   6 min 47 s  slower than above, beside the other runs
bank trunks            200 s       191 of 191 drawn in one round, 49 local nets
bank detailed route    1,872 s     0 violations
bank hold ECO          2,037 s     FF hold -4.4 ps before, 148 cells added or resized,
                                   +12.0 ps in the repair's view; 0 route violations
finish, GDS, reports   136 s
=====================  ==========  ======================================================

The final report's own lines::

   padding_violations 0
   clock_trunk_segments_off_layer 0
   reserved_track_offenders 0
   slvt_failures 0
   setup slow: worst slack 25.1 ps, total negative slack 0.0 ps
   hold fast: worst slack 11.3 ps, total negative slack 0.0 ps

The bank's sign-off run (``signoff run signoff/pcache_bank.toml -j 4``):
::

   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 1203 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=4483.7 power_mw=41.539 setup_slack_ns=0.024718 hold_slack_ns=0.011325 ...
   SIGNOFF PASS pcache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff-bank`` took 5,896 s in all and exited 0.
The bank's two failures of this run are therefore gone in ``341413e``; the top has not been built with it from a clean checkout.
