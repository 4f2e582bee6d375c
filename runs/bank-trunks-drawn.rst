Clock trunks drawn by script
============================

The bank's clock trunks were drawn by ``flow/draw_trunks.tcl`` on the global-route database of the bank of run ``top-cts-second`` and the bank was then routed around them (``flow/detail_route.tcl`` with the trunks held), outside make, at 8 threads.
The method is in the flow behind ``BANK_TRUNKS=drawn``, while the default stays the three routing sessions that built the signed-off bank.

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

=====================================  ====================  ==========================  ===================
Figure                                 Three sessions        Drawn, held as special      Drawn, held as
                                       (``top-cts-second``)  wires                       obstructions
=====================================  ====================  ==========================  ===================
trunks drawn                           (routed)              235 of 240                  235 of 240
trunk step                             4,158 s               1,212 s                     1,212 s      
detailed route                         5,233 s               1,422 s                     1,213 s
route violations                       0                     0                           0
segments off M5 and M6                 74                    13                          not measured
sign-off routing check                 pass                  30 corner spacing (M2, M3)  1 corner spacing
                                                                                         (M4, against VDD)
=====================================  ====================  ==========================  ===================

The router does not check corner spacing against special wires, which left the 30 violations of the second column, so the trunks are held as obstructions.
The 13 segments come from the five nets that the drawing left to the router.
A later version of the stacks, which takes the nearest free tracks rather than the nearest two, drew 239 of 240 bank trunks in 203 s; it has not been routed.
At the top the drawing reached 487 of 609 trunks in 1,462 s before that change, most of the rest blocked at pins under the M5 supply straps, and 553 of 609 in the first round (584 s) after it.

Not run: timing, the final report and a full sign-off on a bank with drawn trunks, and the drawing inside the top's flow.
