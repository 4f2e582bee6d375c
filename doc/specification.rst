Block specification
===================

worsted-pcache is built as a top level, ``pcache``, around eight copies of one hardened bank, ``pcache_bank``.
The top holds the request and return ports, spreads the requests over the banks by a hash of the primitive ID, merges the banks' lines onto the two return ports, and passes the banks' fetches to the primitive ring.
Each bank holds 32 primitives of eight 384-bit slots in six SRAMs, with its tag store, lock counts and a 32-entry miss queue in flip-flops.
The ports and registers, and the outcome of requests that meet, are given in the interface specification.

Overview and levels
-------------------

The design has two levels, and the macros, clock gates and synchronizers sit behind three wrappers.

=====================  ============================  ============
Module                 Kind                          Contents
=====================  ============================  ============
``pcache``             top level                     request skid registers, distributor, return network, miss arbiter, fill broadcast, top register-ring node, reset synchronizers and reset pipelines
``pcache_bank``        hardened, placed eight times  input buffer, tag store and lock counts, miss queue, fill requests and fill assembly, return queue, six SRAMs, bank register-ring node
``pcache_sram``        wrapper                       one ``fakeram_256x64``
``pcache_clock_gate``  wrapper                       the kit's integrated clock gate, with ``scan_en`` on its test enable
``pcache_sync``        wrapper                       two-flop synchronizer
=====================  ============================  ============

The bank has no parameters and does not know its own number.
The top decodes everything that depends on a bank's position, such as the bank bits of a ring tag, the one-hot fill valid and the order of the register ring, so the instances ``g_bank[0].u_bank`` to ``g_bank[7].u_bank`` share one netlist and one layout.

The number of banks is the top parameter ``NUM_BANKS``, which is 8.
The requirements plan eight banks for about 190,000 placed instances and accept 6 to 8 once trial synthesis gives the area.
At the estimates of 22,000 cells a bank and 13,000 at the top, eight banks give 189,000 cells and 48 SRAMs.
The measured sizes below replace the estimates.

================================  ========  ========  ==================================================
Standard cells                    Estimate  Measured  Run
================================  ========  ========  ==================================================
bank, synthesized                 22,000    23,622    ``make-signoff-first``
top's own cells, synthesized      13,000    17,646    ``top-fix-fifth``
bank, first placement             22,000    23,070    ``bank-place-85x137``
top's own cells, first placement  13,000    21,506    ``top-place-first``
block, first placement            189,000   206,066   ``bank-place-85x137`` and ``top-place-first``
block, routed                               251,999   ``top-fix-fifth`` with the bank of ``top-cts-second``
================================  ========  ========  ==================================================

The bank exceeds its estimate because every flop is a scan flop and the function needs 6,061 flops rather than 4,000.
The top exceeds its estimate by the port buffers, the inverters that the inverting-output scan flops bring, the buffers on the spine's long wires and one more holding register in each return lane.
The first placements are those of the run record Trial synthesis and the bank count, which gives 222,758 instances with taps for eight banks.
After routing, the clock trees, the timing repair's buffers and the hold buffers add to every level.

At the measured counts, seven banks would give 182,996 placed cells and come nearer 190,000 than eight.
With the top at 21,506 cells, seven banks come nearer once a bank has more than (2 x 190,000 - 2 x 21,506) / 15 = 22,466 cells, and the bank has 23,070.
The block keeps eight banks, because the requirements fix three things that seven banks would break: 48 SRAM macros (six in each of eight banks), eight bank partitions in two rows of four, and a hash of the primitive ID onto eight banks, which the launcher also uses to keep launcher rule 3.
No logic was added or removed to move the count, and the difference stands as an open item with its figures.
Peak throughput (two lines a cycle) and capacity (32 primitives a bank) do not depend on the bank count.

Clocks, modes and resets
------------------------

============  =====================  ============
Clock         Frequency              Drives
============  =====================  ============
``core_clk``  1.0 GHz                everything except the register ring
``reg_clk``   200 MHz, asynchronous  the register-ring nodes and their side of each crossing
============  =====================  ============

=========  ===============  ============
Mode       Clocks           ``scan_en``
=========  ===============  ============
``func``   both at speed    low
``shift``  both at 100 MHz  high
=========  ===============  ============

Each raw reset is synchronized once, at the west edge of the top, by a ``pcache_sync`` on its own clock.
A fixed two-stage pipeline then carries it through the domain.
The first stage sits at the west end of the spine.
The second stage is one flop for each domain in the top, whose fan-out the flow buffers, and one of its own in each bank.
The release therefore reaches every flop of a domain in the same cycle, through four flops (two in the synchronizer and two in the pipeline).
The banks receive the pipelined resets on ``core_rst_sync_n`` and ``reg_rst_sync_n`` and use them as they are.
Every flop has a synchronous reset or none, so every flop maps to a scan flop, and the clocks must run while a reset is applied.

A core reset clears the tag store, the miss queue, the input buffers and credits, the fill state, the return queues and the return network, and the core side of every crossing except the action handshake described under Register ring.
A register-ring reset clears the ring nodes, their registers and the register side of every crossing, and ``reg_ring_in_ready`` stays low until the second pipeline stage has released every node.
Neither reset touches the other domain.

Scan is full, and no chain mixes ``core_clk`` and ``reg_clk`` flops.
Each bank has nine chains, chains 0 to 7 on ``core_clk`` and chain 8 on ``reg_clk``, and the top has chains of its own.
The flops inside ``pcache_sync`` are the only ones that are not on a chain.
The kit's scan flop has only an inverting output, and the chains are stitched from that output to the next scan input with no inverter added, so a chain inverts its data when its length is odd.
The chain lengths, and with them the width ``N`` of ``scan_in`` and ``scan_out``, are set from the trial netlist for chains of about 500 flops (see Flops and scan chains).
Clock gates are explicit ``pcache_clock_gate`` instances on register groups with a common load enable (return-queue places, miss-queue entries, fill registers, port registers), and they are transparent while ``scan_en`` is high.

Microarchitecture
-----------------

Request ports and distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each request port has a two-entry skid register in the port column.
``req0_ready`` and ``req1_ready`` are registered and are high while a place is free, so a request is never lost when the distributor holds the port's older request.
The distributor computes bank and set from the head request of each port and sends a bank at most one request a cycle, and only while it holds a credit for that bank.
It starts with two credits a bank, one for each place of the bank's input buffer.
A credit is used when a request is sent and comes back as a ``req_credit`` pulse when the bank takes the request out of its input buffer.
When the head requests of both ports name one bank, the port that lost the last such conflict is sent and the other request waits in its skid register.
One conflict state serves all banks. Port 0 wins the first conflict after a core reset, and a conflict changes the state when its request is sent.

Requests travel along the spine on two 38-bit lanes, and a selector beside each bank drives its ``req_*`` pins.
A credit returned by ``req_credit`` is counted at the end of the cycle in which it arrives and can be spent from the next cycle.
The pulse comes from the far end of the spine and the send decision feeds the skid register's pop, so the count is kept in a register.
The loop is therefore three cycles long, and two credits let a bank take two requests in every three cycles.
Evenly spread traffic sends a bank one request in four cycles, so the loop does not limit the peak rate.

Bank pipeline
~~~~~~~~~~~~~

A request written into the input buffer can enter the tag stage in the next cycle.
The tag stage carries one operation a cycle, chosen in this order:

1. fill write (one slot of a fill into all six SRAMs),
2. invalidate (every way of every set that the victim rule allows is cleared in one cycle),
3. replay of a waiting request from the miss queue,
4. new request from the input buffer.

The tag stage is a single-cycle read-modify-write of one set held in flops.
It matches the tag over four ways, selects the way, chooses a victim and updates the lock count, and the set is written back at the end of the cycle.
A request to the same set in the next cycle therefore sees the new state without a bypass.
The result goes to the SRAM address register and never straight to the macros, so the loop does not carry the SRAM pin load.

The tag stores the whole 24-bit primitive ID, a 6-bit lock count and one of four states.

============  ============
State         Meaning
============  ============
invalid       holds no primitive
pending       allocated to a primitive, fill request not yet taken by the top
pending-sent  fill request taken, beats expected
valid         line in the SRAMs
============  ============

A way may be chosen as a victim only if it is invalid, or valid with count zero and no waiting request that refers to it.
The lowest invalid way is chosen first, then the lowest valid way that qualifies.
An operation enters the tag stage only when a return-queue place is free and, for a new lock or plain request, a miss-queue slot is free, whatever its outcome turns out to be.
This keeps the tag compare out of the issue decision.
Launcher rule 1 keeps a slot free for every such request, and releases need none.
The tag stage ends each operation in one of the outcomes below.
Release errors are decided first, so a release never waits.

=================================================================================  ============
Case                                                                               Outcome
=================================================================================  ============
release that misses, finds its entry pending or pending-sent, or finds count zero  error line, as in the interface specification, section Protocol errors
hit on a valid entry, set has no victim waiter                                     SRAM read, count raised by a lock or lowered by a release
plain read or release that hits, set has victim waiters                            as above
lock that hits, set has victim waiters                                             parks as a victim waiter at the tail of its set's FIFO, and does not protect its entry
lock that would raise a count above 63, set has no victim waiter                   parks as a count waiter of that entry, behind its other count waiters
lock that hits an entry with count waiters, set has no victim waiter               as above, whatever the count
hit on a pending or pending-sent entry                                             parks as a fill waiter of that entry
miss, set has victim waiters                                                       parks as a victim waiter
miss with a victim                                                                 the way becomes pending with the new tag and count zero, a fill request is queued, and the request parks as a fill waiter
miss without a victim                                                              parks as a victim waiter
=================================================================================  ============

A lock that parks raises the count only when it replays and hits.
A count waiter holds its entry as a fill waiter does and leaves the set's FIFO alone, so misses and other locks in the set go ahead of it.
Every request and replay that enters the tag stage has a return-queue place reserved for it, and a request that parks gives its place back.
A fill write and an invalidate need none.

Miss queue and replay
~~~~~~~~~~~~~~~~~~~~~

The miss queue has 32 entries, each holding a parked request and its kind.
A fill waiter or count waiter refers to one entry of the tag store.
Victim waiters are linked into one FIFO per set, so eight FIFOs share the 32 entries.
Launcher rule 1 (the interface specification, section Launcher rules) keeps the number of parked requests at 32 or fewer, and releases never park, so the queue cannot overflow.

A fill waiter becomes ready when its entry turns valid, whatever its age.
A fill waiter whose replay would raise the count above 63 stays in its slot as a count waiter of the entry.
A victim waiter that retries as the head of its FIFO and finds count 63 becomes a count waiter and leaves the FIFO, so the next waiter of the set retries at once.

The count waiters of one entry proceed in the order in which they became count waiters.
They are linked in arrival order through the slots' link fields, which victim waiters use for their FIFOs, and a new count waiter is linked behind the last.
A release that lowers the entry's count makes only the first count waiter ready, and it then replays as a fill waiter does.
When that replay takes the count and leaves it below 63, the next count waiter becomes the first and is made ready in the same cycle.

A lock that hits an entry with count waiters becomes a count waiter behind them, whatever the count, unless it is the replay of a fill or count waiter.
A new lock that reaches the bank between a release and the first count waiter's replay therefore waits behind the count waiters and cannot take the count that the release freed.
The same holds for a victim waiter whose retry hits such an entry, which leaves its FIFO as it does at count 63.
A new lock that becomes a count waiter reached the bank after every count waiter of its entry, and so did a victim waiter, because while it waited in the FIFO every lock of its set that hit parked behind it.
A fill waiter is never held by count waiters and does not find count 63 while the launcher keeps launcher rule 4, because every lock that can take the count before its replay was requested with it by waves that have not launched.
Count waiters therefore take the count in the order that their requests reached the bank, and no later lock of their primitive takes it ahead of them.
A count waiter whose replay finds count 63 would keep its slot and its place, but these rules leave no lock that can take the count between a release and that replay.

A set is marked changed by every tag-stage write to it and by an invalidate.
Only the head of a set's FIFO retries, and only after its set has been marked changed since its last try.
A retry that fails leaves the waiter at the head and clears the mark, so a younger waiter never retries before an older one of its set has left.
The replay for the next cycle is selected one cycle ahead from registered state, with ready fill waiters ahead of FIFO heads.
A selected replay that loses its slot to a fill write or an invalidate goes in the next free slot.
Selection and issue are both registered, so a waiting request reaches the tag stage at the earliest three cycles after the operation that let it proceed.
New requests can take the tag stage in the two cycles between, and from then on only fill writes, an invalidate and other replays go ahead of it.
At most two new requests therefore pass a waiting request that can proceed, and a new lock never passes a count waiter of its entry, because it parks behind it.
Ready fill and count waiters go first, lowest queue slot first, then the heads of the victim FIFOs, lowest set first.
A replaying fill or count waiter always finds its entry valid, and it is never held back by its set's victim waiters.

Fill requests and fill assembly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entries that are pending and not yet sent are offered in round-robin order, with one idle cycle after each transfer.
The chosen entry drives ``fill_req_valid``, ``fill_req_id`` and ``fill_req_entry`` from flops and holds them until ``fill_req_ready``, after which the entry is pending-sent.
Beats arrive on ``fill_rsp_*`` with the entry number.
A beat is taken only if its entry is pending-sent, and otherwise it is dropped and counted in ``DROP_COUNT``, with no return.
The beats of one answer are contiguous and in slot order, so one beat counter and one holding register per bank are enough.
Two beats wait in the holding register, and with the third the bank loads a 384-bit write register.
The fill write then takes the tag stage at the highest priority and writes all six SRAMs at one address.
A fill costs eight pipeline cycles, at most one in every three cycles because beats come at most one a cycle.
After the eighth write the entry is valid and its fill waiters become ready.

Return queue and return network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank keeps its lines in a small return queue whose head drives ``ret_*`` from flops, and it issues an SRAM read only for a request that holds a reserved place.
The return network in the spine is a two-lane daisy chain running east, with a merge point at each bank column and a lane register after the second and the fourth column.
A lane carries one 421-bit line (valid, wave, primitive, slot, lock, release, error and data).
Every bank's line is taken in the first cycle that it appears on ``ret_*``.
Lines from columns 0 and 1 go into the lane register after column 1.
Lines from columns 2 and 3 go into a holding register of their own in that cycle and join the lane one cycle later, at the merge after column 3, so every bank has the same latency and every return-queue place is freed as early.
Grants are flops set one cycle ahead.
Each bank raises ``ret_more`` from a flop when a line stands behind its head or enters its queue in the next cycle.
A bank has a line in the next cycle if its head line is not taken in this cycle or ``ret_more`` is high, and only such a bank is granted, so the grant is ready in the cycle that a line appears.
Each lane has an owner that rotates over the eight banks one bank a cycle, lane 1 four banks ahead of lane 0, so each bank owns a slot every four cycles.
The next grant of a lane goes to its owner if the owner has a line then, and otherwise to another bank with a line (the lowest-numbered on lane 0, the highest on lane 1).
A bank is granted at most one lane a cycle, and ``ret_pop`` is its grant gated with its ``ret_valid``.

Miss arbiter and fill broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss arbiter sits at the east end of the spine and serves the banks' fill requests in round-robin order.
``fill_req_ready`` comes from the arbiter's registers and never from the same cycle's ``fill_req_valid``.
A bank granted in one cycle is skipped in the next, because its next request is not visible yet.
A grant that meets a full skid register is held until its request is taken, so the order moves only with the fetches that are sent.
``prim_req_ready`` reaches only the enables of the output register and the valid flop of a skid register beside it, because it arrives late from the ring.
An accepted request is passed to the ``prim_req_*`` register at the north pins, with the tag {bank, entry}.
Answers are registered at the north pins, moved to a broadcast register at the east end of the spine, and sent west to every bank with a one-hot ``fill_rsp_valid`` decoded from the tag's bank bits.
``prim_rsp_ready`` is low only during a core reset.

Register ring
~~~~~~~~~~~~~

The top node sits at the west end of the spine.
The ring runs from it through banks 0 to 3 of the top row, west to east, then through banks 7 to 4 of the bottom row, east to west, and back to the top node.
The top node registers the word on the way in and on the way out, and every bank node registers it once, so a word takes ten ``reg_clk`` cycles through the block.

``CONTROL`` crosses into ``core_clk`` through a ``pcache_sync`` that no reset touches.
The counters cross out by a request and acknowledge that repeat without pause.
The core side holds the counts, and the register side takes a fresh copy at every completed exchange, so a side that leaves reset picks up current values within a few cycles; after a ring reset, the first exchange completes about four ``reg_clk`` cycles after ``reg_ring_in_ready`` rises.

Counter clear and invalidate cross as a four-phase request and acknowledge.
The register side raises the request on a write of 1, lowers it when it sees the acknowledge, and reports busy until the acknowledge has fallen.
A second write of 1 while busy is remembered once and runs after the first.
The core side acts on a rising edge of its synchronized request, and its acknowledge follows the request.
The core side's synchronizer and edge register are not reset, so they keep tracking the request through a core reset, and neither a core reset nor a register-ring reset alone starts an action.
Every request and acknowledge passes a ``pcache_sync``, and the values that they carry are held steady while they are read.

Hit pipeline and latency
------------------------

The table follows a request that hits, on an idle bank and port.

=====  ======================================================================  ============
Cycle  Stage                                                                   Place
=====  ======================================================================  ============
0      request transferred into the port's skid register                       port column
1      hash, bank select and transport, request written into the input buffer  spine
2      tag stage, result into the SRAM address register                        bank channel
3      address at the six SRAMs, taken at the end of the cycle                 bank channel, beside the SRAM pins
4      SRAM read, line into the return queue                                   bank
5      line on ``ret_*``, merge at columns 0 and 1, lane register              spine
6      merge at columns 2 and 3, lane register                                 spine, east end
7      transport to the return port register                                   port column
8      ``retK_valid`` high at the port                                         east edge
=====  ======================================================================  ============

The hit latency is 8 cycles against the limit of 9.
The spare cycle is held for a register in the request transport of cycle 1, to be added only if placed timing of that path fails, and it is not spent on anything else.

Memories
--------

Each bank has six ``fakeram_256x64`` macros, each behind a ``pcache_sram``.
All six share one address, {way[1:0], set[2:0], slot[2:0]}, so the 256 words hold 32 entries of eight slots.
SRAM k holds bits [64k+63:64k] of the 384-bit line.
A hit reads all six and a fill write writes all six, and the tag stage's single operation a cycle keeps reads and writes apart on the single port.

The kit gives the macro only a typical view (218 ps clock to output, 50 ps setup and hold, 157 ps minimum period).
Every corner uses it with a 10% derate, so the read takes 240 ps, and every timing figure through the SRAMs is an estimate.
The hold time exceeds the clock-to-output of a flop at the fast corner (about 40 ps), so the address, enable and write-data inputs are expected to need hold delay.
For IR analysis each macro draws 3 mW at full load.

Bank interface
--------------

All bank ports are on the bank's south edge in its own frame.
Budgets are the external input and output delays of the bank's constraints, on ``core_clk`` unless marked, and are derived under Bank port budgets.

====================================================================================================  =======  ======================  ===================  ============
Port                                                                                                  Dir      Width                   Budget               Function
====================================================================================================  =======  ======================  ===================  ============
``core_clk``                                                                                          in       1                                            core clock, pin at the middle of the port edge
``reg_clk``                                                                                           in       1                                            register-ring clock
``core_rst_sync_n``                                                                                   in       1                       500 ps               core reset, synchronized and pipelined by the top, active low
``reg_rst_sync_n``                                                                                    in       1                       2.0 ns, ``reg_clk``  register-ring reset, synchronized and pipelined by the top, active low
``scan_en``                                                                                           in       1                       shift mode           scan enable
``scan_in``, ``scan_out``                                                                             in, out  9 each                  shift mode           chains 0 to 7 on ``core_clk``, chain 8 on ``reg_clk``
``req_valid``                                                                                         in       1                       600 ps               a request enters the input buffer in this cycle
``req_wave``, ``req_prim``, ``req_set``, ``req_slot``                                                 in       6, 24, 3, 3             600 ps               the request, with the set from the top's hash
``req_lock``, ``req_release``                                                                         in       1 each                  600 ps               request flags
``req_credit``                                                                                        out      1                       700 ps               registered pulse, one input-buffer place has been freed
``ret_valid``                                                                                         out      1                       700 ps               the return queue has a head line, from a flop
``ret_more``                                                                                          out      1                       700 ps               a line follows the head or enters the queue in the next cycle, from a flop
``ret_wave``, ``ret_prim``, ``ret_slot``, ``ret_lock``, ``ret_release``, ``ret_error``, ``ret_data``  out      6, 24, 3, 1, 1, 1, 384  700 ps               the head line, from flops
``ret_pop``                                                                                           in       1                       600 ps               the top takes the head line in this cycle
``fill_req_valid``, ``fill_req_id``, ``fill_req_entry``                                               out      1, 24, 5                700 ps               fill request for one entry, held until taken
``fill_req_ready``                                                                                    in       1                       650 ps               the top takes the fill request in this cycle
``fill_rsp_valid``, ``fill_rsp_entry``, ``fill_rsp_data``                                             in       1, 5, 128               500 ps               one fill beat for this bank
``reg_ring_in_valid``, ``_write``, ``_hop``, ``_addr``, ``_data``                                     in       1, 1, 4, 4, 32          2.0 ns, ``reg_clk``  register-ring word in
``reg_ring_out_valid``, ``_write``, ``_hop``, ``_addr``, ``_data``                                    out      1, 1, 4, 4, 32          2.0 ns, ``reg_clk``  register-ring word out, registered
====================================================================================================  =======  ======================  ===================  ============

The bank has 734 signal pins.

Floorplan
---------

The block is 458.46 um by 352.62 um (1.30 to 1, a die of 161,662 um²), with two rows of four banks on either side of a horizontal spine 72.832 um tall.
The top row (banks 0 to 3, west to east) is placed R0 and the bottom row (banks 4 to 7, west to east) MX, so every bank's port edge faces the spine, and bank b sits in column b % 4.
The spine holds the distributor lanes, the return network, the fill broadcast, the miss arbiter at its east end and the top register-ring node at its west end.
A port column 78.04 um wide runs the full height of the east edge, with the request and return registers at their pins and the primitive-ring registers at its north end.
The vertical channels between bank columns are 11.836 um wide and hold no logic.
Over the banks the top has only M7, which runs north to south, so all east-west top routing stays in the spine and the port column.

The regions are those that ``flow/floorplan_top.tcl`` places from the settings in ``flow/Makefile.top``, as the floorplan report of run ``top-cts-second`` gives them (the released top of run ``make-signoff-fourth`` keeps that floorplan, and its channel report gives the same spine and channel edges).
The origin is at the south-west corner, c is the bank column (0 to 3), and the sizes are derived under Bank and block outline.

=================================  =====================================  ==================
Region                             x (um)                                 y (um)
=================================  =====================================  ==================
bank column c                      2.112 + 97.536c to 87.812 + 97.536c
bottom row (banks 4 to 7, MX)                                             2.700 to 139.860
spine                              0 to 380.420                           139.860 to 212.692
top row (banks 0 to 3, R0)                                                212.692 to 349.852
channel east of column c (0 to 2)  87.812 + 97.536c to 99.648 + 97.536c   both bank rows
port column                        380.420 to 458.460                     0 to 352.620
=================================  =====================================  ==================

Every bank lies at a multiple of the chip's M7 period (0.192 um) from the origin, so the reserved tracks fall at the same place in every copy.
Standard-cell rows exist only in the spine and the port column, and each channel is covered by a placement blockage.

The bank is 85.7 um by 137.16 um (11,755 um²), with a core of 85.698 x 136.62 um (506 rows) and one row of margin at the north and south edges.
Its six SRAMs stand in two columns of three, the west column placed MY at x 0 to 16.72 um and the east column R0 at x 68.958 to 85.678 um, so the macro pins (all on M4 on the macro's own west edge) face a logic channel 52.24 um wide between them.
The SRAMs are stacked down from the north edge of the core at a pitch of 42.144 um (y 10.56 to 136.848 um), which leaves a strip 10.56 um tall along the port edge for the port logic.
Rows stop 1.08 um beside and 0.54 um above and below each SRAM.
The positions are those of the bank's floorplan report on run ``top-cts-second``.
The channel runs from the port strip to the far edge.
The tag store, miss queue and return queue sit near the port edge, and the address registers beside the SRAM pins.
The macros block M1 to M4 only, so pins over the SRAM columns reach the channel on M5 and M6.

=====================  ==========================================  =================  ============
Edge                   Ports                                       Pins               Layer
=====================  ==========================================  =================  ============
top west               clocks, resets, ``reg_ring_*``, ``scan_*``  252 (with N = 81)  M4
top east               ``req*``, ``ret*``                          916                M4
top north              ``prim_*``                                  172                M5
bank south (R0 frame)  every bank port                             734                M5
=====================  ==========================================  =================  ============

The pin counts are those of the pin reports of run ``top-cts-second`` at both levels.
The outline was set at RTL freeze from the measured cell area and has not changed since, and sign-off holds it with goals of at most 161,663 um² of die for the block and 11,755 um² for the bank.
Utilization is standard-cell area over core area less SRAM area.
By this definition the bank was at 52.0% at the freeze, and it is at 59.6% after routing on run ``make-signoff-first``, because the clock tree, the timing repair and the hold buffers add cells after placement.
Note that the sign-off figure ``utilisation_pct`` counts macros and taps as well and is a different number.

Layers, power and clock tree
----------------------------

===============  ========  ===========  ============
Level            Signal    Clock trunk  Power
===============  ========  ===========  ============
``pcache_bank``  M1 to M6  M5, M6       M1 and M2 rails, M5 straps, M6 straps as pins
``pcache``       M1 to M7  M6, M7       M8 and M9 straps, single M7 wires on free tracks, M5 and M6 straps in the spine and port column
===============  ========  ===========  ============

The chip reserves every third M7 track of the kit's grid (offset 0.016 um, pitch 0.064 um), counted from the block origin, which leaves a reserved track every 0.192 um.
The block is placed at x multiples of 0.192 um.
No block shape on M7 (wire, via enclosure or strap) may cover a reserved track or its spacing.
The router's M7 grid keeps only the free tracks, and obstructions cover the reserved ones.

Between two reserved wires there is a gap of 0.160 um.
M7 is legal only at 0.032 um and from 0.16 um up, and any M7 shape wider than 0.033 um needs 0.072 um of spacing, so no wide shape fits in the gap.
M7 power is therefore single 0.032 um wires on free tracks, used as stubs between V6 cuts on an M6 strap or bank pin and V7 cuts in an M8 strap of the same net (M6 and M8 both run east to west).
For the same reason M7 clock wires use the default rule, and a double-spacing rule is never applied on M7.
Static IR drop is shared as 0.8% in the bank and 1.2% at the top, with each SRAM at 3 mW (see IR drop).

``core_clk`` enters the west edge on the spine's centre line.
A buffered trunk on M6 runs to the middle of the spine, and an H-tree on M6 and M7 reaches the eight bank clock pins (at the middle of each port edge) and the port column.
The port column has three nodes of the H-tree, on the spine's centre line and at the middle of each bank row, because its port registers spread over the whole height.
A clock gate whose registers spread over more than 80 um is copied, one copy for each half of its registers in turn, so that no gate's subtree is much deeper than the others.
In the bank the tree runs on M5 and M6 down to the leaf buffers, and the SRAM clock pins are sinks of the register tree.
Clock nets above the leaf buffers stay on these layers except for pin access.
The bank's tree buffers keep four sites on each side from other cells, so that the via stacks from neighbouring buffers' pins up to M5 each find room.
``reg_clk`` follows the same layer rule.
The target is 420 ps of insertion delay at SS (limit 595 ps) and 60 ps of skew across the hierarchy (limit 100 ps).

Every cell with four or more signal inputs, and every clock gate, gets one site of padding on each side.
The padding list, the clock layer rule and the reserved tracks are each derived by script from the kit's files, and each level reports clock trunk segments on lower layers, padding violations and wires on reserved tracks, all three zero.

Budgets derived
---------------

Figures below come from the kit's slow-corner LVT Liberty and the platform's layer resistance and capacitance, and are estimates until placed timing replaces them.

===============================  ============
Item                             Value at SS
===============================  ============
scan flop clock to output        about 75 ps
scan flop setup                  about 30 ps
repeated wire, per 100 um on M6  about 70 ps
repeated wire, per 100 um on M4  about 80 ps
SRAM clock to output, derated    240 ps
===============================  ============

A register-to-register path in the 1,000 ps cycle, less 30 ps of setup uncertainty and 30 ps of setup and with the 5% late derate, may take (1,000 - 30 - 30) / 1.05 = 895 ps including clock to output.

Hit latency
~~~~~~~~~~~

The table under Hit pipeline and latency gives 8 cycles, one under the limit of 9.
The longest stage is the SRAM read of cycle 4, at about 410 ps (240 ps read, about 100 ps of wire to the return queue near the port edge, then the queue multiplexer and setup), well inside 895 ps.

Tag loop
~~~~~~~~

The loop runs from the clock pin of a set's flops through the set multiplexer, four 24-bit compares, way select, victim choice and count update, back to the same flops.
It is budgeted at 450 ps including clock to output, which leaves 445 ps of the 895 ps for the paths that continue from the tag result in the same cycle (miss-queue write, return-queue reservation, SRAM address register, replay wake-up) and for growth after padding.

Request transport
~~~~~~~~~~~~~~~~~

The path runs from a port's skid register to the far bank's ``req_*`` pins (bank 0 or 4), about 350 um away.
Its budget is 500 ps.

================================  =============
Part                              Estimate (ps)
================================  =============
skid register clock to output     75
hash (two XOR levels)             80
bank select, credit and conflict  70
350 um of repeated wire on M6     245
total                             470
================================  =============

The budget holds on M6 with about 30 ps to spare.
On M4 the wire takes about 280 ps and the total of 505 ps does not hold, so the request lanes to columns 0 and 1 are routed on M6.
If placed timing still fails, the spare latency cycle takes a transport register.

Bank port budgets
~~~~~~~~~~~~~~~~~

For an input with budget D the top may use D and the bank has 1,000 - 30 - D ps.
For an output with budget D the bank has 1,000 - 30 - D ps and the top may use D.

==================================  ===================  ==============================================================================  ==============
Port                                Budget (ps)          Top side                                                                        Bank side (ps)
==================================  ===================  ==============================================================================  ==============
``req_*``                           600                  request transport, 470 estimated, plus 130 for placement                        370 into the input buffer
``ret_pop``                         600                  grant register and its gate with ``ret_valid`` beside the bank (300 ps)         370 to the return-queue pointers
``fill_req_ready``                  650                  arbiter register at the east end of the spine, 320 estimated to the far bank    320
``fill_rsp_*``                      500                  broadcast register at the east end of the spine, 320 estimated to the far bank  470
``core_rst_sync_n``                 500                  second reset stage beside the bank                                              470 for the reset fan-out to about 4,000 flops
core outputs                        700                  far bank to the east end of the spine, about 275 with setup                     270 from the output flops
``reg_ring_*``, ``reg_rst_sync_n``  2,000 (``reg_clk``)  one hop between neighbouring nodes                                              2,970 of the 5,000 ps period
==================================  ===================  ==============================================================================  ==============

The bank's outputs leave flops at its port edge, so they get a 700 ps budget and the bank keeps 270 ps for clock to output and the wire to the pin.
That leaves the top 300 ps between ``ret_valid`` at the pin and ``ret_pop``, for the gate with the grant flop beside the bank.
``fill_req_ready`` comes from the arbiter's registers, and ``req_credit`` is registered in the top before it is spent.

Spine and pin tracks
~~~~~~~~~~~~~~~~~~~~

=============  =================================================================  ============
Group          Composition                                                        Signals
=============  =================================================================  ============
return         2 lanes of 421 bits                                                842
request        2 lanes of 38 bits, a valid and a credit for each bank             92
fill           128 data, 5 entry, a valid and a ``fill_req_ready`` for each bank  149
miss request   8 banks of valid, 24-bit ID and 5-bit entry                        240
register ring  2 links of 42 bits                                                 84
total                                                                             1,407
=============  =================================================================  ============

The total is an upper bound, because the ring links never reach the east end and the worst single cut carries about 1,340.
East-west routing in the spine uses M4 (pitch 0.048 um) and M6 (pitch 0.064 um), 36.5 tracks per um together, or 21.9 signals per um at 60% use.
1,407 signals need 64.3 um, and the 70 um spine gives 1,531.
The spine as built is 72.832 um tall (see Bank and block outline) and gives 1,595.
If the spine's M6 power straps take a pair every 5.4 um (about 15% of M6), the spine still gives 1,433 at 60%, 2% above the need, so the spine's M6 straps must be no denser than that.

At the frozen outline the pins have these tracks on their edges.

===================================  ===========  ====  ======  ============
Edge                                 Length (um)  Pins  Tracks  Use
===================================  ===========  ====  ======  ============
top east, M4                         352.62       916   7,346   12.5%
top west, M4, within the spine       72.83        252   1,517   16.6%
top north, M5, over the port column  78.04        172   1,625   10.6%
bank south, M5                       85.7         734   1,785   41.1%
===================================  ===========  ====  ======  ============

Bank and block outline
~~~~~~~~~~~~~~~~~~~~~~

The six SRAMs of a bank cover 6 x 16.72 x 42.0 = 4,213.4 um².
Each SRAM takes 42.144 um of height, its 42.0 um rounded up to whole rows (0.27 um) and then to the M4 track pitch (0.048 um), so that its pins fall on tracks.
The bank height of 137.16 um (508 rows) holds three of them stacked down from the north edge of its core, a strip of 10.56 um along the port edge for the port logic, and a row of margin at each end, which leaves a core of 506 rows (136.62 um).
With A um² of cells, 52% utilization needs a core of A / 0.52 + 4,213.4 um², so at this height the core width is A / 71.04 + 30.84 um.

=======================  =============  ===============  ===========  ==================================
Case                     Bank (um)      Cell area (um²)  Utilization  Run
=======================  =============  ===============  ===========  ==================================
first cut, estimate      80 x 130       3,000            48.5%
first cut, placed        80 x 130       3,837.7          62.6%        ``bank-place-80x130``
earlier outline, placed  85 x 137.16    3,897.0          52.7%        ``bank-route-second``
frozen outline           85.7 x 137.16  3,897.0          52.0%        cell area of ``bank-route-second``
=======================  =============  ===============  ===========  ==================================

At the cell area of 3,897.0 um² measured after placement on run ``bank-route-second``, the core must be 85.695 um wide, so the bank is set 85.7 um wide, and its core holds 1,587 sites of 0.054 um (85.698 um).
The core is then 11,708.1 um², and the utilization 3,897.0 / (11,708.1 - 4,213.4) = 52.0%.
The cell area at the estimate was 3,000 um², of which about 1,460 um² were to be the 4,000 scan flops, and the first cut of 80 by 130 um was kept only until the measured area set the width.

The block's width and height follow from the bank, the chip's M7 period and the margins.

============================  ==============  ==================================================================
Item                          Value (um)      Derivation
============================  ==============  ==================================================================
bank pitch                    97.536          the largest multiple of 0.192 um within 85.7 + 12, 508 periods
channel                       11.836          97.536 - 85.7
first bank column             2.112           the edge margin of 2 um rounded up to 0.192 um
port column start             380.420         2.112 + 3 x 97.536 + 85.7
bottom bank row               2.700           the edge margin of 2.5 um rounded up to a row
spine                         72.832          70 um planned, grown until the VDD pins of both rows share a pitch
block height                  352.620         2.7 + 2 x 137.16 + 72.832 + 2.5 = 352.352, rounded up to a row
port column setting           76              1.3 x 352.62 - 380.42 - 2 = 75.99
block width                   458.460         380.42 + 76 + 2 = 458.42, rounded up to a site
============================  ==============  ==================================================================

The spine grows because the bottom row is mirrored, so its M6 supply pins run the other way, and at 72.832 um the VDD pins of both rows fall on one pitch of 5.376 um, which lets one set of M8 straps serve all eight banks.
The port column's region is 78.04 um wide, since it takes the east margin and the rounding to the site as well as its setting.
The block is therefore 458.46 x 352.62 um, 1.300 to 1, with a die of 161,662 um².
The runs up to ``bank-route-second`` and ``top-route-second`` used an earlier outline with the bank 85 um wide and the block 460.03 um wide.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

From the west pin the trunk runs 180 um to the centre of the H-tree and a further 173 um (92 + 46 + 35) to a bank clock pin.

================================================  ==============  ============
Part                                              Insertion (ps)  Skew (ps)
================================================  ==============  ============
top trunk and H-tree, 353 um on M6 and M7         200             20
bank tree, one clock gate and four buffer levels  220             30
between the banks and the port column                             10
total                                             420             60
limit                                             595             100
================================================  ==============  ============

The 175 ps of insertion margin covers the 5% derate (21 ps) and the growth of the tree after padding.

IR drop
~~~~~~~

The rail is the kit's slow-corner supply of 0.63 V.

===========================  ============
Item                         Value
===========================  ============
limit, both levels together  2%, 12.6 mV
bank share                   0.8%, 5.04 mV
top share                    1.2%, 7.56 mV
one SRAM at full load        3 mW, 4.76 mA
six SRAMs of a bank          28.6 mA
48 SRAMs of the block        229 mA
one V6 and V7 stack          16.4 ohm (8.2 ohm a cut)
===========================  ============

Each bank's current enters at its M6 pins, which are 0.288 um wide and carry it along the bank at 1.32 ohm/um, so the drop at the top is set mostly by how close to every part of a pin the current arrives from above.
M8 therefore carries VDD and VSS 1.6 um wide over alternate bank pin pairs (the kit asks for two cuts under M8 from 1.805 um up), and every bank pin gets a stub on every fourth free M7 track.
A stub is stacked where the pin lies under its own net's strap and otherwise runs north or south to the nearest one, at most one pin pitch (5.376 um), which gives 5,772 stubs for each net of a bank.
The top routes no signal on M7 over the banks, so these stubs take no routing from it.
In the spine and the port column, where the top's own M6 straps lie under the M8 straps, a stack stands on every eighth free track.

SLVT share
~~~~~~~~~~

Flops, clock buffers and most logic are LVT, and SLVT is held to 28% of cells at each level.

======================  =======  ============
Level                   Cells    SLVT at most
======================  =======  ============
``pcache_bank``         22,000   6,160
``pcache`` (own cells)  13,000   3,640
whole block             189,000  52,920
======================  =======  ============

Flops and scan chains
~~~~~~~~~~~~~~~~~~~~~

======================  ======  ===================  ==================
Level                   Flops   ``core_clk`` chains  ``reg_clk`` chains
======================  ======  ===================  ==================
``pcache_bank``         6,061   8 of 729 or 730      1 of 209
``pcache`` (own flops)  4,552   8 of 540             1 of 218
whole block             53,040  72                   9
======================  ======  ===================  ==================

The bank's counts are from its trial netlist, in which every flop but the 14 inside ``pcache_sync`` is on a chain, and the stitched bank of run ``top-cts-second`` has the same chains.
The top's counts are those of its stitched placement on run ``top-cts-second``, where the 14 flops inside its own ``pcache_sync`` instances are again the only ones off the chains.
Chains 0 and 4 (729 flops) and chain 8 (209 flops) of a bank invert their data, and the other chains do not.
The top's ports are 81 wide: nine chains for each bank and nine for the top's own flops.

Verification plan
-----------------

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A SystemVerilog reference model is written from this specification and the interface specification before the RTL.
It holds the primitive ring's contents as a fixed function of primitive ID and slot, the lock counts that every wave holds, and every outstanding request.
Every return must match one outstanding request by wave, primitive and slot, carry that primitive's line and the request's flags, and arrive once.
Because the order of requests within a bank is free, the model accepts any order that the interface specification allows.

The self-checking testbench drives the top with a launcher that keeps the four launcher rules and with a primitive ring that answers each fetch with 24 beats after a random delay.
Each run is selected by a plusarg and ends by reading every counter over the register ring and checking those that do not depend on the bank's free choices (requests, returns, errors and dropped beats).
The bank is tested where it stands, in the top's testbench.

======================  ==================
Run                     Traffic and checks
======================  ==================
``+test=workload``      sustained two requests a cycle over a working set that fits after warm-up, with locks, releases and plain reads. Prints ``FIGURE return_gbps`` (steady-state peak, 768 expected) and gives the activity for power.
``+test=latency``       single hits on idle banks and ports, from both ports to every bank. Prints ``FIGURE hit_latency_cycles`` (8, limit 9). After a core reset, reads of a held primitive against a fill take at most 9 cycles, and a stream of one read in two cycles through a fill is back at 8 cycles once the fill writes are past.
``+test=locks``         lock and release sequences, all four ways of a set locked, counts up to 63 and a lock at 63. No locked entry is evicted, a fully locked set stalls its misses and resumes after a release. After a core reset, a lock waiting at count 63 holds up no miss and no lock hit of another primitive of its set, and 2 to 11 locks waiting at count 63 all return, in the order that they reached the bank, while a stream of new locks of their primitive comes in step with its releases. With 1, 3 and 5 locks waiting at count 63 and a new lock of their primitive one or two cycles after each release, the waiting locks return after the first releases and ahead of every new lock. A lock of P at count 63 that waits behind a request for a way, with P in each of a bank's 32 entries in turn, leaves P's way free to be evicted once every lock is released.
``+test=replay``        fill waiters that overtake victim waiters, victim waiters in age order, lock hits behind victim waiters, and every counterexample of the protocol models.
``+test=conflict``      both ports aimed at one bank while fills and replays take its pipeline and its credits run out. Every request returns once.
``+test=invalidate``    invalidates during traffic with fills outstanding, back to back. Only free ways are removed and no line of another primitive is returned.
``+test=core_reset``    core reset alone in mid-traffic, between a fetch and its answer and within an answer, and a request in the first cycle after reset. Ports are closed during reset, the register ring runs on, and no action starts.
``+test=reg_reset``     register-ring reset alone in mid-traffic and mid-word, and a word in the first cycle after ``reg_ring_in_ready`` rises. Core traffic is undisturbed and no action starts.
``+test=ring``          reads and writes at every hop, unused addresses, hop 9 and above, back-to-back clears and invalidates, and a second write while busy. Checks the ten-cycle transit and that each action runs the stated number of times.
``+test=errors``        releases that miss, hit a fetch or hit count zero, also with the miss queue full, and beats for entries that are not waiting. Checks error lines, ``ERROR_COUNT``, ``DROP_COUNT`` and that a dropped beat returns nothing.
``+test=backpressure``  ``prim_req_ready`` held low for long stretches, return queues and credits filled, and requests held against a low ready. Nothing is lost or duplicated. After a core reset, with ``prim_req_ready`` high one cycle in 24 or at random in 30% of cycles, every bank with a fetch waiting is served in turn.
``+test=rule_break``    one wave locks five primitives of one set, and plain reads of lockless waves are left out of launcher rule 3. The run passes when the stall is seen and no return is lost or corrupted.
======================  ==================

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are run by ``make model`` with rumur, and the model notes in ``model/`` give their sizes, run times and what they leave out.
The message model covers waves, one bank set and the primitive ring, and treats any message that a state does not expect as an error.
The pipeline model steps the bank cycle by cycle through its input buffer, tag stage, miss queue, replay selection, fill writes and return queue, with only the stalls and bypasses stated here.
Both run at one set of two ways with three primitives and a lock limit of 2, with launcher rules 3 and 4 scaled to those sizes.
They check that a locked or referenced entry is never evicted, that every line carries its own primitive's data, that every request returns once, and that every wave drains once new work stops, while the launcher keeps its rules.
The pipeline model also checks that the count waiters of one entry take the count in the order that their requests reached the bank, and that no lock takes the count while a lock of its primitive that reached the bank earlier waits for it.
Resets, the hash, more than one bank and the register ring are not modelled, and starvation cannot be stated in rumur, so the starvation case is left to the testbench.

The models settled these points, which the sections above state:

* Launcher rule 3 counts every primitive held or requested by a wave that has not launched.
  A weaker wording, which counted only the requests of waves holding no lock on the primitive, still deadlocked: a wave holding C and reading A, and a second wave locking B and A, each waited on the other.
* Launcher rule 4 counts the locks held or requested by waves that have not launched.
* Only fill and count waiters protect an entry from eviction, and every pending entry always has a fill waiter, so the victim rule alone keeps an invalidate off pending entries.
* A replaying fill or count waiter is never held back by victim waiters, even when it raises a count, and one whose replay would pass the lock limit stays a count waiter of its entry.
* When the head of a set's victim FIFO leaves, the next waiter retries without waiting for another change.
* Only the first count waiter of an entry is made ready by a release, and the next is made ready as soon as the first takes the count with room left, because a second release may have come while the first waited.
* A lock that hits an entry with count waiters joins them whatever the count, because otherwise a new lock takes the count that a release frees before the first count waiter replays.

Each model's counterexample with a rule switched off is a ``make model`` target that must find it, and the testbench run ``+test=rule_break`` repeats the first one on the block.

Sign-off
~~~~~~~~

Sign-off is the ``signoff`` command, run first on ``signoff/pcache_bank.toml`` and then on ``signoff/pcache.toml``, each including its locked limits file.
CI runs ``signoff run --only lock,design,bench`` and ``signoff run --early`` on each level.
The project's own scripts cover the rest.

==========================================  ==============  ============
Script                                      Level           Pass
==========================================  ==============  ============
scan shift simulation                       both            on the final database, a pattern passes through every chain with the expected inversion and every flop in its stitched place
four-state simulation after reset (Icarus)  top             no control output is unknown after reset
flat timing                                 top with banks  setup and hold met in both modes at SS and FF, with each level's netlist and parasitics
utilization                                 bank            52% at RTL freeze, by the definition under Floorplan
clock skew                                  flat            at most 100 ps across the hierarchy
insertion delay                             flat            at most 595 ps at SS
channel widths                              top             at most 12 um, with no cells
SLVT share                                  each level      at most 28% of cells
clock trunk layers                          each level      zero segments below M6 (top) or M5 (bank) above the leaf buffers
padding                                     each level      zero violations
reserved M7 tracks                          top             zero shapes on reserved tracks
==========================================  ==============  ============
