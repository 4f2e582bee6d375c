Clock trunks drawn by script
============================

The bank's clock trunks were drawn by ``flow/draw_trunks.tcl`` on the global-route database of the bank of run ``top-cts-second`` and the bank was then routed around them (``flow/detail_route.tcl`` with the trunks held), outside make, at 8 threads.
The method came into the flow behind ``BANK_TRUNKS=drawn`` at ``f1da9f2`` and is the default from ``e14a143`` (last column of the results), which replaced the three routing sessions that built the signed-off bank.

Segments off their layers by cause
----------------------------------

The 74 segments of the bank (run ``top-cts-second``) and the 876 of the top (run ``top-fix-fifth``), sorted from the routed databases.
A pin-access jog is at most 2 um long and ends within 2 um of a pin of its net.

=====  ===================================  ====================  ====  ========
Level  Class                                Nets                  Nets  Segments
=====  ===================================  ====================  ====  ========
bank   pin-access jog past the allowance    tree builder's nets   28    42
bank   pin-access jog past the allowance    other trunks          7     7
bank   run off the guides' layers           tree builder's nets   13    23
bank   run off the guides' layers           other trunks          1     2
top    pin-access jog past the allowance    tree builder's nets   44    163
top    pin-access jog past the allowance    own H-tree and trunk  4     14
top    pin-access jog past the allowance    other trunks          45    54
top    run off the guides' layers           tree builder's nets   47    424
top    run off the guides' layers           own H-tree and trunk  9     115
top    run off the guides' layers           other trunks          6     28
top    repair buffer in a clock net         ``reg_clk`` trunks    2     78
=====  ===================================  ====================  ====  ========

Method
------

Each trunk net becomes a comb: a spine along the net's longer side on one trunk layer, a branch to each pin on the other, and a via stack at the pin inside the pin-access allowance.
The spine takes the track nearest the pins' middle on which every pin finds a free branch.
Shapes keep the kit's spacing, end-of-line, corner and wide-metal distances from the supply grid, cell and macro shapes and the trunks drawn before, and a net that finds no room is drawn first in the next of four rounds.
While other nets are routed, the trunks are held as routing obstructions of their own shapes and written back afterwards from their chains.

Results
-------

=====================================  ====================  ==========================  ===================  ===================
Figure                                 Three sessions        Drawn, held as special      Drawn, held as       Drawn, corners kept
                                       (``top-cts-second``)  wires                       obstructions         along each axis
=====================================  ====================  ==========================  ===================  ===================
trunks drawn                           (routed)              235 of 240                  235 of 240           239 of 240
trunk step                             4,158 s               1,212 s                     1,212 s              460 s (2 rounds)
detailed route                         5,233 s               1,422 s                     1,213 s              1,502 s
route violations                       0                     0                           0                    0
segments off M5 and M6                 74                    13                          not measured         0
sign-off routing check                 pass                  30 corner spacing (M2, M3)  1 corner spacing     pass (5 of 5)
                                                                                         (M4, against VDD)
=====================================  ====================  ==========================  ===================  ===================

The router does not check corner spacing against special wires, which left the 30 violations of the second column, so the trunks are held as obstructions.
The 13 segments come from the five nets that the drawing left to the router.
The corner-spacing violation of the third column lay between a trunk via's M4 pad and a VDD via's M4 pad, 33 nm apart in x and 36 nm in y: 48.8 nm on the diagonal, which the drawing had taken as clear of the kit's 40 nm corner rule, while the sign-off check applies the rule along each axis.
The last column keeps corners apart along each axis, and its stacks take the nearest free tracks rather than the nearest two.
Its rounds drew 239, 239 and 238 nets; the drawing now ends once a round draws no more than the best before, so the trunk step takes two rounds.
The net left to the router joins a clock gate's output to its root buffer 0.3 um away, and its wires stay inside the pin-access allowance.
The check line on the routed and filled bank of that column (``scripts/check_clock_layers.tcl``, ``CLOCK_LAYERS="M5 M6"``)::

   clock_trunk_nets 240
   clock_trunk_segments_off_layer 0

and ``signoff run signoff/pcache_bank.toml --only routing`` on it (a scratch root whose ``build/pcache_bank/final.odb`` links that database)::

   PASS  routing      5 of 5 items passed, 94 s

The detailed route of the last column reached 0 violations in its 20th iteration; iterations 6 to 19 worked on 7 to 1 violations in a few tiles.
At the top the drawing reached 487 of 609 trunks in 1,462 s with the nearest two tracks, most of the rest blocked at pins under the M5 supply straps, and 553 of 609 in the first round (584 s) with the nearest free tracks.

The top's two ``reg_clk`` trunk nets with a buffer in them (class "repair buffer in a clock net" above) take those buffers from the tree stage itself: ``wire13436`` and ``wire13437`` are absent from the top's stitched database and present in its tree database, and the tree stage's log shows the tree builder's own long-wire repair (``clock_tree_synthesis -repair_clock_nets``) inserting them (``RSZ-0047 Found 2 long wires``, ``RSZ-0048 Inserted 2 buffers in 2 nets``) before any timing repair.

Not run here: timing, the final report and a full sign-off on a bank with drawn trunks (the clean run of the flow does them), and the drawing inside the top's flow.
