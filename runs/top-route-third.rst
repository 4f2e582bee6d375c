Third routed top
================

The top was rebuilt from synthesis at the frozen outline (458.46 x 352.62 um) with the flow of commit ``e00c841`` on a new machine, placed, clocked and routed at 6 threads against the early views of run ``bank-route-third`` (written from its global-route database, ``make top-route TOP_THREADS=6``).
It carries the commits since the second routed top: the M8 straps and bank pin stubs of the grid (``d17981e``), the split clock gates and the port column's clock nodes (``127c7ef``), the ECO stage (``b922bb3``, ``c370df5``), and the miss arbiter's logic moved with its registers (``e00c841``).

Its ECO stage did not run as ``make top-gds`` runs it.
The finished bank was still in detailed routing when the top's route stage ended, so the stage ran against views written from the bank's global-route database instead of its final one (``make top-finish TOP_THREADS=6 BANK_VIEW_SOURCE=build/pcache_bank/10_grt.odb BANK_VIEW_DIR=build/pcache_bank/views_grt``).
A rebuild with the default settings repairs against the finished bank's views and gives another layout.

=========================  ============  ========================================
Stage                      Wall time     Result
=========================  ============  ========================================
placement                  17 min        -32.5 ps before the arbiter move and repair
clock tree and repair      5 min         target 482.6 ps, latest group 492.2 ps; +9.7 ps, hold +5.0 ps
global route and repair    23 min        no overflow; -166.9 ps before repair, +10.1 ps and hold +5.0 ps after
detailed route             63 min        no violations
ECO                        86 min        see below
filler                     2 min
=========================  ============  ========================================

The route stage and the ECO's detailed route shared the machine with the bank's trunk sessions and detailed route (8 threads), which is why both took longer than on the second routed top.

.. image:: images/top-routed-third.png
   :width: 480

The picture was drawn by ``make top-images`` (with the same view settings as the ECO stage) from the top's GDS after the ECO stage, with the bank's GDS of run ``bank-route-third`` merged in.

ECO
---

On the routed database, with parasitics extracted by the flow as in its final report, the ECO stage read setup -32.4 ps (total -102.3 ps, 38 endpoints, the worst into ``u_miss_arbiter.prim_req_id[14]``) and hold -2.6 ps.
It buffered 589 nets for slew (808 pins over the limit less its 25% margin), resized 25 cells for setup, inserted 190 hold buffers (188 in functional mode, 2 in shift mode), legalized 4,077 new or resized cells (largest move 17.1 um) and routed every signal net again from the guides, ending with no violations.

The result is worse than its input:

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack -1321.8 ps, total negative slack -50097.1 ps
   hold slow: worst slack 14.2 ps, total negative slack 0.0 ps
   hold fast: worst slack -1.3 ps, total negative slack -2.2 ps
   mode shift, parasitics extracted from the routed database
   setup slow: worst slack 804.1 ps, total negative slack 0.0 ps
   hold slow: worst slack 45.7 ps, total negative slack 0.0 ps
   hold fast: worst slack 17.7 ps, total negative slack 0.0 ps
   slow core_clk: 4328 top registers, insertion min 475.0 mean 507.1 max 531.7 ps
   slow core_clk: bank registers 490.8 to 516.2 ps, spread 25.3 ps
   standard cell area 4516.4 um2 in 28603 cells, 1711116 filler cells
   SLVT cells 755 of 28603, 2.6%
   detailed route violations 0 after the timing repair
   padding_violations 0
   clock_trunk_segments_off_layer 675
   reserved_track_offenders 0
   slvt_failures 0
   channel_failures 0

The worst paths carry 1.8 to 1.9 ns on single nets: ``net16177``, from a slew buffer that the ECO added on the fill broadcast's way into bank 6, spans 132 um between its pins and is routed over 681 um, 635 um of it on M2 and M3.
A scan of the routed nets (length over twice the pin spread plus 40 um) found 138 such nets after the ECO against 88 after the route stage, and the route stage's three longest are high-fanout nets of about 60 pins inside a 40 by 20 um box, not detours; the ECO's worst run from the spine at y = 190 to 210 um up to the die's north edge at y = 351 um and back.
After its detailed route the guides of these nets in the database span the same detour.
The guides come from the ECO's incremental global route.
A probe ran the ECO script on the routed database up to the end of its incremental global route (same repairs, the same 4,077 cells and 7,901 nets) and measured every net's guides against its pins: 46 of 32,965 nets had guides spanning over twice their pins plus 40 um (``_03012_``: 348.8 um of guides for 47.6 um of pins), against none of 29,250 in the route stage's database, whose guides equal the global-route database's for the three nets compared.
The incremental global route starts here from a database read from disk and runs without the route stage's layer adjustments; which of the two makes it detour was not probed further.

Clock
-----

The tree of commit ``127c7ef`` gives the top's registers 475.0 to 531.7 ps at SS and the bank clock pins 289.2 to 314.5 ps, so that with the bank view's 201.7 ps inside the bank its registers see 490.8 to 516.2 ps.
The trunk report counts 675 segments off M6 and M7 (593 on the second routed top), most of them on the tree builder's nets below the taps.

Sign-off
--------

The finished bank's views did not exist when the top's database was ready, so the timing and layout groups ran with the views of the bank's global-route database (``-D bank_views=views_grt``, the views that the ECO stage used), each in a folder of its own.

``signoff run signoff/pcache.toml --only timing -D bank_views=views_grt -j 7`` (33 minutes):

.. code-block:: text

   SIGNOFF PARTIAL pcache (not signed off): 6 passed; open: slack, electrical

==============================  ========================================================================  =======
Check                           Figure                                                                    Verdict
==============================  ========================================================================  =======
parasitics, corners             3 and 11 items passed                                                     PASS
slack                           setup -1321.8 ps func SS (111 of 10,942 endpoints), -1105.6 ps TT,         open
                                -960.1 ps FF, from ``u_fill_broadcast.east_data[16]`` into bank 6;
                                hold -1.3 ps at FF on 2 endpoints (return network scan hops)
electrical                      201 slew pins and 24 capacitance pins at SS, worst 4.49 ns at             open
                                ``wire13083/A`` and 133 fF at ``spine_line[172]/QN``
clocks, sdc, constrained,       16, 21, 19 and 3 items passed                                             PASS
exceptions
==============================  ========================================================================  =======

The worst setup paths and the worst slew and capacitance pins lie on nets that the ECO's rerouting detoured (``net16177`` and the net into ``wire13083``); the other misses were not traced one by one.
Before the ECO the flow's own extraction read -32.4 ps.

``signoff run signoff/pcache.toml --only layout -D bank_views=views_grt -j 5`` (40 minutes) passed placement, grid, macros and routing (every net routed, no open or short, the technology LEF's rules hold); antenna is not applicable (the kit has no antenna rules).
Power and IR drop could not run, since both need the bank's GDS and the bank was still in detailed routing (run ``bank-route-third``), so the top's static drop at the new grid is still measured only by the proxy of commit ``d17981e``.
Once the bank's GDS existed, ``--only power,ir`` was started again in a folder of its own; power passed (4 of 4 items) and IR drop had not ended at hand-in.
The decks, logic, function and project groups were not run on this layout.
