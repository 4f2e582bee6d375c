Top fix stage, second form
==========================

Run ``top-fix-second`` ran the top's fix stage of commit ``de1e9b6`` on the ECO database of run ``top-cts-second`` (same placement, tree, route and ECO), then its finish, GDS, final report and sign-off.
It answers the two open items of that run: one register clock pin over the clock slew limit at TT (pending ``top_clock_slew_clean_build``) and flat setup missed by 4.9 ps (pending ``flat_setup``).
The fix stage ran with ``TOP_THREADS=11``; the bank is that of run ``top-cts-second``, whose sign-off was run again with ``--record`` before the top's (SIGNOFF PASS pcache_bank, 27 checks; the 15 figures that it wrote to ``runs/signoff.csv`` are those that the file already held, from run ``make-signoff-first``).

What changed in the fix stage
-----------------------------

Two additions, each from a report of run ``top-cts-second``:

- Bank view allowance. The worst flat path (``u_request_0.head[42]`` to bank 4's tag compare) met setup by 16.7 ps through the bank's views and missed it by 4.9 ps flat. A run of OpenSTA on that top's final database (views, sign-off parasitics) showed how setup uncertainty on the banks' clock pins acts: at 55 ps on ``g_bank*/core_clk`` the path's slack fell by 25 ps to -8.3 ps, and the top's total negative slack became -21.3 ps, so only a few paths are touched. The fix stage now sets the clock's setup uncertainty plus 25 ps (``TOP_BANK_VIEW_ALLOWANCE``) on the eight bank clock pins for its repair; sign-off's constraints are not changed.
- Clock slew. The failing pin's register sat 84 um from its leaf buffer. The fix stage now finds every register clock pin over 60 ps at SS (``TOP_CLOCK_SLEW_LIMIT``; sign-off's limit is 60 ps at TT, and the pins of that net read 15 to 25% more at SS than at TT) and moves the load furthest from the net's driver, with the loads within 20 um of it, to a BUFx4 halfway between. On this top it split one net: one load, 84.3 um away, on a buffer at (408.7, 130.0) um.

Fix stage and final report
--------------------------

.. code-block:: text

   entering the fix stage (with the 25 ps allowance)   setup -41.1 ps SS (TNS -262.4 ps), hold -2.6 ps
   repair      175 slew buffers on 180 nets, 28 resized; setup: 36 resized (27 to another Vt), 3 pin swaps;
               hold: 271 + 1 buffers; 617 cells added or resized, 1,212 nets routed again
   route       0 violations (1,400 s at 11 threads)

   final report, func, extracted parasitics
   setup slow: worst slack 16.5 ps
   hold slow: worst slack 11.9 ps
   hold fast: worst slack -1.0 ps, total negative slack -1.0 ps
   shift: setup 870.5 ps, hold 41.9 ps slow, 16.1 ps fast
   slow core_clk: 4328 top registers, insertion min 517.7 mean 542.6 max 593.1 ps
   clock_trunk_segments_off_layer 899

The latest register, at 593.1 ps, is the one that the clock split moved (``lane[1]...spine_line[364]``, about 25 ps later than before); the next is at 569.0 ps.

Sign-off
--------

``make signoff-top SIGNOFF_CORES=6`` after the bank's run:

.. code-block:: text

   PASS clocks (16 of 16; the worst non-bank register clock pin at TT now reads 48.6 ps), electrical (13 of 13),
        power, ir, lvs, routing, corners, exceptions, constrained, sdc, placement, macros, grid, crossings,
        gatesim, mutants and the rest up to routing
   FAIL slack  28 of 30 items passed
        fail hold/func/FF: -0.001036 ns, u_return_network.lane[0].u_lane.spine_line[237]/QN to
             u_return_network.lane[0].u_lane.port_line[413]/SI; 1 of 10873 endpoints
        fail hold/shift/FF: the same path

The clock slew item is met.

``make flat-timing`` on this top's netlist and sign-off parasitics with the bank's run:

.. code-block:: text

   func SS   setup +1.27 ps   u_request_1.head[45] to g_bank[4].u_bank/u_input.second[3]/D (was -4.93 ps)
   func FF   hold  -1.04 ps   the path that sign-off fails
   core_clk at SS: insertion 501.4 to 593.1 ps, skew 91.7 ps (72.0 ps on run top-cts-second); at FF skew 63.6 ps
   shift     setup met; hold -1.04 ps at FF on the same path

The allowance turned the flat setup miss into +1.3 ps.
The clock split costs skew: the moved register, now the latest sink, sets both the insertion (593.1 ps against 595 ps) and the skew (91.7 ps against 100 ps).

The hold miss was read in the fix stage's log and databases: its repair had put a slew buffer (``load_slew19529``) on the launching register's output net, which took the 70 um wire to an inverter away from it.
A run of the fix stage's first steps, with the path reported after ``repair_design``, still showed that net at 18.0 fF and the register's clock-to-output at 60.7 ps at FF: the edited net kept its extracted parasitics, so hold repair saw the path at about 35 ps.
The routed top gives 31.6 ps clock-to-output and -1.0 ps slack.
The same run with the estimator's source set to placement after the parasitics are read (``est::set_parasitics_src placement``) gave the edited net 2.2 fF, 32.9 ps and +0.3 ps for the path before hold repair, while the unchanged nets kept their extracted values (the same worst slacks, -41.1 and -2.6 ps).
That change went into the ECO and fix stages for run ``top-fix-third``.

Trials that were stopped
------------------------

- A hold ECO stage on the routed database (one delay cell ahead of the failing pin, every other wire kept, only the touched nets routed again) was stopped when the detailed router reached 1,227,844 violations at 30% of its first pass, as the fix stage's first form did when it kept the other nets' wires. It was not committed.
- The bank's trunk script (in the generic form of the trial in run ``top-cts-second``) was run on the fix stage's database before its detailed route, so that the trunks would be routed alone in the last route. Its first session routed the 610 trunks to 0 violations and then aborted in the router's database writer (``drt::io::Writer::updateDbAccessPoints``, signal 6). Not investigated further.
