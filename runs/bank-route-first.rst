First routed bank
=================

The bank was taken from its stitched placement at 85 x 137.16 um through the clock tree, repair, global and detailed routing and filler to a final database and GDS, at 8 threads.
Detailed routing took about an hour (eight iterations, 8,654 markers after the first and none after the last).
The signoff command then ran its timing and layout groups on the final database (``--only timing,layout``).

.. code-block:: text

   setup slow: worst slack -31.6 ps, total negative slack -772.6 ps
   hold slow: worst slack 18.4 ps
   hold fast: worst slack 2.1 ps
   slow core_clk: 5852 sinks, insertion min 192.9 mean 212.6 max 238.0 ps, spread 45.1 ps
   standard cell area 4342.9 um2 in 26948 cells
   utilization 58.7% (cells over core less SRAM, taps and filler excluded)
   SLVT cells 1160 of 26948, 4.3%
   Total  1039941  314889  30.28%  0 / 0 / 0      (global route overflow)
   padding_violations 0
   reserved_track_offenders 0
   clock_trunk_segments_off_layer 127

From the signoff run:

==========================  ==============  ========
Check                       Figure          Verdict
==========================  ==============  ========
placement, macros, grid     n/a             PASS
routing                     0 markers       PASS
power                       41.5 mW         PASS
ir                          0.418 %         PASS (limit 0.8)
clocks                      skew 39 ps      PASS
setup, func, SS             -31.6 ps        FAIL
setup, shift, SS            -272 ps         FAIL
hold, shift, FF             -6.5 ps         FAIL
electrical                  3 slew pins     FAIL
==========================  ==============  ========

The functional setup misses all end at the return queue's places, from ``ret_pop``.
The pop shifts the four 421-bit places, so the port drives about 1,700 flop inputs through a buffer tree, and 600 ps of the cycle are given to the top.
Either the bank's ``ret_pop`` budget moves back to 550 ps (the top's gate with the grant flop then has 250 ps), or the return queue reads through a pointer so that the pop reaches only the head register.

The shift-mode misses are a constraint fault.
``scan_en`` is timed as a ``core_clk`` input, and its paths to the ``reg_clk`` flops of the ring node fall under the 1,000 ps crossing bound, which the scan-enable tree cannot meet.
``scan_en`` is to be timed against both clocks, with the crossing bound applied only to register-to-register paths.

The clock-trunk report counts 127 segments of nets above the leaf buffers outside M5 and M6 (99 on M4, 24 on M3, 4 on M2).
They lie on the nets from the root buffer to the register tree and on the nets behind the clock gates of the return queue and the miss queue, which feed buffers of the next level.
The requirement allows only M5 and M6 on those nets apart from pin access, so the router must be held to those layers for every net above the leaves, gated branches included.

Utilization rose from 52.1% at placement to 58.7% after the tree, hold repair and setup repair, and SLVT from 0.1% to 4.3%.

Full sign-off run
-----------------

A full ``signoff run signoff/pcache_bank.toml`` (every check, 4 cores, 29 minutes) was then made on the same database and GDS, with the RTL, bench and constraints of commit ``d1a7e29``.

.. code-block:: text

   SIGNOFF FAIL pcache_bank (not signed off): 23 passed; failed: mutants, crossings, record;
     open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

======================================  ==================================================  ========
Check                                   Figure                                              Verdict
======================================  ==================================================  ========
drc, lvs                                no markers; every pin traced                        PASS
equiv, rtl, gatesim, bench, coverage    netlists equal, 24 gate-level runs pass             PASS
crossings                               135 crossings in the ring node, none listed         FAIL
mutants                                 25 of 30 caught (bar 85%), control draw passes      FAIL
record                                  no row in ``runs/signoff.csv`` yet                  FAIL
slack, electrical                       as above                                            OPEN
======================================  ==================================================  ========

The crossings are the ring node's synchronizers and its counter snapshot, which the configuration did not list yet.
The bank's own mutant draw differs from the top's; its survivors (miss-queue append link, counter copy request, set select of the hit detection, replay candidate, waiter count) each need a sharper check in the bench.
