bank-trunks-padded
==================

A trial of the bank's tree, global-route and trunk stages with the tree's buffers padded, run by hand in a scratch folder from the stitched database of ``make-signoff-fifth`` (flow of ``b71a1d5`` with the padding of ``b46cb80`` added to ``flow/cts.tcl``), four threads, with the make file's settings for each stage.
It was run because ``make-signoff-fifth`` left three bank clock nets to the router (19 segments off M5 and M6).

Cause
-----

The trunk stage of ``make-signoff-fifth`` drew 199 of 203 trunk nets in its first round and 198 in its second, which draws the failed nets first.
Drawn alone on that stage's input database, each of the four nets left over drew (a probe script, not part of the flow), so the failures came from other trunks.
Each failed pin lies on a tree buffer that abuts another tree buffer in its row, so the output pin of one and the input pin of the other are about 0.1 um apart, and the stacks from both to M5 do not fit within the pin-access allowance.
The four pairs, from the global-route database (lower-left corner of each BUFx12, in um)::

   clkbuf_2_2__f_u_miss_queue.slot[31]   53.406 58.32   beside clkbuf_0_u_miss_queue.slot[3]            52.542 58.32
   clkbuf_2_2__f_u_miss_queue.slot[27]   53.244 58.59   beside clkbuf_0_u_miss_queue.slot[0]            52.380 58.59
   clkbuf_leaf_2_core_clk                28.242 57.51   beside clkbuf_0_u_tag_stage.way[3].set[4]       27.378 57.51
   clkbuf_0_u_tag_stage.way[2].set[4]    27.162 31.59   beside clkbuf_leaf_0_core_clk                   28.026 31.59

A trunk stage that took up the trunks near a failed pin, drew the failed net with eight access points and four tracks a level, and then drew the taken-up trunks again (a probe on the 138 trunk nets within 3 um of those pins, not part of the flow) drew the first failed net and then lost its partner in each pair: ``slot[27]`` against ``slot[31]``, ``delaynet_4_core_clk`` against ``way[3].set[4]``, ``way[2].set[4]`` against ``delaynet_14_core_clk``.
It was not kept.

Result
------

==========================  =================================  =================================
Figure                      make-signoff-fifth                 bank-trunks-padded
==========================  =================================  =================================
tree stage skew, latency    81.2 ps, 75.6 to 156.8 ps          81.1 ps, 75.6 to 156.7 ps
tree stage hold (min)       +11.2 ps                           +11.7 ps
global route setup, func    +19.6 ps                           +17.0 ps
global route hold, func     +12.0 ps                           +12.0 ps
trunk nets, local nets      203, 49                            215, 37
trunk stage                 199 drawn in 2 rounds, 1,195 s     215 drawn in 1 round, 455 s
==========================  =================================  =================================

The padding parts twelve pairs of abutting buffers whose nets were local (all pins within 1 um) and left to the router, so those are drawn too.
The trial stopped at the trunk stage; the padding's routed result is that of ``make-signoff-sixth``.
