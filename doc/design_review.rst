Design review
=============

The block specification and the interface specification were reviewed by working concrete cases through them and recomputing their budgets, and only faults that could be shown with a failing case were kept.
Rows DR1 to DR12 come from the first review.
Rows R1 to R5 come from a second review of the request protocol and the register-ring crossings after the first fixes.
Row R6 is a case against the power plan of the hierarchy, which the top's sign-off reports answer.
Every fix is part of the two specifications, and no target was relaxed.

A serious fault loses, corrupts or deadlocks requests, or breaks a manufacturability rule.
A minor fault has a narrower effect or a simple remedy.
Testbench runs are those of the block specification, section Verification plan, and flow runs are recorded under ``runs/``.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                                 | Severity | Fix or reason for none                   | Covering test or run         |
+======+==============================================+==========+==========================================+==============================+
| DR1  | A fill write takes bank 3's pipeline while   | serious  | Two-entry skid register at each request  | ``+test=conflict``,          |
|      | request A waits in its one-place input       |          | port, and a two-place input buffer in    | ``+test=backpressure``       |
|      | register, and the distributor sends B to     |          | each bank that the distributor fills     |                              |
|      | bank 3 in the same cycle, so B overwrites A. |          | only against a credit.                   |                              |
|      | A request port loses a request the same way  |          |                                          |                              |
|      | when its registered ready is still high in   |          |                                          |                              |
|      | the cycle of a bank conflict.                |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR2  | Plain reads of four primitives take every    | serious  | A fill waiter replays as soon as its     | ``+test=replay``,            |
|      | way of a set as pending. A miss on a fifth   |          | entry is valid, whatever its age. Age    | ``make model`` (pipeline     |
|      | parks for a victim, and four more reads of   |          | order holds only among victim waiters.   | model)                       |
|      | the first four park behind it. After the     |          |                                          |                              |
|      | fills every way is valid at count zero but   |          |                                          |                              |
|      | referenced by the parked reads, so the fifth |          |                                          |                              |
|      | finds no victim and in-order replay never    |          |                                          |                              |
|      | reaches the reads.                           |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR3  | A wave keeps its locks until it is launched  | serious  | Launcher rule 3 limits unlaunched waves  | ``make model`` (both         |
|      | and is launched only when all its requests   |          | to four distinct primitives in any one   | models),                     |
|      | have returned. One wave that locks five      |          | set, which the launcher checks with the  | ``+test=rule_break`` shows   |
|      | primitives of one set (0x000, 0x041, 0x082,  |          | published hash.                          | the stall                    |
|      | 0x0C3 and 0x104 all fall in bank 0, set 0)   |          |                                          |                              |
|      | fills the set with its own locks and parks   |          |                                          |                              |
|      | for good.                                    |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR4  | Entry 5 of bank 2 is pending for P at count  | serious  | The invalidate clears only ways that the | ``+test=invalidate``         |
|      | zero when an invalidate clears it. A miss on |          | victim rule allows, never a pending one. |                              |
|      | Q reuses entry 5 with the same ring tag, P's |          |                                          |                              |
|      | beats arrive and are written, and every read |          |                                          |                              |
|      | of Q returns P's data.                       |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR5  | Bank 2's fill of P is outstanding when       | serious  | ``core_rst_n`` also resets the primitive | ``+test=core_reset`` (reset  |
|      | ``core_rst_n`` is asserted. After the reset  |          | ring, which discards every answer that   | between a fetch and its      |
|      | Q takes the same entry and tag, and P's late |          | it owes the block. A beat for an entry   | answer, and within an        |
|      | beats fill it.                               |          | that is not waiting for a fill is        | answer)                      |
|      |                                              |          | dropped.                                 |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR6  | Reserved M7 tracks repeat every 0.192 um. A  | serious  | M7 power as single 0.032 um wires on     | run ``top-route-first``:     |
|      | strap over two free tracks (0.096 um) is not |          | free tracks under stacked V6 and V7      | reserved-track report (0     |
|      | a legal M7 width, and any M7 shape wider     |          | cuts, and M7 clock wires on the default  | offenders) and sign-off DRC  |
|      | than 0.033 um needs 0.072 um of spacing, so  |          | rule.                                    | (pass); the top's IR check   |
|      | no wide power strap and no double-spacing    |          |                                          | passed from run              |
|      | clock rule fits between two reserved tracks. |          |                                          | ``top-eco-third`` on (R6)    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR7  | A counter clear written as 1 and then 0 in   | minor    | Actions cross as events with a readable  | ``+test=ring`` (back-to-back |
|      | consecutive ring words can be missed by a    |          | busy bit, now the four-phase handshake   | clear and invalidate writes) |
|      | crossing that samples levels, and a 1 left   |          | of R5.                                   |                              |
|      | in place repeats the action.                 |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR8  | With 32 requests parked on a full set, a     | minor    | Release errors are decided before the    | ``+test=errors`` (erroneous  |
|      | release that misses in that set is sent to   |          | waiting-set rule, and a release never    | releases with the miss queue |
|      | the queue by the waiting-set rule and blocks |          | parks.                                   | full)                        |
|      | the bank.                                    |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR9  | A ring beat for an entry that is not waiting | minor    | The beat is dropped and counted in       | ``+test=errors``             |
|      | for a fill was to return with error set, but |          | ``DROP_COUNT``, with no return.          |                              |
|      | a beat carries no wave, primitive or slot,   |          |                                          |                              |
|      | and the return path has no place reserved    |          |                                          |                              |
|      | for it.                                      |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR10 | About 35,000 flops in chains of about 500    | minor    | The scan port width is set from the      | ``make scan-shift`` and      |
|      | need about 70 chains, not the 16 that the    |          | trial netlist (79 chains at the          | ``make scan-shift-top``      |
|      | scan port width allowed.                     |          | estimate).                               | (every chain of the stitched |
|      |                                              |          |                                          | bank and top)                |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR11 | The register-ring input has no ready, so     | minor    | ``reg_rst_n`` resets the register ring   | ``+test=reg_reset``          |
|      | words sent during ``reg_rst_n`` are lost.    |          | as a whole, and the ring master sends    |                              |
|      |                                              |          | nothing while it is asserted. Extended   |                              |
|      |                                              |          | by R4.                                   |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| DR12 | An 88 by 130 um bank with 3,000 um² of cells | minor    | First-cut bank 80 by 130 um (48.5% at    | ``make bank-floorplan-check``|
|      | is at 41.5% utilization, well under the 52%  |          | the estimate) and port column about 80   | (utilization) and the        |
|      | target, and a bank narrowed to 52% moves the |          | um. The outline is set again at RTL      | channel check in the top's   |
|      | block off 1.3 to 1 unless another part of    |          | freeze from measured cell area, with the | final report; the outline at |
|      | the outline changes.                         |          | port column holding the block at 1.3 to  | RTL freeze is in the README  |
|      |                                              |          | 1.                                       |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R1   | Set S holds A to D, each locked by a         | serious  | While a set has a victim waiter, a lock  | ``+test=replay``,            |
|      | launched wave. A lock of E finds no victim   |          | that hits in that set joins the set's    | ``make model``               |
|      | and parks. Newer waves lock A to D (hits)    |          | FIFO of victim waiters and does not      |                              |
|      | just before the older holders release, so no |          | protect its entry. Only the head of a    |                              |
|      | count ever reaches zero and E never gets a   |          | set's FIFO retries, and only after the   |                              |
|      | way.                                         |          | set has changed.                         |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R2   | Nine unlaunched waves each lock all eight    | serious  | Launcher rule 4 limits unlaunched waves  | ``+test=locks`` (counts up   |
|      | slots of P, interleaved. The count reaches   |          | to 63 locks in total, held or requested, | to 63), ``make model``       |
|      | 63, each wave's eighth lock parks, and no    |          | on any one primitive.                    |                              |
|      | wave can be launched to release.             |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R3   | Wave 1 holds locks on A to D, which fill set | serious  | Launcher rule 3 counts every primitive   | ``make model``               |
|      | S, and must still lock F elsewhere. Launched |          | held or requested by a wave that has not | (protocol_ways_amended and   |
|      | waves send 32 plain reads of E, also in set  |          | launched, that is, whose requests have   | pipeline_ways_amended show   |
|      | S, which park. The launcher is at 32         |          | not all returned. The protocol model     | the weaker rule's deadlock), |
|      | outstanding and cannot send wave 1's lock of |          | found that counting only the requests of | ``+test=rule_break``         |
|      | F.                                           |          | waves that hold no lock on the primitive |                              |
|      |                                              |          | still deadlocks (a wave reading A while  |                              |
|      |                                              |          | it holds C).                             |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R4   | Register-ring words sent in the first cycles | minor    | ``reg_ring_in_ready`` on the west edge,  | ``+test=reg_reset`` (a word  |
|      | after ``reg_rst_n`` is released are lost     |          | low until the ring nodes have left       | in the first cycle after     |
|      | while the ring nodes are still in their      |          | reset. The ring master sends only while  | ``reg_ring_in_ready`` rises) |
|      | internal reset.                              |          | it is high.                              |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R5   | A reset of one domain alone makes the toggle | minor    | Each action crosses as a four-phase      | ``+test=core_reset``,        |
|      | crossing see a change, so a counter clear or |          | request and acknowledge. The core side   | ``+test=reg_reset``,         |
|      | an invalidate runs that was never written.   |          | acts on a rising edge of its             | ``+test=ring`` (a second     |
|      |                                              |          | synchronized request, and its            | write while busy)            |
|      |                                              |          | synchronizer and edge register are not   |                              |
|      |                                              |          | reset, so neither reset alone starts an  |                              |
|      |                                              |          | action.                                  |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R6   | The top's IR check loads every instance with | minor    | None to the analysis. The power check    | sign-off of runs             |
|      | its power on the workload, and a bank is a   |          | counts each copy of the bank at its own  | ``top-eco-third`` and        |
|      | macro whose timing view carries no power     |          | run's power, and the IR check sets that  | ``top-fix-fifth`` (power,    |
|      | (0.0 W in the power check's instance table). |          | power on each bank instance, 41.49 mW a  | ir, levels). On run          |
|      | Without another source for the banks'        |          | bank on run ``top-eco-third`` and 41.50  | ``top-cts-second`` levels    |
|      | current, the drop at the top would come from |          | mW on run ``top-fix-fifth`` (332.0 of    | and record failed on the     |
|      | its own 18.4 mW of cells and leave out about |          | the top's 350.5 mW). A bank's figure     | missing bank run.            |
|      | 332 mW of banks and SRAMs. On run            |          | holds its six SRAMs at 3 mW each on top  |                              |
|      | ``top-cts-second`` the top's sign-off        |          | of their Liberty power. The bank's       |                              |
|      | started before the bank's and counted 18.2   |          | sign-off must run first, as ``make       |                              |
|      | mW in all.                                   |          | signoff`` orders it. The lines are       |                              |
|      |                                              |          | quoted below the table.                  |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+

Power and IR load of the top (R6)
---------------------------------

These lines are from the sign-off of run ``top-fix-fifth`` (``build/signoff/pcache``), with the power check's table and the IR check's script and log.

.. code-block:: text

   power  total      350.5 mW on the run test=workload, mode func, corner TT
   power  note       each pcache_bank counts with the 41.5 mW of its own run
   power  figure     macro_power_mw 332.02
   power/instances.tsv
          g_bank[0].u_bank  pcache_bank  0.0  0.0  0.0  0.0    (banks 1 to 7 alike)
   ir/VDD.tcl
          "g_bank\[0\].u_bank" "0.04150284965814359"          (banks 1 to 7 alike)
          psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
   ir/VDD.log
          Total power      : 3.50e-01 W
          Worstcase IR drop: 4.54e-03 V
          Percentage drop  : 0.65 %

The instance table sums to 18.439 mW for the top's own cells, and 18.439 + 8 x 41.503 = 350.462 mW, the check's total and the IR script's load.
The bank's figure comes from the sign-off of the bank of run ``top-cts-second`` (``build/signoff/pcache_bank``), whose own IR script loads each SRAM with its Liberty power and the 3 mW of ``[power.macro_mw]`` in the bank's limits:

.. code-block:: text

   power  total      41.5 mW on the run test=workload, mode func, corner TT
   power  note       the power of fakeram_256x64 is only what Liberty and power.macro_mw state,
                     if anything, so power and IR drop are estimates
   power  figure     macro_power_mw 35.01
   power/instances.tsv
          sram[0].u_sram.u_ram  fakeram_256x64  ...  0.002830278128385544
   ir/VDD.tcl
          "sram\[0\].u_sram.u_ram" "0.005830278128385544"

Each of the 48 SRAMs therefore loads the top with about 5.83 mW, of which 3 mW is the figure that the block specification gives a macro at full load, and together they take 280.0 mW of the 350.46 mW.
The sign-off folder of run ``top-eco-third`` was replaced by later runs, so its figures (349.64 mW with 41.49 mW a bank) are those of its run record and of the figures it recorded.
