Second routed top
=================

The top was rebuilt from synthesis at 6 threads (8 from filler on), with the changes that the first full sign-off runs called for: the scan ports without an outside budget in functional mode (commit ``93ed409``), the ring's edge registers named apart from their ports (``95910bc``), and the miss arbiter moved to the spine's east end after global placement (``93fe33f``).
It was built against bank views written from the global-route database of run ``bank-route-second`` (``BANK_VIEW_SOURCE=build/pcache_bank/10_grt.odb``), so that it could start before the bank's detailed routing had finished, and its GDS holds the routed bank of that run.
The outline is the one from before the RTL freeze (460.03 x 352.62 um).

=========================  ============  ========================================
Stage                      Wall time     Result
=========================  ============  ========================================
placement                  17 min        -13.3 ps after repair
clock tree and repair      4 min         +10.4 ps, hold +4.4 ps
global route and repair    48 min        18 extra iterations, no overflow; -109.4 ps before repair, -71.2 ps after (one endpoint)
detailed route             44 min        no violations
filler, GDS, reports       8 min
=========================  ============  ========================================

.. image:: images/top-routed-second.png
   :width: 480

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack -15.6 ps, total negative slack -60.1 ps
   hold slow: worst slack -8.1 ps, total negative slack -33.6 ps
   hold fast: worst slack -17.2 ps, total negative slack -79.5 ps
   mode shift, parasitics extracted from the routed database
   setup slow: worst slack 879.4 ps, total negative slack 0.0 ps
   hold slow: worst slack -11.5 ps, total negative slack -88.9 ps
   slow core_clk: 4328 top registers, insertion min 586.1 mean 620.3 max 651.0 ps
   slow core_clk: bank registers 587.9 to 613.3 ps, spread 25.4 ps
   standard cell area 4262.1 um2 in 25981 cells, 1761701 filler cells
   SLVT cells 321 of 25981, 1.2%
   detailed route violations 0
   padding_violations 0
   clock_trunk_segments_off_layer 593
   reserved_track_offenders 0
   slvt_failures 0
   channel_failures 0

Moving the miss arbiter took the worst setup path from -176.3 ps to -15.6 ps; the worst paths now run from the arbiter's grant registers into its own request registers and from bank 4's ``fill_req_valid`` into ``prim_req_valid``.
Hold misses of up to 17.2 ps remain at FF on scan inputs and on the register-ring inputs of bank 3, and 382 pins break the 320 ps slew limit at SS (worst 565 ps on a placement buffer's input), both after detailed routing, where no repair runs.

The clock insertion grew: the top's registers now see 586 to 651 ps at SS against 498 to 567 ps in the first run, over the 595 ps limit.
The arbiter's registers sit farther from the port column's tap, and the tree balances every group to the latest one, so every group was delayed with it.
The trunk report counts 593 segments off M6 and M7 (86 on M2, 175 on M3, 161 on M4, 171 on M5), most of them on the tree builder's nets below the taps.

Flat timing
-----------

``make flat-timing FLAT_MODES=func`` linked this top's final netlist with the bank of run ``bank-route-second`` in all eight places, with the parasitics that the sign-off command extracted from each level's layout.

.. code-block:: text

   fail: setup slack -42.5 ps from u_request_1.head[42]/QN to g_bank[4].u_bank/u_tag_stage.tag_equal[18]/D
   fail: hold slack -28.3 ps from req0_slot[2] to u_request_0.second[4]/D
   fail: core_clk insertion 651.0 ps over 595 ps at u_return_network.lane[0].u_lane.port_line[410]/CLK
   core_clk_insertion_min_ps 555.2
   core_clk_insertion_mean_ps 597.6
   core_clk_skew_ps 95.8
   flat_timing_failures 3                     (func at SS)
   flat_hold_wns_ps -17.16
   core_clk_skew_ps 69.9
   core_clk_insertion_max_ps 416.2            (func at FF)

Skew across the hierarchy holds at 95.8 ps, inside the 100 ps limit with little to spare, and insertion misses by 56 ps.
The flat setup miss crosses into bank 4 from a request lane of the port column and ends inside the bank, where the top's own report, which sees the bank through its view, stops at the bank's pin; that report's worst is -15.6 ps on another path.

Sign-off
--------

``signoff run signoff/pcache.toml --only timing,layout`` ran on this layout (8 cores, 60 minutes), with the routed bank's views written from its final database (``make bank-views``), the constraints of commit ``c578346`` (a token 50 ps outside the scan ports in functional mode, where the layout was built with 0 ps), and a pending list that did not yet name the top's items.

.. code-block:: text

   SIGNOFF FAIL pcache (not signed off): 11 passed; failed: ir, slack, electrical

==============================  ===================================================================  =======
Check                           Figure                                                               Verdict
==============================  ===================================================================  =======
parasitics                      every loaded net annotated                                           PASS
slack                           setup -23.5 ps (func SS, a request lane into bank 4's ``req_prim``)  FAIL
                                hold -17.2 ps (FF, return network into a scan input)
electrical                      378 slew pins at SS (worst 566 ps at ``place10383/A``), 65 at FF     FAIL
clocks, sdc, constrained        port registers within the limits; budgets as specified               PASS
exceptions, corners             every exception matched and reasoned                                 PASS
power, grid, placement, macros  350 mW at the workload; supplies in one piece                        PASS
routing                         the technology LEF's rules hold, no open or short                    PASS
ir                              1.93% on VDD, 1.87% on VSS, worst inside bank 5 (limit 1.2%)         FAIL
==============================  ===================================================================  =======

The function, logic, decks and project groups were not run on this layout; the first routed top's full run covers them for the same RTL apart from the renamed ring edge registers.
