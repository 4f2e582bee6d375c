Second ECO of the third routed top
==================================

The routed database of run ``top-route-third`` (``11_route.odb``, placed, clocked and routed at 6 threads with the flow of commit ``e00c841``) was taken through the post-route stages of commit ``34eae9d`` at 8 threads, against the finished views of run ``bank-route-third`` (``make bank-views``, one corner a session), with ``make top-gds TOP_THREADS=8``.
Nothing before the ECO stage was run again.

=========================  ============  =============================================================
Stage                      Wall time     Result
=========================  ============  =============================================================
bank views, three corners  3 min         SS, TT and FF, each in a session of its own
ECO                        63 min        -64.2 ps setup, -2.3 ps hold at FF, no routing violations
fix                        58 min        +15.7 ps setup, +3.5 ps hold at FF, no routing violations
filler and GDS             3 min
=========================  ============  =============================================================

The ECO ran beside the bank's sign-off run (8 cores), and the fix stage beside the top's sign-off run of the ECO's database (8 cores), which was stopped once the fix stage's database existed.

.. image:: images/top-routed-eco-second.png
   :width: 480

The picture was drawn by ``make top-images`` from the top's GDS after the fix stage.

ECO stage
---------

On the routed database, with the flow's extraction, the stage read setup -32.4 ps and hold -2.6 ps.
It buffered 597 nets for slew (816 pins over the limit less its 25% margin), resized 338 cells, resized 36 for setup, inserted 188 hold buffers (186 in functional mode, 2 in shift mode) and legalized 4,090 new or resized cells (largest move 17.1 um).
In place of the incremental global route of its first form, it then dropped every signal wire and routed every net globally from scratch, with the route stage's layer adjustments and critical nets, and put back the guides of the 689 clock nets whose pins the repair had left alone (of 822), so that the trunks keep the clock layers that the global route stage gave them.
The guide scan of the first form (guides spanning over twice their cells' extent plus 40 um) found no such net, against 46 with the incremental route, and the detailed route ended with no violations after nine passes.

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack -64.2 ps, total negative slack -69.5 ps
   hold slow: worst slack 11.5 ps, total negative slack 0.0 ps
   hold fast: worst slack -2.3 ps, total negative slack -2.3 ps

The worst path (``u_request_0.head[9]`` into bank 3's ``req_prim[4]``) lost its time on a net that the new route made longer: ``_22295_/A1`` saw 396 ps of slew.
31 pins were over the slew limit, two of them the clock gates' scan enables in the return network's west gates.

Fix stage
---------

The fix stage (``flow/eco_fix_top.tcl``) repeats the repair on the ECO's routed database and routes only the changed nets anew.
Its incremental global route ran with the route stage's layer adjustments set before it started, and gave no net detoured guides (the same scan).
Left with the other nets' wires, the detailed router reached 1.3 million violations at 40% of its first pass in a probe run, as on the second routed top, so the stage drops every signal wire and routes from the guides, which are the ECO stage's wherever the repair changed nothing.

The repair buffered 257 nets for slew (293 pins), resized 42 cells, resized 30 for setup (20 of them to another Vt) and inserted 235 hold buffers (232 in functional mode, 3 in shift mode); 572 cells were legalized (largest move 19.0 um) and 1,147 nets routed again.
The detailed route ended with no violations after eight passes.

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack 15.7 ps, total negative slack 0.0 ps
   hold slow: worst slack 21.0 ps, total negative slack 0.0 ps
   hold fast: worst slack 3.5 ps, total negative slack 0.0 ps
   mode shift, parasitics extracted from the routed database
   setup slow: worst slack 800.9 ps, total negative slack 0.0 ps
   hold slow: worst slack 43.1 ps, total negative slack 0.0 ps
   hold fast: worst slack 14.9 ps, total negative slack 0.0 ps
   slow core_clk: 4328 top registers, insertion min 477.1 mean 509.8 max 533.7 ps
   slow core_clk: bank registers 481.7 to 508.9 ps, spread 27.1 ps
   standard cell area 4562.7 um2 in 29113 cells, 1709640 filler cells
   SLVT cells 1033 of 29113, 3.5%
   detailed route violations 0 after the last timing repair
   padding_violations 0
   clock_trunk_segments_off_layer 661
   reserved_track_offenders 0
   slvt_failures 0
   channel_failures 0

``make top-final-report`` printed these figures and failed on its clock-layer check (661 trunk segments off M6 and M7).
Its electrical report lists 31 pins over the 320 ps slew limit at SS, worst 340.4 ps, all of them scan enables: 29 of the return network's hold registers (24 in lane 0, 5 in lane 1) and the two west clock gates'.
The worst hangs on ``net3633``, which a BUFx24 of an earlier stage drives to 39 loads; the repairs before the last routing did not take these pins below the limit.

Flat timing
-----------

``make flat-timing`` (4 threads) linked the top's final netlist with the bank's (eight copies) and each level's parasitics from its sign-off run (this top's, and run ``bank-route-third``'s), in both modes at SS and FF:

.. code-block:: text

   flat timing, func at SS
   flat_setup_wns_ps 0.02
   flat_hold_wns_ps 15.85
   core_clk_insertion_max_ps 536.7
   core_clk_skew_ps 74.7
   flat timing, func at FF
   fail: hold slack -1.4 ps from g_bank[3].u_bank/u_ring_node.counter_copy[95]/QN to g_bank[3].u_bank/u_ring_node.scratch[26]/SI
   flat_setup_wns_ps 120.73
   flat_hold_wns_ps -1.42
   core_clk_insertion_max_ps 351.3
   core_clk_skew_ps 64.7
   flat timing, shift at SS
   flat_setup_wns_ps 800.93
   flat_hold_wns_ps 15.85
   flat timing, shift at FF
   fail: hold slack -1.4 ps from g_bank[3].u_bank/u_ring_node.counter_copy[95]/QN to g_bank[3].u_bank/u_ring_node.scratch[26]/SI
   flat_hold_wns_ps -1.42
   flat timing failed in func/FF shift/FF

Across the hierarchy ``core_clk`` reaches its 51,144 sinks between 462.0 and 536.7 ps at SS (the SRAM clock pins of bank 2 latest), so insertion (at most 595 ps) and skew (at most 100 ps) are met.
Setup holds flat with 0.02 ps to spare, 15.7 ps less than through the bank's views.
Hold misses by 1.4 ps at FF on a scan path of bank 3's register-ring node, inside the bank, where the bank alone gives +0.9 ps: the bank keeps too little hold margin for the top (pending).

Port buffers, a probe
---------------------

Sign-off's electrical check finds 48 ports that meet logic with no buffer between (the register ring's ports, and nine scan outputs among them): the top's stitch stage buffers no port, unlike the bank's.
A probe run of the fix stage, on a copy of this build, first put a BUFx4f beside each of the 51 signal ports whose net reached a cell other than a buffer, in front of an input's loads or after an output's driver, and kept them through the setup repair with ``-skip_buffer_removal`` (marked do not touch, they had stopped hold repair with RSZ-3009 on a register that drives an output).
Its flow report gave +16.8 ps setup and +3.4 ps hold at FF, but sign-off's structure, equiv and rtl checks failed on its netlist: each buffered output port kept its old net, which carried the port's name, on the buffer's input, so that the written netlist joins the buffer's input and output through the port (34 loops, 34 ports with fighting drivers).
The port's name must move to the new net; the stage was not run again in this form, and the flow carries no port buffers.

Sign-off
--------

A first full run, ``signoff run signoff/pcache.toml -j 8 --record``, started on the fix stage's database and GDS beside the probe's fix stage and the flat timing, with the pending list of commit ``34eae9d``, and was stopped by mistake after 83 minutes, together with the probe's own run.
Every check that had ended by then:

.. code-block:: text

   PASS lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, crossings, mutants,
        placement, grid, lvs, parasitics, corners, macros, constrained, clocks, exceptions, sdc, power
   N/A  frozen, rebuilt, antenna
   OPEN electrical   slew: 7 pins over 320 ps at SS (9 at TT, 29 at FF), worst 324.8 ps at SS,
                     340.4 ps at FF, all scan enables; port_buffers: 48 ports meet logic
   FAIL slack        all 30 timing items passed; only the stale pending row failed
   FAIL ir           both drops passed (VDD 4.54 mV, 0.65%; VSS 4.35 mV, 0.62%; the top's share is 1.2%);
                     only the stale pending row failed

The rows for the top's slack and IR drop were then removed from the pending list, and a second full run (``-j 12 --record``) started on the same layout.

The second run had not ended at hand-in (75 minutes in, on 12 cores).
Every check that had ended by then:

.. code-block:: text

   PASS lock, size, structure, design, equiv, coverage, bench, rtl, gatesim, crossings, mutants,
        lvs, grid, placement, macros, drc, power, parasitics, slack (30 of 30), corners, ir
   N/A  rebuilt, frozen, antenna
   OPEN electrical   the same 7 (SS), 9 (TT) and 29 (FF) scan-enable pins and 48 ports, on the pending row

The DRC deck ran on 332 of the die's 1,656 windows and passed.
Without a verdict, ``runs/signoff.csv`` holds no row for the top yet.
