release-1.0
===========

Release 1.0 is commit ``66d92ca``, tagged ``v1.0``.
Its layout is that of run ``make-signoff-fourth``, and the records of the release were committed after it, so they change no file that the build reads.

The release was built in one fresh clone of ``66d92ca`` beside the specification's lock, on a machine with no earlier build folder, started as the first step of a session on 2026-12-24 at 00:09.

=======================================================  ===============  =======  ==========================================
Step                                                     Wall time        Threads  Result
=======================================================  ===============  =======  ==========================================
``make signoff``                                         11,495 s         pinned   SIGNOFF PASS at both levels, every own
                                                         (3 h 12 min)              check passed (run ``make-signoff-fourth``)
``signoff run signoff/pcache_bank.toml --release``       908 s            4        SIGNOFF PASS, 29 checks, beside the top's
                                                                                   fix stage
``make -j2 views``                                       590 s            4        19 views in ``build/views``
``make model-timing``                                    about 1 min      4        0 ports outside 20 ps at SS and at FF
``make abstract-tracks``                                 about 5 s        1        0 offenders, 2,388 of 2,388 reserved
                                                                                   tracks free from edge to edge
``signoff run signoff/pcache.toml --release``            3,307 s          8        SIGNOFF PASS, 30 checks
=======================================================  ===============  =======  ==========================================

The views and the top's release run ran side by side after ``make signoff`` had ended.

Verdicts
--------

The bank with ``--release``::

   figures: ... cell_area_um2=4483.7 wire_length_um=1.8399e+05 power_mw=41.539 period_ns=1 setup_slack_ns=0.024718 hold_slack_ns=0.011325 ...
   SIGNOFF PASS pcache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top with ``--release``::

   PASS  slack        30 of 30 items passed, 1932 s
   PASS  ir           2 of 2 items passed, 2175 s
   PASS  clocks       16 of 16 items passed, 2568 s
   PASS  routing      5 of 5 items passed, 3018 s
   PASS  drc          3 of 3 items passed, 3298 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=17646 die_area_um2=1.6166e+05 core_area_um2=1.6141e+05 cell_area_um2=4725.1 wire_length_um=1.0893e+06 power_mw=350.79 period_ns=1 setup_slack_ns=0.033186 hold_slack_ns=0.012802 ...
   SIGNOFF PASS pcache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the top's sign-off inside ``make signoff`` to the last digit.

Own checks
----------

Every own check ran inside ``make signoff`` and passed, and each one's bad case failed as it should.

======================================================  =====================================================
Check                                                   Result
======================================================  =====================================================
scan shift through every chain                          0 failures in the bank's 9 chains and the top's 81
                                                        (bad case 1)
four-state check after reset                            0 failures (bad case 3,682)
flat timing, func and shift at SS and FF                0 failures, setup +28.4 ps and hold +29.5 ps at SS,
                                                        hold +11.3 ps at FF (bad case 4 failures)
core clock skew and insertion across the hierarchy      68.5 ps at SS, 53.5 ps at FF, latest sink 547.8 ps
padding, reserved tracks, clock trunk layers            0 at both levels
bank utilization                                        59.8%
channels between banks                                  11.84 um, 0 over 12 um
SLVT share                                              5.7% bank, 0.6% top
======================================================  =====================================================

Views built
-----------

``make -j2 views`` wrote these files from the final databases of both levels, and none of them is committed.

==============================================  =========  ==============================================
File                                            Size       Contents
==============================================  =========  ==============================================
``pcache.gds``                                  232 MB     the top with the eight banks merged in
``pcache_bank.gds``                             41 MB      the bank
``pcache.lef``, ``pcache_bank.lef``             4.7 MB,    abstracts, the top's with its M7 shapes as
                                                120 kB     obstructions and M8 and M9 supply pins
``pcache_{SS,TT,FF}.lib``                       1.2 MB     the top's late timing models
``pcache_{SS,TT,FF}_early.lib``                 1.2 MB     the top's early timing models
``pcache_bank_{SS,TT,FF}.lib``                  672 kB     the bank's timing models
``pcache.v``, ``pcache_bank.v``                 5.4 MB,    netlists with supply pins
                                                4.3 MB
``pcache.spef``, ``pcache_bank.spef``           111 MB,    parasitics, one set for every corner
                                                46 MB
``pcache.func.sdc``, ``pcache.shift.sdc``       576 kB,    the top's constraints for functional and
                                                560 kB     shift mode
==============================================  =========  ==============================================

The model comparison's worst differences at SS are 14.1 ps pessimistic on input setup and 15.5 ps optimistic on input hold, both on ``prim_req_ready``, and at FF 7.2 and 7.4 ps on the same port.

What the release does not cover
-------------------------------

- The SRAM ``fakeram_256x64`` has a typical view only and no layout in the kit, so every figure through the SRAMs is an estimate and the 48 SRAM cells in the GDS are empty.
- The sign-off DRC deck ran on a sample of windows (332 of the top's 1,656), and LVS traced metal and vias to the cells' pins with no device extraction, because the kit has no LVS deck.
- Power activity comes from a simulation without cell delays, so glitch power is left out.
