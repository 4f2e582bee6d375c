Top clock trunks drawn by script
================================

The top's clock trunks were drawn by ``flow/draw_trunks.tcl`` (M6 spines and M7 branches, or the other way round) on the fix stage's global-route database, and the top was then routed around them by ``flow/detail_route.tcl`` with the trunks held, as the fix stage does from ``TOP_TRUNKS=drawn`` on.
The run was made outside make, from copies of the scripts, on the ECO database of the build folder (the top of run ``top-fix-fifth``, against the views of the bank of run ``top-cts-second``), beside the clean run ``make-signoff-second``, at a lower priority than it.

Steps and figures
-----------------

==========================================  ======================================================
Step                                        Result
==========================================  ======================================================
fix stage to its guides' database           158 s at 4 threads (the flow pins 9): 688 cells added
                                            or resized, 1,307 nets with new guides, 0 detoured
drawing, ``TRUNK_SPINE_LAYER=M6``,          609 trunk nets: 310 local nets left to the router
``TRUNK_BRANCH_LAYER=M7``                   (pins within 1 um), 298 of the other 299 drawn in
                                            round 1 (232 s), round 2 no better, 434 s in all;
                                            6,647 segments and 7,479 vias
detailed route, trunks held                 3,270 s at 3 threads, 0 violations in iteration 7
clock-layer check on the filled top         ``clock_trunk_segments_off_layer 0`` of 609 nets
``signoff run --only routing``              PASS, 5 of 5 items (835 s); wire length 1.09e+06 um
==========================================  ======================================================

The check line (``scripts/check_clock_layers.tcl`` with ``CLOCK_LAYERS="M6 M7"`` and ``CLOCK_BLOCKS=pcache_bank``)::

   clock_trunk_nets 609
   clock_trunk_segments_off_layer 0

against 876 segments on run ``top-fix-fifth``, where the detailed router routed the trunks.
The sign-off routing check ran on a scratch root whose ``build/pcache/final.odb`` links the filled database::

   PASS  routing      5 of 5 items passed, 835 s
   figures: wire_length_um=1.09e+06

Causes met on the way
---------------------

- The tree's balancing chains at the top are abutting delay buffers: 310 of the 609 trunk nets join pins that lie within 1 um of each other, and two via stacks at neighbouring pins found no room.
  Of the 45 nets that the first drawing on this database left over (1,594 s, three rounds), 31 found no free stack, most of them at such chains, and 14 no spine track.
  Nets whose pins lie within 1 um of each other are now left to the router as local nets, whose wires stay within the pin-access allowance, and the check measured them with the rest: 0 segments.
- The eight leaf nets to the banks' clock pins failed on every spine track (8 of the 14), since the drawing passed over a bank's obstruction for that bank pin's stack but not for its branch, and passed over it on every layer.
  The exemption is now the bank's obstruction on the pin's own layer (M5) only, for the stack and the branch: the stack leaves the bank on M5 before it turns up, and the drawing keeps clear of the bank's obstruction on every other layer.
- The one net left to the router, ``clkdelay_257_net`` (a delay buffer to a clock gate 1.25 um away), found no free stack at the buffer's output; its routed wires stay within the allowance.
- The two ``reg_clk`` trunk nets with buffers in them take those buffers from the tree stage's own long-wire repair (run ``bank-trunks-drawn``); they are drawn like the tree's other nets.

The drawing of ``341413e``, where a branch also ends where it meets an earlier branch of its net on the same track, drew the same database again: 310 local nets, 298 of 299 drawn (340 s for round 1, 590 s in all, beside other runs), 6,635 segments and 7,461 vias, and again ``clkdelay_257_net`` left to the router.
Routed around it at 6 threads (2,272 s, 0 violations in iteration 8) and filled, it gave ``clock_trunk_segments_off_layer 0`` of 609 nets as well; the sign-off routing check and the final report were not run on it.

Timing
------

The top's final report (``flow/report_final_top.tcl``, func mode, extracted parasitics) on the filled database, against the same build folder's top of run ``top-fix-fifth``:

=======================================  ====================  =====================
Figure                                   Drawn trunks          ``top-fix-fifth``
=======================================  ====================  =====================
setup at SS                              +17.2 ps              +28.0 ps
hold at FF                               +11.0 ps              +18.8 ps
top registers' insertion at SS           488.3 to 554.1 ps     517.4 to 571.9 ps
bank registers' insertion at SS          508.4 to 520.8 ps     521.8 to 546.3 ps
=======================================  ====================  =====================

The fix stage of this run ran at 4 threads against the flow's pinned 9, so its repair is not the one that the flow makes; the figures show that the drawn trunks leave setup and hold met at the top, not what a clean run gives.

Not run here: the shift-mode report, flat timing and a full sign-off with drawn trunks; a clean run of the flow does them.
