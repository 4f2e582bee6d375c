Integration notes
=================

worsted-pcache is delivered to the shader engine as one hard macro, ``pcache``, which contains eight placed copies of the hard macro ``pcache_bank`` and 48 ``fakeram_256x64`` SRAMs.
The functions of its ports are specified in the interface specification, and its organisation in the block specification.

The figures are those of run ``make-signoff-fourth``, which built both levels from a clean checkout and gives SIGNOFF PASS at both, with the top in ``build/pcache/final.odb`` and the bank in ``build/pcache_bank/final.odb``.
Figures that the run records do not give were read from these two databases and from the sign-off reports written for them (``build/signoff/pcache`` and ``build/signoff/pcache_bank``), and each names its run.

Outline and placement grid
--------------------------

The outline is a rectangle with its origin at the south-west corner.

================================  ==========================================  ========================
Item                              Value                                       Run
================================  ==========================================  ========================
outline                           458.46 x 352.62 um (1.30 to 1)              ``make-signoff-fourth``
die area                          161,662 um²                                 ``make-signoff-fourth``
standard-cell rows                y 0.27 to 352.35 um, 0.27 um high           ``make-signoff-fourth``
orientation in the chip           R0 (request and return pins east)
routing layers used               M2 to M7 for signals, M1 to M9 for supply   ``make-signoff-fourth``
bank outline                      85.7 x 137.16 um (11,755 um²)               ``make-signoff-fourth``
================================  ==========================================  ========================

The chip reserves every third M7 track over the outline.
The kit's M7 tracks run north to south at a pitch of 0.064 um from an offset of 0.016 um, so the reserved tracks repeat every 0.192 um (three tracks).
Counted from the block origin, the reserved track centre lines lie at x = 0.016 + 0.192k um, which is the grid that ``flow/tracks_top.tcl`` obstructs and ``scripts/check_reserved_tracks.tcl`` checks.
The outline holds 2,388 of them (run ``make-signoff-fourth``).

The block must therefore be placed with its origin at an x multiple of 0.192 um from the chip origin, so that its reserved tracks fall on those of the chip.
The signal pins lie on the kit's M4 and M5 track grids counted from the block origin (offset 0.012 um, pitch 0.048 um), so an origin at a y multiple of 0.048 um keeps the east and west pins on the chip's M4 tracks.
Every x multiple of 0.192 um is also one of 0.048 um, so the north pins need nothing more.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.192 um on a routing track, reaching 0.192 um into the outline from its edge.
The south edge has no pins.

=====  =====  ======  =======  ====================  ===================================================================
Edge   Layer  Inputs  Outputs  Span along the edge   Ports
=====  =====  ======  =======  ====================  ===================================================================
west   M4     128     124      y 139.98 to 212.51    ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``reg_ring_*``
east   M4     72      844      y 1.16 to 351.47      ``req0_*``, ``req1_*``, ``ret0_*``, ``ret1_*``
north  M5     138     34       x 380.65 to 457.26    ``prim_req_*``, ``prim_rsp_*``
=====  =====  ======  =======  ====================  ===================================================================

The counts were read from ``build/pcache/final.odb`` (run ``make-signoff-fourth``), 1,340 signal pins in all.
The west pins lie within the spine's height, with the clocks, resets and ``scan_en`` at its centre line (y 175.93 to 176.70 um), the ring input and the top-row banks' chains to the north, and the ring output with the other chains to the south.
On the east edge the request pins of port 0 lie just north of the spine's centre line and those of port 1 just south of it, with the return pins of each port running outward to the corners.
The north pins lie over the port column.

Supplies
--------

The block has one supply, VDD, and one ground, VSS, at the kit's core voltage (0.63 V at SS, 0.7 V at TT and 0.77 V at FF).
The chip connects to them at the block's M9 straps, which are the supply pins that sign-off feeds in its IR analysis.
Each M9 strap runs the full height of the outline (y 0.261 to 352.359 um), and M8 straps run its full width below them.

=====  ===  =====  =====  ==========  ==========================================
Layer  Net  Count  Width  Pitch       Centre lines from the block origin
=====  ===  =====  =====  ==========  ==========================================
M9     VDD  22     1.6    21.504 um   x = 2.0 + 21.504k um
M9     VSS  22     1.6    21.504 um   x = 4.6 + 21.504k um
M8     VDD  33     1.6    10.752 um   y = 4.244 + 10.752k um
M8     VSS  32     1.6    10.752 um   y = 9.620 + 10.752k um
=====  ===  =====  =====  ==========  ==========================================

The straps were read from ``build/pcache/final.odb`` (run ``make-signoff-fourth``), and widths are in um.
The chip's grid must land on the M9 straps, either with M9 straps of its own on the same centre lines and widths or with vias from the layer above.
The database also marks the ends of the M1, M2, M6 and M8 rails and straps at the die edge as supply pin shapes, but these carry no current from the chip and must not be used to feed the block.

Inside the block, M8 lies on the pitch of the banks' M6 supply pins (5.376 um, VDD and VSS alternating), and M7 stubs connect M8 to the bank pins and to the top's own M6 straps.
M8 and M9 over the outline carry the block's supply and nothing else.

Reserved M7 tracks
------------------

Over the outline the chip has the reserved M7 tracks for its own nets and the M9 straps for its supply, and every other layer is the block's.
No block shape on M7, whether a wire, a via enclosure, a pin, a cell shape or a supply stub, covers a reserved track or the spacing that a minimum-width wire on it needs.
``scripts/check_reserved_tracks.tcl`` counts 0 offenders on both levels of run ``make-signoff-fourth``, and the bank uses no layer above M6.

The block uses the free M7 tracks as follows.

===============================  =============================================================  ========================
Use                              Where                                                          Run
===============================  =============================================================  ========================
supply stubs, 0.032 um wide      over the banks on every fourth free track, in the spine and    ``make-signoff-fourth``
                                 the port column on every eighth, between V6 and V7 cuts
clock trunks and signal wires    469 nets (299 of them clock nets), 4,201 um in all, in the     ``make-signoff-fourth``
                                 spine and the port column only
===============================  =============================================================  ========================

Because the block's stubs and wires run on the free tracks beside each reserved track, a chip wire on a reserved track must be of the minimum M7 width (0.032 um) on the default rule.
M6 below and M8 above belong to the block, so the chip's nets cross the outline on M7 alone and change layer outside it.

Clocks
------

``core_clk`` enters on the west edge on M4 at y = 176.316 um, on the spine's centre line, and ``reg_clk`` enters beside it at y = 175.932 um.
Inside, a buffered trunk on M6 runs east along the spine and an H-tree on M6 and M7 reaches the eight bank clock pins and the port column.
Both clocks are single-ended and active on the rising edge, and ``reg_clk`` is asynchronous to ``core_clk``.

The port budgets count from the mean arrival of each clock at the top's own registers (see Port budgets), so the chip balances its clock tree to that mean.
In the final report of run ``make-signoff-fourth``, the registers on port paths lie from 40.4 ps before to 27.3 ps after the mean for ``core_clk`` at SS (1,223 registers) and from 6.3 to 14.3 ps after it for ``reg_clk`` (122 registers).
Sign-off finds the same earliest register, 40.4 ps before the mean, against its limit of 50 ps.

=================================================  =============  =============  =============  =============
Figure (ps)                                        core_clk, SS   core_clk, FF   reg_clk, SS    reg_clk, FF
=================================================  =============  =============  =============  =============
mean arrival at the top's registers                519.7          312.1          341.5          205.8
earliest sink across the hierarchy                 479.3          296.9          291.4          184.7
latest sink across the hierarchy                   547.8          350.4          384.7          258.0
skew across the hierarchy                          68.5           53.5           93.2           73.2
=================================================  =============  =============  =============  =============

The mean arrivals are those of the sign-off of run ``make-signoff-fourth`` (at TT they are 387.6 and 255.0 ps).
The other rows are flat timing of run ``make-signoff-fourth`` across both levels, over the 51,144 ``core_clk`` sinks (register and SRAM clock pins) and the 1,944 ``reg_clk`` sinks.
The latest ``core_clk`` sink is an SRAM clock pin in bank 7.
The limits of the block specification are 595 ps of insertion at SS and 100 ps of skew for ``core_clk``, and ``reg_clk`` has no skew limit.

Port budgets
------------

Budgets are external delays against the mean clock arrival at the top's own registers, and they hold with every input driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF.
A port buffer stands beside every signal pin, and "registered" below means that the first or last element behind that buffer is a flip-flop.

===========================================================  ===  ===========  ========  ============================================================
Ports                                                        Dir  Budget       Clock     At the pin
===========================================================  ===  ===========  ========  ============================================================
``req0_*``, ``req1_*`` request fields and valid              in   400 ps       core_clk  registered in the port's skid register
``req0_ready``, ``req1_ready``                               out  450 ps       core_clk  registered
``ret0_*``, ``ret1_*``                                       out  450 ps       core_clk  registered in the return port register
``prim_req_valid``, ``prim_req_id``, ``prim_req_tag``        out  550 ps       core_clk  registered
``prim_req_ready``                                           in   500 ps       core_clk  not registered, it reaches only the output register's enables
                                                                                         and the valid flip-flop of the skid register beside it
``prim_rsp_valid``, ``prim_rsp_tag``, ``prim_rsp_data``      in   500 ps       core_clk  registered at the north pins
``prim_rsp_ready``                                           out  550 ps       core_clk  registered
``reg_ring_in_*`` word                                       in   2.0 ns       reg_clk   registered in the top ring node, behind its hop decode
``reg_ring_in_ready``, ``reg_ring_out_*``                    out  2.0 ns       reg_clk   registered
``scan_in``, ``scan_out``                                    in,  400, 450 ps  chain's   first and last flip-flop of the chain
                                                             out  in shift     clock
``core_rst_n``, ``reg_rst_n``                                in   1.0 ns max   none      first flip-flop of the reset synchronizer
``scan_en``                                                  in   constant     none      scan-enable buffer tree
===========================================================  ===  ===========  ========  ============================================================

The worst port paths on the sign-off of run ``make-signoff-fourth`` are the input ``req0_prim[20]`` into the skid register (+33.2 ps at SS, the top's worst setup path) and the output ``prim_req_id[17]`` (+49.6 ps at SS).
In functional mode the chain ports keep a token budget of 50 ps so that their registers stay timed, and the reset pins have no hold check because the synchronizer takes any arrival time.

Resets
------

Each clock domain has its own reset pin, ``core_rst_n`` for the core domain and ``reg_rst_n`` for the register ring, and a reset of one domain leaves the other running.
The pins are asynchronous to their clocks and may change at any time.
Inside the block, both the assertion and the release pass a two-flop synchronizer and a two-stage pipeline on the domain's own clock, so both edges reach every flip-flop of the domain in the same cycle.
The clock must therefore run while a reset is held, and the shortest reset pulse and the delays from each pin edge to the internal reset are given in the interface specification, section Clocks and resets.

While the core domain is in reset, ``req0_ready``, ``req1_ready`` and ``prim_rsp_ready`` are low, and ``ret0_valid``, ``ret1_valid`` and ``prim_req_valid`` are low.
While the register ring is in reset, ``reg_ring_in_ready`` and ``reg_ring_out_valid`` are low, and ``reg_ring_in_ready`` rises in the first ``reg_clk`` cycle in which every ring node has left reset.

The chip's units must keep these rules, which the interface specification states in full:

* The wave launcher transfers a request only while the port's ready is high, keeps the four launcher rules, and takes every returned line, since the return ports have no ready.
* After a core reset the launcher treats every outstanding request as lost, and ``core_rst_n`` must reset the shader engine's primitive ring too, so that no beat from before the reset arrives after it.
* The primitive ring answers each request with exactly 24 beats in slot order, with no beat of another answer between them.
* The register-ring master sends a word only while ``reg_ring_in_ready`` is high, and sends nothing while ``reg_rst_n`` is asserted.

Scan
----

Scan is full and uses 81 chains, ``scan_in[80:0]`` and ``scan_out[80:0]`` on the west edge.
Chain 9b + c is chain c of bank b, and chains 72 to 80 are the top's own.
In every group of nine, the first eight chains shift on ``core_clk`` and the ninth on ``reg_clk``.

=========================  ============  ==========  =======================================  ========================
Chains                     Clock         Flip-flops  Inverting                                Run
=========================  ============  ==========  =======================================  ========================
9b to 9b + 7 (bank b)      ``core_clk``  729 or 730  9b and 9b + 4 (729 flip-flops)           ``make-signoff-fourth``
9b + 8 (bank b)            ``reg_clk``   209         yes                                      ``make-signoff-fourth``
72 to 79 (top)             ``core_clk``  540         no                                       ``make-signoff-fourth``
80 (top)                   ``reg_clk``   218         no                                       ``make-signoff-fourth``
=========================  ============  ==========  =======================================  ========================

A chain inverts its data when its length is odd, because the kit's scan flop has only an inverting output.
The only flip-flops outside the chains are those inside the synchronizers.

In shift mode ``scan_en`` is high and both clocks run at 100 MHz, with the shift budgets of the table under Port budgets.
In functional mode ``scan_en`` must be low.
Both modes hold ``scan_en`` constant, so no path from it is timed, and it must be settled before the first clock edge of the mode that it selects.
The shift setup slack is +870.9 ps at SS and the shift hold slack +28.5 ps at FF in the final report of run ``make-signoff-fourth``, and on the same run the scan shift simulation passed through all 81 chains of the top and the 9 chains of the bank on their stitched databases.

Power and IR drop
-----------------

Power was measured by sign-off on the testbench's sustained workload (``+test=workload``, 8,668.5 ns), in functional mode at TT with extracted parasitics.
Its activity comes from a simulation without cell delays, so glitch power is left out.

==================================================  ==========  ===================================
Item                                                Power (mW)  Run
==================================================  ==========  ===================================
whole block                                         350.79      ``make-signoff-fourth``
top's own cells                                     18.48       ``make-signoff-fourth``
one bank                                            41.54       ``make-signoff-fourth``
six SRAMs of one bank, as counted in it             35.01       ``make-signoff-fourth``
leakage of the top's own cells                      0.05        ``make-signoff-fourth``
==================================================  ==========  ===================================

Each SRAM counts with the 3 mW that the block specification gives for it at full load, added to the 2.83 mW that its Liberty view gives on the workload, so the SRAMs load the analysis with 5.83 mW each.

Static IR drop is limited to 2% per rail across both levels, because the drops of the levels add.
The block specification shares it as 0.8% for the bank and 1.2% for the top.
Sign-off computes each level at TT (0.7 V) with ideal supplies at that level's own pins. The top is computed from its M9 straps down to the banks' pins, and the bank from its M6 pins down to its cells.

=====  ===========  ======================  ======================  ==========================
Rail   Bank, 0.8%   Top, 1.2%               Both levels, 2%         Run
=====  ===========  ======================  ======================  ==========================
VDD    0.547%       0.649% (4.54 mV)        1.196%                  ``make-signoff-fourth``
       (3.83 mV)
VSS    0.517%       0.623% (4.36 mV)        1.140%                  ``make-signoff-fourth``
       (3.62 mV)
=====  ===========  ======================  ======================  ==========================

The worst top-level drop lies over bank 1 for VDD and over bank 5 for VSS, and the bank's worst point is at an SRAM clock buffer.
The drop in the chip's grid up to the block's M9 straps is not part of these figures.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final databases of both levels as they stand, and runs no flow stage.
The views listed were built in run ``release-1.0`` from both levels of run ``make-signoff-fourth``, in the same clone, in 590 s with two sessions at a time (``make -j2 views``), about 210 s of it in each corner of the top's models.

=========================================================================  ======================================================
View                                                                       Contents
=========================================================================  ======================================================
``pcache.gds``                                                             the top's layout with the banks' layout merged in
``pcache_bank.gds``                                                        the bank's layout
``pcache.lef``                                                             the top's abstract, with its pins, its M7 shapes as
                                                                           obstructions and its M8 and M9 straps as supply pins
``pcache_bank.lef``                                                        the bank's abstract
``pcache_SS.lib``, ``pcache_TT.lib``, ``pcache_FF.lib``                    the top's late timing models at the three corners,
                                                                           each written in a session of its own
``pcache_SS_early.lib``, ``pcache_TT_early.lib``, ``pcache_FF_early.lib``  the top's early timing models, with the same checks
                                                                           and the early clock to output
``pcache_bank_SS.lib``, ``pcache_bank_TT.lib``, ``pcache_bank_FF.lib``     the bank's timing models at the three corners
``pcache.v``, ``pcache_bank.v``                                            the final netlists, with supply pins
``pcache.spef``, ``pcache_bank.spef``                                      the parasitics of each level
``pcache.func.sdc``, ``pcache.shift.sdc``                                  the top's constraints for functional and shift mode
=========================================================================  ======================================================

The GDS holds no layout for ``fakeram_256x64``, because the kit has none, so the 48 SRAM cells are empty and the memory's layout must be merged in at the chip.
The kit has one set of extraction rules, so one SPEF serves every corner.
The written constraints name the reference registers of the port budgets, so they need the block's netlist.

The top's abstract leaves every reserved M7 track free from the south edge to the north edge (``make abstract-tracks`` on the abstract of run ``make-signoff-fourth``: 2,388 reserved tracks, 0 offenders).
The top's models come in pairs, and the chip reads each corner's pair as the two sides of one analysis (``read_liberty -max pcache_SS.lib`` and ``read_liberty -min pcache_SS_early.lib``).
The check arcs carry the block's 5% derates, because the chip derates the model's clock to output arcs with its own derates but never the margins of a check.
The clock to output tables are measured at the port with 0 to 160 fF of load, so they include the wire between the port buffer and the pin, and they carry no derate.
``make model-timing`` finds every port within 20 ps of the routed top at SS and FF.
Against the routed top of run ``make-signoff-fourth``, the models read input setup up to 14.1 ps pessimistic and input hold up to 15.5 ps optimistic at SS, both on ``prim_req_ready``, because the input's driving cell is counted into its check arcs and again by the chip.
Output setup reads up to 5.1 ps optimistic and output hold up to 4.2 ps pessimistic at SS, most likely because the models' clock tree is timed from an ideal edge at the clock pin, while the routed top's first clock buffers see the slew of the port-budget buffer.

Estimates and open items
------------------------

The kit gives ``fakeram_256x64`` a typical view only, which every corner uses with a 10% derate.
Every timing figure through the SRAMs, among them the latest ``core_clk`` sink and the worst flat hold path, is therefore an estimate, and so are the SRAMs' power and the IR drop that follows from it.

The sign-off DRC deck ran on a sample of windows (332 of the top's 1,656 and 36 of the bank's 126), and the kit has no LVS deck, so LVS traced the layout's metal and vias to the cells' pins and extracted no devices.

The pending list was empty at release 1.0.
Run ``make-signoff-fourth`` built both levels from a clean checkout in 3 h 12 min and gave SIGNOFF PASS at both levels with every own check passing, and these notes describe its layout.
Neither the sign-off nor flat timing at release 1.0 judged the slew at the first cell behind each bank input, since the bank's view gives its inputs no slew limit; release 1.0's layout has not been checked for it since.
On the later layout of run ``make-signoff-sixth``, flat timing with that judgement found 225 such pins over the 320 ps limit at SS (up to 594.3 ps), so a chip team taking release 1.0 should run ``make flat-timing`` of the current tree on its databases.
The top's fix stage now splits such wires, and on the layout of run ``top-fix-sixth`` (the top built again from that stage on the bank of ``make-signoff-sixth``) flat timing found no pin over its slew limit in either mode or corner; that layout has not been released, and ``make views`` has not been run on it.
