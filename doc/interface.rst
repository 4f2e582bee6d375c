Interface specification
=======================

worsted-pcache holds the attribute lines of recently launched primitives for one shader engine.
The wave launcher sends up to two attribute requests per core cycle, each naming a wave, a primitive and an attribute slot.
The block answers every request with exactly one 384-bit line on one of two return ports, which feed the interpolators.
A primitive that is not held is fetched whole over the primitive ring.
Waves lock the primitives that they will read and release them when they have run, so a locked primitive stays in the block.
Configuration and event counters are reached over a daisy-chained register ring on its own clock.

This document states what is seen at the ports and registers of the top level ``pcache``.
The internal organisation (eight banks, pipelines, floorplan) is described in the block specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Signal
     - Frequency
     - Use
   * - ``core_clk``
     - 1.0 GHz
     - every port except the register ring
   * - ``reg_clk``
     - 200 MHz
     - the register ring (``reg_ring_*``), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous, active low
     - resets the core domain (tag stores, queues, pipelines, counters, request and return ports)
   * - ``reg_rst_n``
     - asynchronous, active low
     - resets the register ring (configuration, ring words in flight)

Both resets are synchronized inside the block.
A reset must be held low for at least four cycles of its own clock, with the clock running.
Internal reset starts within six cycles of the falling edge and ends within eight cycles of the rising edge.
A port's ready output (``req0_ready``, ``req1_ready``, ``prim_rsp_ready``, ``reg_ring_in_ready``) is low while the logic behind it is in reset and rises in the first cycle in which a transfer can be taken.
A transfer is accepted only when the ready output is high, so no port takes a transfer while the logic behind it is in reset.

In scan shift mode both clocks run at 100 MHz and ``scan_en`` is high.
In functional mode ``scan_en`` must be low.

Ports
-----

Bit widths are given where they are not 1.
Port delays are against the clock edge at the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 28 7 9 10 46

   * - Port
     - Dir
     - Edge
     - Budget
     - Function
   * - ``core_clk``, ``reg_clk``
     - in
     - west
     -
     - clocks
   * - ``core_rst_n``, ``reg_rst_n``
     - in
     - west
     -
     - asynchronous resets, active low
   * - ``reg_ring_in_valid``, ``reg_ring_in_write``, ``reg_ring_in_hop[3:0]``, ``reg_ring_in_addr[3:0]``, ``reg_ring_in_data[31:0]``
     - in
     - west
     - 2.0 ns
     - register ring word into the block
   * - ``reg_ring_in_ready``
     - out
     - west
     - 2.0 ns
     - high once the register ring is out of reset
   * - ``reg_ring_out_valid``, ``reg_ring_out_write``, ``reg_ring_out_hop[3:0]``, ``reg_ring_out_addr[3:0]``, ``reg_ring_out_data[31:0]``
     - out
     - west
     - 2.0 ns
     - register ring word out of the block
   * - ``scan_en``, ``scan_in[N-1:0]``
     - in
     - west
     - shift only
     - scan enable and chain inputs (N is given in the block specification)
   * - ``scan_out[N-1:0]``
     - out
     - west
     - shift only
     - chain outputs
   * - ``req0_valid``, ``req0_wave[5:0]``, ``req0_prim[23:0]``, ``req0_slot[2:0]``, ``req0_lock``, ``req0_release``
     - in
     - east
     - 400 ps
     - request port 0
   * - ``req0_ready``
     - out
     - east
     - 450 ps
     - request port 0 can take a request (registered)
   * - ``req1_*``
     - in, out
     - east
     - as port 0
     - request port 1, identical to port 0
   * - ``ret0_valid``, ``ret0_wave[5:0]``, ``ret0_prim[23:0]``, ``ret0_slot[2:0]``, ``ret0_lock``, ``ret0_release``, ``ret0_error``, ``ret0_data[383:0]``
     - out
     - east
     - 450 ps
     - return port 0
   * - ``ret1_*``
     - out
     - east
     - 450 ps
     - return port 1, identical to port 0
   * - ``prim_req_valid``, ``prim_req_id[23:0]``, ``prim_req_tag[7:0]``
     - out
     - north
     - 550 ps
     - fetch request to the primitive ring
   * - ``prim_req_ready``
     - in
     - north
     - 500 ps
     - the primitive ring takes the request
   * - ``prim_rsp_valid``, ``prim_rsp_tag[7:0]``, ``prim_rsp_data[127:0]``
     - in
     - north
     - 500 ps
     - one beat of a fetched primitive
   * - ``prim_rsp_ready``
     - out
     - north
     - 550 ps
     - the block takes response beats (low only in core reset)

Requests
--------

A request is transferred on a port in a ``core_clk`` cycle in which ``reqK_valid`` and ``reqK_ready`` are both high.
Its fields are read only in that cycle.
Both ports can transfer in the same cycle, and they are equivalent.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``wave``
     - wave identifier, returned unchanged
   * - ``prim``
     - 24-bit primitive identifier
   * - ``slot``
     - attribute slot 0 to 7 of the primitive
   * - ``lock``, ``release``
     - lock alone raises the primitive's lock count, release alone lowers it, both or neither make a plain read

Every request returns the primitive's line for its slot.
A lock raises the count after the access and a release lowers it after the access.

The primitive selects one of eight banks and one of eight sets within that bank by a published hash, where ``p`` is ``prim``:

.. code-block:: text

   bank = p[2:0] ^ p[8:6] ^ p[14:12] ^ p[20:18]
   set  = p[5:3] ^ p[11:9] ^ p[17:15] ^ p[23:21]

Each set holds four primitives.
A held primitive has a lock count from 0 to 63.
A primitive whose count is above zero is never evicted.

Launcher rules
~~~~~~~~~~~~~~

The block completes every request only if the launcher keeps these four rules.
A wave is launched once all of its requests have returned, and a launched wave sends only releases.
A request is outstanding from its transfer until its line is returned.

1. At most 32 lock or plain requests are outstanding on both ports together.
   Release requests are not counted.
2. A wave releases a primitive only after all of its earlier requests to that primitive have returned, and only if it holds a lock on it.
3. In any one set of any one bank, the waves that have not launched hold or request at most four distinct primitives together.
   A wave is checked against this rule, over its whole list of requests, before its first request is sent.
   A launched wave releases its locks without waiting on the block.
4. The waves that have not launched hold or request at most 63 locks in total on any one primitive.

If a rule is broken, the block can stall.
It never loses, duplicates or corrupts a return because of it.

Returns
-------

A return port carries one line in each cycle in which ``retK_valid`` is high.
The return ports have no ready, so the interpolators must take every line.
Either port can carry any line, and both can carry lines in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``wave``, ``prim``, ``slot``, ``lock``, ``release``
     - the request's fields
   * - ``error``
     - the request was a protocol error, described below
   * - ``data``
     - the 384-bit line, or zero when ``error`` is high

Lines are returned in no fixed order, even among the requests of one wave.
The interpolators match lines by wave, primitive and slot.

A request that hits a held primitive, on a bank and port that are otherwise idle, returns 8 core cycles after its transfer.
The limit is 9 cycles.
With requests spread evenly over the banks and every request hitting, the block returns two lines in every cycle (768 Gb/s).

Protocol errors
~~~~~~~~~~~~~~~

A release (release without lock) is an error if the primitive is not held, is still being fetched, or has a count of zero.
The error line has ``error`` high and data zero.
An error changes no state, and it is counted in the bank's ``ERROR_COUNT``.
A release never waits behind other requests.

Primitive ring
--------------

The block fetches a primitive with one request on ``prim_req_*``.
The request is transferred in a cycle in which ``prim_req_valid`` and ``prim_req_ready`` are both high.
Once ``prim_req_valid`` is high, the block holds it and the request's fields steady until the transfer.

The ring answers each request with exactly 24 beats of 128 bits, each with the request's ``tag``.
The beats of one answer follow each other in slot order, three beats a slot, and no beat of another answer comes between them.
Idle cycles between beats are allowed.
Answers to different requests may come in any order.
Beat ``b`` carries bits ``[128*(b%3)+127 : 128*(b%3)]`` of the line of slot ``b/3``.

``prim_rsp_ready`` is low only while the core domain is in reset.
Otherwise the block takes a beat in every cycle, so the ring never waits on the block.

``core_rst_n`` must also reset the shader engine's primitive ring.
That reset discards every answer that the ring owes the block, so no beat from before a core reset arrives after it.
A beat whose tag names an entry that is not waiting for a fill is dropped, counted in the bank's ``DROP_COUNT``, and causes no return.
An entry waits for a fill from the cycle in which its request leaves its bank, which can be before it shows on ``prim_req_*``, until its last beat.
A beat with the tag of such an entry that is not part of its answer is forbidden.

The tag is ``{bank[2:0], entry[4:0]}``.
Its value is otherwise of no concern to the ring.

Outcomes of requests that meet
------------------------------

The block processes the requests to one bank one at a time, in an order that it chooses.
Each outcome below follows from that order.
Where the order between two requests is free, either result is correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - both ports, one bank, one cycle
     - both requests are processed, one after the other. When both ports want one bank, the port that lost the last such conflict goes first. Port 0 wins the first conflict after a core reset, and the last conflict is counted over all banks. The order of their returns is free.
   * - back-to-back requests to one set
     - the second request sees every state change made by the first (for example the count raised by a lock).
   * - lock and release of one primitive by different waves
     - the order is free. The count after both is the same.
   * - lock and release of one primitive by one wave
     - ordered by launcher rule 2.
   * - miss on a primitive that is being fetched
     - the request waits for that fetch. No second ring request is made.
   * - two misses in one set with one free way
     - the first in the bank's order takes the way. The second waits for a way.
   * - miss in a set with no free way
     - a way is free if it holds no primitive, or holds one with count zero for which no request waits. Without one, the request waits, and requests wait for ways in the order that they reached the bank.
   * - lock that hits in a set where a request waits for a way
     - the lock waits behind that request, so that locks cannot keep the set full. Plain reads and releases that hit go ahead. The waiting lock does not keep its primitive held, so the primitive can be evicted and is then fetched again when the lock proceeds.
   * - lock that would raise a count above 63
     - the request waits until a release lowers the count. Locks that wait for the count of one primitive proceed in the order that they reached the bank, and a later lock of that primitive waits behind them even when a release has lowered the count.
   * - fill of a primitive against reads of others
     - reads of held primitives go ahead, delayed by at most one cycle per fill write.
   * - waiting request against a new request
     - a request that has waited and can now proceed goes before every new request that reaches its bank two or more cycles after the operation that let it proceed. At most two new requests go between. On an otherwise idle bank a request reaches its bank one cycle after its transfer, and the operation that lets a waiting request proceed is two cycles after the transfer of a release, or four cycles after the last beat of a fill.
   * - invalidate during traffic
     - the invalidate removes every held primitive with count zero and no waiting request, and leaves every other entry alone, including primitives being fetched. A request processed before the invalidate hits. One processed after it misses on a removed primitive and fetches it again. Which requests fall on which side of the invalidate is free.
   * - release of a primitive that is not held, is being fetched, or has count zero
     - protocol error, as above.
   * - ring beat for an entry that is not being fetched
     - dropped and counted.

Register ring
-------------

The register ring is a chain of ten registered stages on ``reg_clk``.
A word is a valid bit and 41 bits of content.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - a word is present
   * - ``write``
     - 1
     - write (1) or read (0)
   * - ``hop``
     - 4
     - number of nodes to pass before the addressed one
   * - ``addr``
     - 4
     - register address within the node
   * - ``data``
     - 32
     - write data, or the read result on the way out

The ring master sends words only while ``reg_ring_in_ready`` is high, and nothing while ``reg_rst_n`` is asserted.
A word that enters in ``reg_clk`` cycle t leaves on ``reg_ring_out_*`` in cycle t + 10, in the order sent.
A node that receives a word with hop zero serves it and passes it on with hop 15.
For a read it replaces the data with the register's value.
For a write it writes the register and passes the data unchanged.
Every other node passes the word with hop reduced by one.
The top node's output register passes the word unchanged, so a word served at hop h leaves with hop 7 + h.
A word sent with hop 9 or more is served by no node.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - hop
     - node
   * - 0
     - top node
   * - 1 to 4
     - banks 0, 1, 2 and 3 (the row above the spine, west to east)
   * - 5 to 8
     - banks 7, 6, 5 and 4 (the row below the spine, east to west)

Reads of an address that a node does not use return zero.
Writes to such an address or to a read-only register are ignored.
Bits that a register's row does not name read as zero, and writes to them are ignored (the top node has no invalidate, so it ignores ``ACTION`` bit 1).

Top node registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 14 48

   * - Addr
     - Register
     - Access
     - Reset
     - Function
   * - 0
     - ``ID``
     - RO
     - 0x50430108
     - block identifier; bits 7:0 give the number of banks
   * - 1
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 2
     - ``CONTROL``
     - RW
     - 1
     - bit 0: count enable for this node's counters
   * - 3
     - ``ACTION``
     - W, RO
     - 0
     - write bit 0 = 1: clear this node's counters. Read bit 0: the clear is busy
   * - 4
     - ``REQUEST_COUNT``
     - RO
     - 0
     - requests transferred on both request ports
   * - 5
     - ``RETURN_COUNT``
     - RO
     - 0
     - lines returned on both return ports
   * - 6
     - ``FETCH_COUNT``
     - RO
     - 0
     - requests transferred on ``prim_req_*``

Bank node registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 14 48

   * - Addr
     - Register
     - Access
     - Reset
     - Function
   * - 0
     - ``ID``
     - RO
     - 0x50420001
     - bank identifier, the same in every bank
   * - 1
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 2
     - ``CONTROL``
     - RW
     - 1
     - bit 0: count enable for this bank's counters
   * - 3
     - ``ACTION``
     - W, RO
     - 0
     - write bit 0 = 1: clear this bank's counters. Write bit 1 = 1: invalidate. Read bits 1:0: the action is busy
   * - 4
     - ``HIT_COUNT``
     - RO
     - 0
     - new requests that found their primitive held and fetched
   * - 5
     - ``MISS_COUNT``
     - RO
     - 0
     - new lock or plain requests that did not
   * - 6
     - ``ERROR_COUNT``
     - RO
     - 0
     - protocol errors
   * - 7
     - ``DROP_COUNT``
     - RO
     - 0
     - dropped ring beats

A request is new when it first reaches its bank, so a request that waits and proceeds later is counted once.
A protocol error is counted only in ``ERROR_COUNT``, never as a hit or a miss.
A lock that hits and then waits behind a request for a way is counted as a hit, and a fetch that it causes later adds no miss, so fetches can outnumber misses.
Counters are 32 bits wide, wrap, and count only while their count enable is set.

``CONTROL``, the counters and the actions live in different clock domains.
A change of ``CONTROL`` takes effect in the core domain within 8 ``reg_clk`` cycles of the write.
A counter read returns a value that the core domain held at most 8 ``reg_clk`` cycles earlier, except that a read entering in the first four cycles after ``reg_ring_in_ready`` rises from a ring reset can return one that it held within 8 ``reg_clk`` cycles of the fall of ``reg_rst_n``.

An action starts when 1 is written to its bit of ``ACTION``.
The action is performed exactly once, and its busy bit reads 1 until it has been performed and the handshake has returned.
A write of 1 while the same action is busy is remembered once, and the action is then performed once more after the first.
Writing 0 has no effect.
The clear sets every counter of the node to zero.
The invalidate removes every entry of the bank that the rule for free ways allows (a primitive with count zero and no waiting request), and no other.

Resets
------

A reset of one domain leaves the other domain running.

A core reset (``core_rst_n``) empties every tag store, queue and pipeline, drops every outstanding request without a return, and sets every core-domain counter to zero.
``req0_ready``, ``req1_ready`` and ``prim_rsp_ready`` are low and ``ret0_valid``, ``ret1_valid`` and ``prim_req_valid`` are low while it lasts.
The register ring keeps running, and ``CONTROL`` keeps its value.
The count enable in the core domain is not reset, so counting follows ``CONTROL`` from the first cycle after a core reset.
The launcher must treat every outstanding request as lost, and the primitive ring is reset with the block.

A register ring reset (``reg_rst_n``) sets ``SCRATCH`` and ``CONTROL`` of every node to their reset values and drops every word in the ring.
``reg_ring_in_ready`` and ``reg_ring_out_valid`` are low while it lasts.
Core traffic continues, and counters keep their values.
The count enable returns to 1 in the core domain within 8 ``reg_clk`` cycles after the ring leaves reset.

A reset of either domain alone never starts an action.
An action that is busy when its node's ring is reset may be performed or not.

Scan
----

Scan is full.
Every flip-flop except those inside the synchronizers (``pcache_sync``) is on a chain, and no chain mixes ``core_clk`` and ``reg_clk`` flip-flops.
Clock gates are transparent while ``scan_en`` is high.
The chain count and lengths are given in the block specification.
The chains invert data an odd or even number of times, as listed there.
