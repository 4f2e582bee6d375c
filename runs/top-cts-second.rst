Top clock tree, second design
=============================

Run ``top-cts-second`` rebuilt both levels from a clean build folder with the flow of commit ``43c1717`` (the new tree stage): the top through detailed routing against the bank's early views (written from the bank's global-route database of the same build), then through its ECO and fix stages against the views of the finished bank.
It answers the setup miss of run ``make-signoff-first`` (pending ``top_setup_clean_build``), whose cause lay in the tree stage.
The top's stages ran with ``TOP_THREADS=4`` up to detailed routing and with ``TOP_THREADS=11`` in the ECO and fix stages; the bank's stages ran with ``FLOW_THREADS=8``.

What changed in the tree stage
------------------------------

On the same stitched placement, the tree stage of the earlier commit ``ddf86db`` was run beside the new one, and the group report (``reports/cts_groups.txt``) of each was read.
The earlier stage split a clock gate only above 64 registers.
One part of 52 registers of ``lane[0]``'s port gate kept two registers near the die's south edge and 50 in the spine; its subtree was a level deeper than its neighbours' (three levels of BUFx8 against two), its registers spread over 97.5 ps, and its mean of 523.7 ps set the target for every group (the next groups stood at 520.3 and 509.9 ps).

The new stage splits every gate whose registers spread wider than the gate span (80 um), places each copy at its registers' median, and after the group balance brings each cluster below a buffer of its own to the target as well.
A trial that gave late gates a stronger clock gate master (ICGx2 to ICGx5) gained 1 to 2 ps a group and was dropped before the commit.

.. code-block:: text

   tree stage estimates (placement parasitics), same placement   ddf86db     43c1717
   balancing target                                              523.7 ps    513.2 ps
   widest spread inside one group                                 97.5 ps     19.9 ps
   clock gate copies                                              n/a         49
   delay buffers                                                  244         350
   setup after the stage's repair, SS                             +7.1 ps     +10.4 ps
   hold after the stage's repair                                  +4.8 ps     +4.4 ps

   global route stage (global-route parasitics, after repair)     ddf86db     43c1717
   setup, SS                                                      -33.5 ps    +9.4 ps
   total negative slack                                           -49.8 ps    0.0 ps
   hold                                                           +5.1 ps     +5.0 ps
   overflow                                                       0           0

On the earlier tree the two worst endpoints at global route were the same kind as on run ``make-signoff-first``: the input ``prim_req_ready`` into ``fetch_increment[0]`` (-33.5 ps) and ``u_miss_arbiter.grant[1]`` into ``prim_req_id[22]`` (-10.1 ps).
On the new tree the worst endpoint is ``u_miss_arbiter.prim_req_id[3]`` (+9.4 ps), launched from ``u_miss_arbiter.grant[4]``; its launch and capture clocks share the path through the tap of bank column 3 down to the tree builder's first buffer, and the reconvergence credit is 57.6 ps.

The plain registers hang on a tap at their node and arrive about 180 ps before the gated groups, so the balance puts up to nine BUFx2 delay buffers in series ahead of a plain tap.
That is clock power and derated delay outside the common path for any path between a plain group and a gated group or a bank; it was left as it is in this run.

Detailed route
--------------

The route stage (43 min) finished with 0 violations.
The project's clock-layer check counts 880 segments of the 609 trunk nets off M6 and M7 on this route, which has no session that routes the trunks alone (697 on the smaller tree of run ``make-signoff-first``).

ECO, fix and final report
-------------------------

The bank finished its three trunk sessions (69 min) and detailed route (87 min), and its views were written one corner a session.
``make top-fix TOP_THREADS=11`` then ran the ECO stage (21 min) and the fix stage (18 min), and ``make top-final-report`` the finish and the report of each mode.

.. code-block:: text

   routed top against the finished bank's views, extracted parasitics
   entering the ECO stage     setup -42.9 ps SS (TNS -115.1 ps), hold -3.7 ps
   entering the fix stage     setup -16.1 ps SS (TNS -35.4 ps), hold -2.6 ps
   fix stage repair           175 slew buffers on 180 nets, 27 cells resized for setup (20 to another Vt),
                              271 hold buffers, 17 scan-enable nets split; 609 cells added or resized,
                              1,191 nets routed again, 0 routing violations

   final report
   mode func, parasitics extracted from the routed database
   setup slow: worst slack 16.7 ps, total negative slack 0.0 ps
   hold slow: worst slack 13.7 ps, total negative slack 0.0 ps
   hold fast: worst slack 0.2 ps, total negative slack 0.0 ps
   mode shift, parasitics extracted from the routed database
   setup slow: worst slack 874.5 ps, total negative slack 0.0 ps
   hold slow: worst slack 41.9 ps, total negative slack 0.0 ps
   hold fast: worst slack 16.1 ps, total negative slack 0.0 ps
   slow core_clk: 4328 top registers, insertion min 515.7 mean 541.5 max 567.9 ps
   slow core_clk: bank registers 519.4 to 543.6 ps, spread 24.1 ps
   standard cell area 4610.4 um2 in 29342 cells, 1708418 filler cells
   SLVT cells 934 of 29342, 3.2%
   detailed route violations 0 after the last timing repair
   padding_violations 0
   clock_trunk_segments_off_layer 884
   reserved_track_offenders 0

.. image:: images/top-routed-cts-second.png
   :width: 480

The picture was drawn by ``make top-images`` from the top's GDS after the fix stage.

Setup at SS went from -44.9 ps on run ``make-signoff-first`` to +16.7 ps, and the latest top register from 607.2 to 567.9 ps.
Hold at FF is met by 0.2 ps, against the fix stage's 5 ps margin.
The final report's make target failed on its clock-layer check (884 segments), which is pending as ``top_clock_trunk_layers``.

Trial: the top's trunks routed alone (not in the flow)
------------------------------------------------------

On a copy of this run's global-route database, the bank's trunk script, given the top's clock layers (M6 and M7) and the bank as a block whose clock pin ends a trunk, routed the 609 trunk nets alone in three sessions (12, 14 and 12 min at 4 threads; 532 and then 543 nets kept after the first two).
The project's clock-layer check counted 201 segments off layer after the first session and 107 after the third, against 880 on this run's route stage without the sessions.
The route stage then routed the other nets around them with 0 violations (37 min, 4 threads).

The ECO stage drops every signal wire and routes again from scratch, so the sessions' work would not reach the final layout.
The trial therefore also kept the wires of the clock nets whose pins the repair left alone (1,055 nets, whose guides the stage already keeps).
The ECO's detailed route then reached 108,401 violations at the end of its first pass and stopped on broken connectivity (DRT-0206) on 37 clock nets, trunks and leaf nets alike (such as ``clkdelay_277_net``, ``clkh_west_net`` and leaf nets below the taps).
Its cause was not looked into; these script changes were not committed, and the pending item ``top_clock_trunk_layers`` stays open.

Bank, sign-off and flat timing
------------------------------

The bank of this run, built by the same committed bank flow as run ``make-signoff-first``, repeated that run's figures exactly: +29.9 ps setup at SS, +5.7 ps hold at FF, 74 trunk segments off M5 and M6.
``make signoff-bank SIGNOFF_SIDE_CORES=6`` gave SIGNOFF PASS pcache_bank (28 checks, ``record`` within 2% of ``runs/signoff.csv``); its make target failed on the bank's final report, on the same clock-layer check.

``make signoff-top SIGNOFF_CORES=4`` ran the top's sign-off on this layout:

.. code-block:: text

   PASS lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, placement, crossings, lvs,
        grid, macros, power, mutants, electrical (13 of 13), parasitics, slack (30 of 30), corners, ir,
        exceptions, constrained, sdc, routing
        drc (332 of 1,656 windows), goals
   FAIL clocks       14 of 16 items passed
        fail slew/func/TT: 73.917 ps (at most 60), u_return_network.lane[1].u_lane.spine_line[364]/CLK; 1 of 4552 pins over
        fail slew/shift/TT: the same pin
   FAIL levels       pcache_bank: no run of its own has judged this GDS
   FAIL record       power_mw: 18.213, recorded as 349.64
   SIGNOFF FAIL pcache (not signed off): 27 passed; failed: clocks, levels, record

The top's run was started (at 19:35) before the bank's (at 20:05), so its power check found no bank run to count each copy's power from, and its levels check no bank run on this GDS; ``make signoff`` runs the bank's first.
``signoff run signoff/pcache.toml --only levels,power,record -j 12`` into a folder of its own, after the bank's run, gave PASS on all three (power 350.24 mW with each bank at the 41.5 mW of its own run, within 2% of the recorded 349.64 mW).
So ``clocks`` is the one check that this layout fails.

The pin's register sits at (432.6, 111.8) um, about 50 um from the seven other registers of its leaf net (at x 354 to 385 um, y 155 to 165 um), which a BUFx8 at (384.2, 148.0) um drives: its gate copy (``lane[1]...u_spine_gate.u_icg_part5``) kept it, since the copy's registers spread less than the 80 um gate span.
The electrical check, which failed in 2 items on run ``make-signoff-first``, passed.

``make flat-timing`` on the two sign-off runs' netlists and parasitics:

.. code-block:: text

   func SS   setup -4.93 ps   u_request_0.head[42]/QN to g_bank[4].u_bank/u_tag_stage.tag_equal[5]/D
   func FF   hold  +0.22 ps
   core_clk at SS: insertion 499.5 to 571.6 ps (mean 535.2), skew 72.0 ps; at FF skew 63.7 ps
   shift     no failure

The flat setup miss launches from a port-column register whose clock passes eight BUFx2 delay buffers after the port node (592 ps late at SS) and captures in bank 4 behind four delay buffers and the bank's own tree (499 ps early); the two clocks share only the trunk up to ``clktrunk_3``, so the 5% early and late derates act on about 480 ps of separate path, and the reconvergence credit is 17.7 ps.
Through the bank's views the same paths meet setup by 16.7 ps.
Both new items stand in ``signoff/pending`` (``top_clock_slew_clean_build``, ``flat_setup``); ``flat_hold`` is met on this pair (+0.2 ps) and left the list.
