Testbench, coverage and mutants
===============================

The first runs of the testbench on the first-cut RTL failed four of twelve runs (conflict, invalidate, replay, rule_break) with one design fault: a lock that had waited on a fill was parked again as a victim waiter when it replayed into a set with victim waiters, while its entry's waiter count still went down, so the entry was evicted and fetched again.
Every replay now skips the waiting-set rule, and all twelve runs pass.

``signoff run signoff/pcache.toml --only design,bench,coverage,mutants`` then gave, as the bench grew:

==========================  ============  ============
Figure                      first draw    now
==========================  ============  ============
mutants, all modules        20 of 30      27 of 30
mutants, control logic      14 of 20      19 of 20
lines covered               99.6%         100% (554)
branches covered            100%          100% (219)
simulation, all runs        2.8 s         11.4 s
==========================  ============  ============

Four mutants survive, and the prover left each undecided.
They were each run through all twelve runs and compared at the ports with the unmutated design.

=======  ====================================================  ==============================================================================
Number   Mutant                                                What the ports show
=======  ====================================================  ==============================================================================
9        top ring node ``copy_request`` stuck at 0             identical results, counters included; the broken handshake shows only when the two clocks' edges meet, which a zero-delay simulation never has
22       bank 0 ``entry_waiters_one[20]`` stuck at 1           identical returns, transfers and fetches of bank 0; it adds a retry that fails
25       bank 2 ``free_after_park[11]`` stuck at 0             two returns in the workload come in swapped order, which the interface leaves free
93       bank 6 ``set_select[4]`` stuck at 1 for way-1 writes  identical behaviour; a tag match already implies the set, since the top computes the set from the primitive
=======  ====================================================  ==============================================================================

Mutant 9 is a weakness of the bench: only a crossing check with coinciding clock edges would catch it.

Bank draw
---------

``signoff run signoff/pcache_bank.toml`` draws its own mutants from the bank's modules, tested by the same bench where the bank stands in the top.
The first full sign-off run of the bank (run ``bank-route-first``) caught 25 of 30 and 17 of 20.
Two new steps in the replay run (waiters of two sets sharing the miss queue's lists, and four ways of one set each with a full queue on one held fill) and one in the invalidate run (32 entries at count zero, each fetched again after the invalidate) raised that to 27 of 30 and 20 of 20, with the top's draw unchanged at 27 of 30 and 19 of 20 and coverage at 100%.

=======  ===================================================  ==============================================================================
Number   Mutant                                               Fate
=======  ===================================================  ==============================================================================
3        miss queue ``append_link`` stuck at 1                caught by the replay run (a set-6 waiter never returns)
24       way 3's waiter count bit 4 stuck at 0                caught by the replay run (the fourth lock into the set never returns)
96       no link written from queue slot 30 (control draw)    caught by the replay run
102,107  the invalidate misses one entry (control draw)       caught by the invalidate run (a primitive fetched once instead of twice)
4        bank ring node ``copy_request`` stuck at 0           survives; the same fault as the top's mutant 9
12       ``set_select[7]`` stuck at 1 in the hit detection    survives; as mutant 93 of the top's draw, a match in set 7 already implies the set
14       ``candidate_valid`` stuck at 1 in the replay take    survives; proved equivalent in one run and undecided in another
=======  ===================================================  ==============================================================================

For mutants 4, 12 and 14 a copy of the bench that hashes every output at every clock edge gave the same hashes in all twelve runs with the mutant on and off.
For mutant 4, a separate simulation of the ring node alone with its own reading of the mutant gave counter copies one ``reg_clk`` cycle old against three for the unmutated node, both within the interface's allowance, so no port check can tell them apart in a zero-delay simulation.
That reading of how the tool applies the mutant was not confirmed against the tool's mutated netlist.

Repairs of the arbiter, the count wait and the return network
-------------------------------------------------------------

The repaired miss arbiter, count-63 waiters and return network were first drawn with the bench's new cases for them (fetch order under a slow ring, a lock at count 63 beside a miss and a lock hit, reads against a fill).
Both draws then fell below their bar at 25 of 30, and two further cases followed.

========  =====================================================  ==========================================================================
Draw      Mutant                                                 Fate
========  =====================================================  ==========================================================================
top 13    return network lane 1 never granted freely to bank 7   caught by the latency run's hits on both ports in one cycle, for every pair of banks
bank 1    count waiter in slot 6 not woken while the miss        caught by the locks run's count wait against the replays of another
          queue's candidate register holds another entry's       primitive's fill (the lock at count 63 did not return after a release)
          fill waiter
bank 11   slot 27 not kept out of the count wake while it is     survives; it needs a count waiter in slot 27 in the candidate register as a
          itself the replay candidate                            release of its entry arrives, which no case builds
bank 14   ``set_select[7]`` stuck at 1 in the hit detection      survives, as before
bank 16   ``candidate_valid`` stuck at 1 in the replay take      survives, as before; read as equivalent (it loads the issue register's
                                                                 replay fields only in cycles whose request is not a replay)
bank 96   no link written from one queue slot (control draw)     survives, not studied
bank 104  a valid entry's write on a hit stuck at 1 (control     survives, not studied
          draw)
========  =====================================================  ==========================================================================

The last draws gave 27 of 30 and 19 of 20 at the top (before the count-wait case against replays) and 26 of 30 and 18 of 20 for the bank, with line and branch coverage at 100% at both levels (``signoff run --only lock,design,bench,coverage,mutants``).
The count waiter whose replay would pass the limit after a fill cannot be built from the ports: a new way starts at count 0 and at most 32 waiters and two new requests come before the replays, so the count reaches at most 34, and no bench case covers that path.

Count waiters in arrival order
------------------------------

The repair that links the count waiters of an entry in arrival order (``8d59218``) came with the locks run's stream case, in which 2 to 11 locks wait at count 63 while new locks of their primitive come in step with its releases.
On the RTL before the repair the case failed in all four of its variants: only the first waiting lock returned, and 36 later locks of the primitive returned while the others waited.
On the repaired RTL, ``signoff run signoff/pcache.toml --only lock,design,bench,coverage,mutants`` passed with 26 of 30 and 19 of 20, and coverage at 100% of 566 lines and 225 branches.

========  =====================================================  ==========================================================================
Draw      Mutant                                                 Fate
========  =====================================================  ==========================================================================
top 21    the way compare of one miss-queue slot's count-waiter  caught by the locks run's new roll case (``ad90ed0``, ``b739dd7``), after
          match stuck at 1 (slot 16 of bank 4)                   the pair case alone had missed it
top 8     top ring node ``copy_request`` stuck at 0              survives, as before
top 22    bank 0 ``entry_waiters_one[20]`` stuck at 1            survives, as before
top 25    bank 2 ``free_after_park[11]`` stuck at 0              survives, as before
top 95    bank 6 ``set_select[4]`` stuck at 1 (control draw)     survives, as before
========  =====================================================  ==========================================================================

With mutant 21 a count waiter of one primitive is taken for one of another primitive of the same set whenever it sits in slot 16.
The pair case (two primitives of one set at count 63 with their waiters interleaved, then releases of one and of the other, in every bank) fails on a copy of the RTL with the compare dropped in every slot, but it fills only slots 0 to 5 and passes with the mutant as drawn.
The roll case holds P and Q of one set at 63 and adds one waiting lock of P in each of 31 rounds, so that P's newest waiter takes every slot from 0 to 30 in turn, while a lock of Q, the only one waiting for Q's count, must return on a release of Q.
With the compare dropped in slot 16 it fails in round 17 in every bank, because Q's lock is linked behind P's waiters.
The same draw then caught 27 of 30 (one proved equivalent) and 19 of 20, and the twelve runs take 17.1 s together.
Slot 31 is never the last of P's waiters when Q's lock arrives, so a mutant of the same kind in slot 31 alone would survive.

The bank's own draw in the sign-off of run ``make-signoff-seventh`` (testbench of ``b99cdd4``) caught 27 of 30 and 16 of 20, with two survivors in the new logic.

========  =====================================================  ==========================================================================
Draw      Mutant                                                 Fate
========  =====================================================  ==========================================================================
bank 108  a request that becomes a count waiter in slot 11       caught by the locks run's slot case (``8eeab6b``): a lock waiting in slot
          never marks itself as the last and the first           11 and one behind it in slot 0 must return in that order
bank 109  slot 9's link and first flag rewritten whenever slot   caught by the slot case and by the replay run's case of a victim head in
          9 is the joining slot, with no count waiter joining    slot 9 that fails its retries (``aea1bfb``)
bank 4    bank ring node ``copy_request`` stuck at 0             survives, as before
bank 11   slot 27 not kept out of the count wake while it is     survives, as before
          the replay candidate
bank 14   ``set_select[7]`` stuck at 1 in the hit detection      survives, as before
bank 104  a valid entry's write on a hit stuck at 1 (control     survives, not studied
          draw)
bank 107  the release term of the same write stuck at 1          survives, not studied
          (control draw)
========  =====================================================  ==========================================================================

The draw's runs start every flop at one (``+verilator+rand+reset+1``) and repeat at random values; from a start at one, slot 11's first flag begins set and the roll case passes with mutant 108, while from a start at zero it fails.
Mutant 109, on a copy of the RTL, also makes the replay run repeat one victim waiter's return every few cycles while two waiters behind it never return.
With both cases, ``signoff run signoff/pcache_bank.toml --only lock,design,bench,coverage,mutants`` on ``aea1bfb`` caught 27 of 30 (one proved equivalent, one set aside by the tool's rule) and 18 of 20, with mutants 4, 11, 14, 104 and 107 surviving, and coverage at 100%.

Later locks behind count waiters
--------------------------------

The repair that parks a later lock of a primitive behind its count waiters (``e70f6a7``) came with the locks run's follow case: 1, 3 or 5 locks wait at count 63 while each release of their primitive is followed one or two cycles later by a new lock of it.
On ``cb32adf`` the case fails in all three set-ups, with every waiting lock still waiting when the stream stops and 24 to 32 new locks returned ahead of them, and the slot case, which had accepted a new lock sent two cycles after a release returning first, now fails there too.
On the repaired RTL ``make function`` caught 27 of 30 (one proved equivalent) and 19 of 20, with the top draw's survivors 8, 22, 25 and 95 as listed above, and coverage stayed at 100%.
The bank's sign-off in run ``make-signoff-eighth`` (testbench of ``1b33a8b``) caught 27 of 30 (two set aside by the tool's rule) and 18 of 20, with survivors 4, 11, 14, 104 and 107.

========  =====================================================  ==========================================================================
Draw      Mutant                                                 Fate
========  =====================================================  ==========================================================================
bank 104  the lock term of a valid entry's hit write stuck at 1  caught on a copy of the RTL with the term set to 1 in every entry by the
          (control draw)                                         locks run's victim case (``da6c9e3``): a new lock of P at count 63 that
                                                                 parks behind a read waiting for a way raises P's waiter count, so P's way
                                                                 is never evicted and the fourth new primitive of the set never returns;
                                                                 the draw's mutant is in entry 16 alone (way 2 of set 0), which the case's
                                                                 first form (P in way 0 of set 5) missed, so the case now puts P in each
                                                                 of the 32 entries in turn, and the draw catches it in the locks run
bank 107  the release term of the same write stuck at 1          read as equivalent: a release at count zero then writes the entry with its
          (control draw)                                         own count and waiter count, since a release is never a replay; not proved
========  =====================================================  ==========================================================================

With P in every entry, one copy of the RTL with the term set to 1 in a single entry, chosen at run time, failed the locks run for each of the 32 entries, at the case for that entry, and passed with no entry chosen.
``signoff run signoff/pcache_bank.toml --only lock,design,bench,coverage,mutants`` on that testbench then caught 27 of 30 (two set aside by the tool's rule) and 19 of 20, with survivors 4, 11, 14 and 107, and coverage at 100%.
The sweep adds 18.3 us to the locks run's simulated time (63.8 us to 82.1 us).
