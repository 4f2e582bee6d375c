make-signoff-third
==================

``make signoff`` was run once, in a fresh clone of ``1dc864b`` (the flow of ``341413e``: clock trunks drawn at both levels, the bank's hold ECO stage) beside the specification's lock, with an empty build folder, started as the first step of a session, with the thread counts pinned in the make files (``FLOW_THREADS=8``, ``TOP_THREADS=4``, ``TOP_REPAIR_THREADS=9``, ``SIGNOFF_CORES=8``, ``SIGNOFF_SIDE_CORES=4``, ``CHECK_THREADS=2``, ``FLAT_THREADS=4``).

- Started 2026-12-23 18:46:28, ended 22:13:05: 12,397 s (3 h 27 min) of wall time.
- Beside it ran, at 4 threads, ``signoff run signoff/pcache_bank.toml --release`` on the finished bank (from 20:45, 1,159 s), and, once the top's sign-off had reached its last checks, the experiments of the last section at 6 threads (``nice -n 10``).
- ``make`` ended with ``failed: signoff-top/top-final-report/own-checks flat-timing`` (exit 2): the bank gives SIGNOFF PASS, the top fails ``slack`` on three hold endpoints of the register ring and ``record`` on its setup and hold figures, and flat timing fails on the same hold path.
  The top's final report and every own check passed; the group is named together because make runs them as one target list.
- Both levels have 0 clock trunk segments off their layers (bank M5 and M6, top M6 and M7) in this clean build.

Stage wall times
----------------

======================  ===========  =======  ================================================
Stage                   Wall time    Threads  Result
======================  ===========  =======  ================================================
bank to global route    6 min 52 s   8        synthesis 21 s, placement 74 s, tree 136 s
bank trunks             210 s        8        191 of 191 drawn in one round, 49 local nets
bank detailed route     1,743 s      8        0 violations, beside the top's placement
bank hold ECO           1,905 s      8        FF hold -4.4 ps, 148 cells, +12.0 ps in the
                                              repair's view; 0 route violations
bank finish, GDS        8 s          8
top to global route     36 min       4        placement 1,125 s, tree 197 s, global route
                                              661 s, beside the bank's route
top detailed route      2,456 s      4        against the bank's early views
bank views              1 min        4        one session a corner
top ECO                 1,840 s      9        0 violations
top fix                 164 s        9        the repair, ending on its guides' database
top trunks              639 s        4        298 of 299 drawn in two rounds, 310 local nets
top fix route           1,210 s      9        0 violations
top finish, GDS         98 s         4
final reports           425 s        4        bank 78 s, top 346 s, both modes
bank sign-off           1,161 s      4        beside the top's ECO stage
top sign-off            3,116 s      8        beside the final reports and own checks
own checks              1,281 s      2        the longest, the top's scan shift (81 chains)
flat timing             about 3 min  4        four sessions side by side, 173 to 176 s each
======================  ===========  =======  ================================================

Results
-------

The bank's sign-off (``signoff run signoff/pcache_bank.toml -j 4``), and the same with ``--release``::

   figures: ... cell_area_um2=4483.7 power_mw=41.539 setup_slack_ns=0.024718 hold_slack_ns=0.011325 ...
   SIGNOFF PASS pcache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's figures equal those of its clean build from ``341413e`` (the previous record) to the last digit.

The top's sign-off (``signoff run signoff/pcache.toml -j 8``)::

   FAIL  slack        24 of 30 items passed, 1684 s
         fail hold/func/SS: -0.007811 ns (at least 0), u_ring_node.counter_copy[28]/QN to u_ring_node.action_request/SI; 3 of 10873 endpoints miss, by 0.01673 ns in all
         fail hold/func/TT: -0.004908 ns (at least 0), same path; 3 of 10873 endpoints miss
         fail hold/func/FF: -0.002074 ns (at least 0), same path; 2 of 10873 endpoints miss
         (and the same three in shift mode)
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
         fail hold_slack_ns: -0.007811, recorded as 0.018763 (within 0.02)
         fail setup_slack_ns: 0.000663, recorded as 0.027266 (within 0.02)
   figures: ... cell_area_um2=4697.9 wire_length_um=1.0894e+06 power_mw=350.75 setup_slack_ns=0.000663 hold_slack_ns=-0.007811 ...
   SIGNOFF FAIL pcache (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every other check of the top passed, drc, lvs, ir (0.649%, 4.54 mV), power, clocks, routing and levels among them.

The final reports' own lines:

==========================================  ================================  ================================
Report                                      Bank                              Top
==========================================  ================================  ================================
setup at SS, func                           +25.1 ps                          +0.7 ps
hold at SS, func                            +27.8 ps                          -7.8 ps (TNS -16.7 ps)
hold at FF, func                            +11.3 ps                          -2.1 ps (TNS -3.5 ps)
setup at SS, shift                          +877.7 ps                         +870.9 ps
detailed route violations                   0                                 0
clock trunk segments off layer              0 of 240 nets                     0 of 609 nets
padding, reserved tracks, SLVT              0, 0, 5.7%                        0, 0, 0.5%
bank utilization, widest channel            59.8%                             11.84 um (limit 12)
==========================================  ================================  ================================

Own checks: the four-state check after reset 0 failures (its bad case 3,682); the scan shift 0 failures through the bank's 9 chains and the top's 81 (its bad case 1).
Flat timing across the hierarchy (``make flat-timing``) failed in all four sessions on one hold path, the top's failing path above (-10.1 ps at SS, -3.5 ps at FF).
At SS it measured setup +0.66 ps, core clock skew 68.7 ps and insertion 479.7 to 548.4 ps (limit 595 ps); at FF skew 53.2 ps.

The layout pictures of this run (``make top-images bank-image`` in its clone after it ended) are ``runs/images/top-routed-signoff-third.png`` and ``runs/images/bank-routed-signoff-third.png``.

Causes
------

- Hold: the top's fix stage repairs hold on the extracted wires of the ECO stage, whose clock trunks the detailed router drew; the trunks are then drawn by script on M6 and M7, and the failing path's clocks moved against what the repair saw.
  Timed on the ECO stage's database and on the fix stage's routed one in the same way (extracted parasitics, SS, a session each), the launch clock at ``u_ring_node.counter_copy[28]`` (behind the ring's copy clock gate) arrives at 341.1 ps and 312.3 ps, and the capture clock at ``u_ring_node.action_request`` at 360.4 ps and 370.6 ps: the drawn trunks moved the two branches 39 ps apart, and the hold slack went from +31.2 ps to -7.8 ps.
- Setup: the worst setup path is the clock gate enable of ``u_return_network.lane[0].u_lane.u_spine_gate.u_icg_part12``, at +26.8 ps on the ECO stage's database, 33.5 ps in the fix stage's own report, and +0.7 ps after the drawing and the fix route.
  The same enable path lost 27 ps to the fix route on run ``top-fix-third`` (the reason for the fix stage's 35 ps setup margin); how this run's loss divides between the drawn clock and the routed data was not traced.
- Record: both figures moved with these causes.

Experiments on this run's top
-----------------------------

Each started from the top's routed fix database (``11_fix.odb``) with the committed scripts of that commit beside them, in a scratch build folder.

- Hold repair at a 30 ps margin on the extracted wires, the changed cells legalized alone, and every signal net routed again around the held trunks, as the bank's ECO stage does: 18 hold buffers (189 cells added or resized), 0 route violations, 1,890 s at 6 threads.
  The final report then read hold +49.3 ps at SS and +23.0 ps at FF, but setup -24.1 ps at SS (TNS -33.2 ps): the route of every signal net moved setup by 25 ps again, so this form was not taken into the flow.
- The same repair at a 5 ps margin, with only the nets on the changed cells' pins routed again (3 cells, 6 nets) and every other signal wire kept: the detailed router went from 0 violations at 10% of its first pass to 1,412,256 at 40%, as the bank's first ECO form had (811,420 at 80%), and was stopped.

Neither form enters the flow.

- Run ``top-fix-held``: the fix stage's own repair run a second time on the routed fix database, with the drawn trunks in place: their nets keep their wires and the cells on them are not touched (298 nets, 1,130 cell pins), and every other signal wire is dropped and routed again around the held trunks, as after the first pass.
  The repair began from setup +0.7 ps and hold -7.8 ps in its view, worked three setup rounds and both hold repairs (279 cells added or resized, 550 nets), and the route ended with 0 violations (197 s and 1,527 s at 9 threads).
  The final report then read setup +31.5 ps at SS, hold +29.5 ps at SS and +12.8 ps at FF, and 0 clock trunk segments off M6 and M7; ``core_clk`` reached the top's registers in 479.3 to 547.0 ps at SS, with the registers on port paths -40.4 to +27.3 ps from the mean (sign-off limit 50 ps).
  ``signoff run signoff/pcache.toml --only slack,clocks,routing,parasitics -j 8`` on that top (a scratch root linking it with this run's bank, 1,819 s)::

     PASS  parasitics   3 of 3 items passed, 1266 s
     PASS  slack        30 of 30 items passed, 1267 s
     PASS  clocks       16 of 16 items passed, 1618 s
     PASS  routing      5 of 5 items passed, 1816 s
     SIGNOFF PARTIAL pcache (not signed off): 4 passed; not run: ...

  with setup +33.2 ps at SS and hold +12.8 ps at FF in its figures.

Next
----

The third form enters the flow in the commit after this record: the fix stage runs twice, first as before and then, after the trunks are drawn and the rest routed, with the trunks held (stages ``11_fix_held`` and ``11_fix_held_route``).
A split of a leaf clock net fed from a drawn trunk would change that trunk, so the second pass leaves such a net as it is and says so, and the stage fails if its repair changed a drawn trunk's pins.
The second pass adds about 30 minutes to ``make signoff``; a clean run of that flow is the next run.
