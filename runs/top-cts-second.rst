Top clock tree, second design
=============================

Run ``top-cts-second`` rebuilt the top from a clean build folder with the tree stage of commit ``43c1717`` and took it through detailed routing against the bank's early views (written from the bank's global-route database of the same build).
It answers the setup miss of run ``make-signoff-first`` (pending ``top_setup_clean_build``), whose cause lay in the tree stage.
Every stage ran with ``TOP_THREADS=4``, the bank's stages with ``FLOW_THREADS=8``.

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
