Bank placement of the count-waiter order
========================================

The repair that makes the count waiters of one entry proceed in the order that they reached the bank adds state and logic to each of the 32 miss-queue slots.
Three forms of it were synthesized and placed in scratch build folders with ``make bank-floorplan-check`` (8 threads), each against the placed bank of commit ``9469606``, to see whether the bank still fits its frozen outline of 85.7 x 137.16 um at the 52% +- 2% utilization target.
The third form was committed (``8d59218``) after one more edit, which reads the link field of the slot in the tag stage through one shared multiplexer and writes the join condition more simply, without changing the function.
The first form was a local commit that never landed, and the second and the third as measured were uncommitted edits of it, so none of them rebuilds from the repository.
The last column is the committed form as the clean run ``make-signoff-seventh`` synthesized and placed it.

=========================  ==============================================  ==========================================
Form                       State added                                     Order logic
=========================  ==============================================  ==========================================
rank                       5-bit rank and a count-waiter flag per slot     population count of the entry's count
                           (192 flops)                                     waiters at join, decrement of every rank
                                                                           of the entry when the first leaves
rank in the link field     count-waiter flag per slot (32 flops); the      as above
                           rank is kept in the link field that only
                           victim waiters use
linked list                count-waiter and first-waiter flags per slot    the new count waiter is linked behind the
                           (64 flops); the link field holds the next       last (which points to itself); the first
                           count waiter of the entry                       leaving makes its successor the first
=========================  ==============================================  ==========================================

=========================================  ===========  ===========  ===========  ===========  ==============
Figure                                     ``9469606``  rank         rank in the  linked list  linked list,
                                                                     link field                ``8d59218``
=========================================  ===========  ===========  ===========  ===========  ==============
synthesized cells                          23,106       26,306       25,946       24,615       24,912
synthesized area with the SRAMs (um²)      7,556.5      7,837.9      7,754.7      7,623.4      7,646.0
standard-cell area after placement (um²)   3,944        4,334        4,290        4,017        4,042
utilization after placement                52.63%       57.83%       57.25%       53.59%       53.93%
floorplan check                            pass         FAIL         FAIL         pass         pass
=========================================  ===========  ===========  ===========  ===========  ==============

The two rank forms were timing-critical at placement as well as large.
Their placement repair ended at the ranks' own flops (``u_miss_queue.slot_rank[99]/D`` and ``u_miss_queue.slot_next[154]/D``), with 360 and 978 instances resized, while the linked list resized 3 and left the worst endpoint at the registered tag compare (``u_tag_stage.tag_equal[14]/D``), where it was before the repair.
The population count sits behind the tag compare's way select, and the decrement and rank compare behind every slot's link field.

The locked die-area goal holds the bank at its frozen outline (at most 11,755 um²), so the outline could not grow with the repair, and the linked list was kept.
As committed, its 64 flops and about 1,800 cells raise the placed utilization by 1.30 points, to 0.07 points under the top of the target's band.
The two linked-list columns differ by ABC's mapping of logically equal netlists, so a later change anywhere in the bank can move the figure by a few tenths of a point either way.
