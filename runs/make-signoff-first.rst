First ``make signoff`` from a clean checkout
============================================

``make signoff`` was run in a fresh clone of the repository, outside the working tree and with an empty build folder, and taken to its end over two sessions: both levels from RTL to GDS, their final reports, ``signoff run`` at both levels, the own checks and their bad cases, and flat timing across the hierarchy.
It rebuilt the bank to SIGNOFF PASS (after ``--record``, below) and a top that misses setup by 44.9 ps at SS, so the top signed off on run ``top-eco-third`` is not what the flow of this commit builds from scratch.

Commits and invocations
-----------------------

- Cloned on 2026-12-21 at 21:36 at ``3fab3dd`` (the bank's hold margin of 12 ps, on ``ff52eef``), with ``nice -n 19 make signoff FLOW_THREADS=4 TOP_THREADS=4``.
  While it ran, the clone was moved to ``b888f53``, ``cd94c11``, ``50782f4`` and ``823c926``; between ``3fab3dd`` and ``823c926`` only the top's fix stage (``flow/eco_fix_top.tcl``), the pending list and the run records differ, and the fix stage had not started.
  The session ended with both levels in detailed routing: the bank in ``11_route``, the top's ``11_route`` finished.
- Resumed on 2026-12-22 at 03:06 at ``b3f9559`` (records only since ``823c926``) with ``make signoff FLOW_THREADS=14 TOP_THREADS=14``: the content stamps left every finished stage alone, and the bank's detailed route ran again from its start, at 14 threads.
- At 03:17 the clone was moved to ``8b47cb3`` (the target's recipe only: the bank's sign-off beside the top's ECO and fix stages, flat timing's four sessions side by side).
  Once the bank's GDS was written, the run was stopped as the old recipe's third step began and started again as ``make signoff FLOW_THREADS=4 TOP_THREADS=11 SIGNOFF_SIDE_CORES=4 SIGNOFF_CORES=12`` (05:13), and once more at 05:19 after 4 minutes of the top's ECO stage, since the bank's sign-off run had found no lock beside the clone and compared none.
  From 05:19 on the lock check ran and passed at both levels.

Thread counts therefore differ by stage (below); the flow's default is 8.

=====================  ============  =========  =================================================
Stage                  Wall time     Threads    Result
=====================  ============  =========  =================================================
bank to global route   11 min        4
bank trunks (3)        4 h 37 min    4          240 trunk nets; 50 and 46 routed again
bank detailed route    2 h 7 min     14         0 violations (20.5 GB)
bank finish, GDS       12 s          14
top to global route    65 min        4          placement 37 min, global route 18 min
top detailed route     87 min        4          against the early views of the bank
bank views             1 min         4          one session a corner, SS and FF side by side
top ECO                40 min        11         748 buffers, 911 hold buffers; 0 violations
top fix                35 min        11         94 port buffers, 14 scan-enable splits
top finish, GDS        3 min         11
final reports          7 min         4 and 11
=====================  ============  =========  =================================================

Bank
----

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack 29.9 ps, total negative slack 0.0 ps
   hold slow: worst slack 18.4 ps, total negative slack 0.0 ps
   hold fast: worst slack 5.7 ps, total negative slack 0.0 ps
   die 85.70 x 137.16 um, core area 11708.1 um2, SRAM area 4213.4 um2
   standard cell area 4468.6 um2 in 27831 cells, 96473 filler cells
   utilization 59.6% (cells over core less SRAM, taps and filler excluded)
   SLVT cells 1590 of 27831, 5.7%
   detailed route violations 0
   padding_violations 0
   clock_trunk_segments_off_layer 74
   reserved_track_offenders 0

Against run ``bank-route-third`` (hold margin 5 ps) the margin of 12 ps gave +5.7 ps of hold at FF in place of +0.9, for 128 um2 more cell area (+2.9%).
The bank's sign-off run inside ``make signoff`` (``-j 4``) passed 27 checks and failed ``record`` alone: cell area 4468.6 um2 against 4340.6 recorded.
``signoff run signoff/pcache_bank.toml --only placement,routing,power,slack --record`` then renewed the bank's eight figures in ``runs/signoff.csv``, and a full run after it (``-j 4``, 27 minutes) gave:

.. code-block:: text

   PASS  record       17 of 17 items passed
   figures: synth_cells=23622 die_area_um2=11755 core_area_um2=11708 cell_area_um2=4468.6
            wire_length_um=1.8247e+05 power_mw=41.503 setup_slack_ns=0.029623 hold_slack_ns=0.005736
   SIGNOFF PASS pcache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack -44.9 ps, total negative slack -65.1 ps
   hold slow: worst slack 19.4 ps, total negative slack 0.0 ps
   hold fast: worst slack 5.1 ps, total negative slack 0.0 ps
   mode shift, parasitics extracted from the routed database
   setup slow: worst slack 874.4 ps, total negative slack 0.0 ps
   hold fast: worst slack 16.0 ps, total negative slack 0.0 ps
   slow core_clk: 4328 top registers, insertion min 518.1 mean 550.2 max 607.2 ps
   slow core_clk: bank registers 518.6 to 547.2 ps, spread 28.6 ps
   standard cell area 4604.9 um2 in 29356 cells, 1708602 filler cells
   SLVT cells 929 of 29356, 3.2%
   detailed route violations 0 after the last timing repair
   padding_violations 0
   clock_trunk_segments_off_layer 697

Two endpoints miss setup: ``u_request_1.head[26]`` into bank 0's ``req_prim[21]`` (-44.9 ps) and the input ``prim_req_ready`` into ``fetch_increment[0]`` (-20.2 ps, against the port column's clock).
The fix stage's repair had left 9 endpoints at up to -64 ps by its own estimate.

The cause is the tree's latency, not the data paths.
The tree stage delays every group of registers up to the latest group's mean at its start.
Here two gated groups started 40 ps late (``lane[0]...u_port_gate.u_icg`` at 523.7 ps and ``lane[0]...u_spine_gate.u_icg_part5`` at 520.3 ps, the next at 509.9), so the target was 523.7 ps against 482.6 ps on run ``top-route-third``, the balancing added 244 delay buffers against 117, and the banks' clock pins were reached 36 ps later (bank 0 at 325.3 ps at SS, against 289.0 ps on run ``top-eco-third``).
Launching registers in the port column at up to 607 ps then meet bank 0's registers at 519 ps, and input budgets, which follow the port column's clock, lose the same 40 ps.
The fix belongs in the tree stage: bring such a group's own subtree up to the others before balancing, so that one late group does not set the target for the whole block.

Top sign-off
------------

The top's sign-off run inside ``make signoff`` (``-j 12``, beside the top's final report and the own checks) passed lock, design, bench, coverage, mutants, grid, lvs, placement, routing (0 opens), drc (332 of 1,656 windows), levels and goals, and stopped in 17 checks on one missing file: the bank's typical view, ``pcache_bank_TT.lib``.
The target built the bank's views at SS and FF only, which the top's stages read; the sign-off configuration reads all three corners.
Earlier top sign-off runs found the typical view left by a hand-run ``make bank-views``.
The target now makes the top's sign-off wait for ``bank-views`` (commit ``2f034f7``).
Flat timing then stopped at once on each of its four sessions, since the top's extracted parasitics come from that run's ``parasitics`` check, and failed as it should on a missing file.
``make`` ended with ``failed: top-gds/signoff-bank signoff-top/top-final-report/own-checks flat-timing``: the bank's ``record``, the top's sign-off, the top's final report (its clock-layer check, pending) and flat timing; the scan shift through all 81 chains of the top and 9 of the bank, the four-state check and their bad cases passed.

In the clone, ``make bank-views`` then wrote the typical view (55 s) and ``signoff run signoff/pcache.toml --only`` on the 17 checks that had stopped ran into a folder of its own (``-j 14``).
When this record was written it had passed size, structure, equiv, rtl, gatesim, crossings, macros and power, and was still running the timing checks (slack, corners, parasitics, clocks, electrical, sdc, constrained, exceptions) and ir; the flow's own report gives the top's setup miss above, so ``slack`` cannot pass on this layout.
Its last state seen added corners and ir (PASS) and electrical (FAIL, 11 of 13 items) and slack (FAIL, 29 of 30 items, the setup miss above); the machine was then replaced, and the run's end, its report and the cause of the two electrical failures were never read.
The top's figures were not recorded: ``runs/signoff.csv`` keeps those of run ``top-eco-third``, the last top that passed.

Pictures
--------

.. image:: images/bank-routed-clean-first.png
   :width: 200

.. image:: images/top-routed-clean-first.png
   :width: 480

Both were drawn by ``make bank-image top-images`` in the clone after the run.
