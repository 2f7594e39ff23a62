Interface
=========

Congleton-TMU matches MPI message headers from the packet parser against the receives that the host has posted, and each new posting against the messages that arrived unexpected. It has three 128-bit valid/ready ports on the core clock, an 8-bit configuration ring on its own clock, and scan. This page gives what you see at the ports and registers. The internal structure is described in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 937.5 MHz (1066.7 ps)
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous to ``ring_clk``
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 1, 128
     - Message headers from the packet parser
   * - ``hdr_ready``
     - out
     - 1
     - Header port can accept
   * - ``post_valid``, ``post_data``
     - in
     - 1, 128
     - Postings and list commands from the host, two beats each
   * - ``post_ready``
     - out
     - 1
     - Posting port can accept
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 128
     - Events to host DMA
   * - ``evt_ready``
     - in
     - 1
     - Host DMA can accept
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Configuration ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Configuration ring output, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - Scan chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``

Every functional input is sampled by a register at the port and every functional output comes from one. A transfer on a valid/ready port happens at a rising edge of ``clk`` where both valid and ready are high. A source must not wait for ready before it raises valid, and it must hold valid and data unchanged until the transfer. The block follows the same rule on the event port. Ready may fall without a transfer.

Lists and queues
----------------

The block holds 1,024 lists, numbered by a 10-bit list number. Bits [1:0] of the list number select one of four engines, and bits [9:2] select one of the engine's 256 lists. Every list has two queues in arrival order: the posted queue (receives that no message has matched yet) and the unexpected queue (messages that no receive has matched yet). At most one of them is non-empty in normal use, but the block does not rely on that.

Each engine has a pool of 256 posted entries and a pool of 256 unexpected entries, shared by its 256 lists. Each list also has an overflow flag and an armed bit, both clear after a core reset.

A header matches a posted entry when ``(header.match ^ entry.match) & ~entry.ignore`` is zero. A posting matches an unexpected entry when ``(entry.match ^ posting.match) & ~posting.ignore`` is zero. The ignore mask is always the receive's.

Request formats
---------------

A header is one beat on ``hdr_data``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - match
     - Match bits (tag, source and communicator as packed by the parser)
   * - [73:64]
     - list
     - List number
   * - [79:74]
     - reserved
     - Ignored
   * - [111:80]
     - message handle
     - Identifies the message's payload in the NIC
   * - [127:112]
     - message length
     - Returned in the event

Every request on the posting port is two beats, a first beat and a second beat, marked by bit 127.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - First beat [63:0]
     - match
     - Match bits of the receive
   * - First beat [73:64]
     - list
     - List number
   * - First beat [75:74]
     - operation
     - 0 post a receive, 1 arm, 2 clear, 3 reserved
   * - First beat [126:76]
     - reserved
     - Ignored
   * - First beat [127]
     - beat
     - 0
   * - Second beat [63:0]
     - ignore
     - Ignore mask of the receive (1 ignores the bit)
   * - Second beat [95:64]
     - buffer handle
     - Identifies the receive buffer
   * - Second beat [111:96]
     - receive length
     - Returned in the event
   * - Second beat [126:112]
     - reserved
     - Ignored
   * - Second beat [127]
     - beat
     - 1

The second beat of an arm or clear carries no fields, but it must still be sent. A second beat that arrives with no first beat before it is discarded, and so is a first beat that is followed by another first beat (the older one is dropped). Both set sticky bits in the top status register. This lets the posting port realign itself after a core reset that cut a posting in half.

Event format
------------

Every accepted request produces exactly one event. Fields that the event type does not use are zero.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - See the next table
   * - [13:4]
     - list
     - List number of the request
   * - [15:14]
     - reserved
     - 0
   * - [47:16]
     - message handle
     - Header's handle, or the matched unexpected entry's
   * - [79:48]
     - buffer handle
     - Posting's handle, or the matched posted entry's
   * - [95:80]
     - message length
     - Header's length, or the matched unexpected entry's
   * - [111:96]
     - receive length
     - Posting's length, or the matched posted entry's
   * - [119:112]
     - entry
     - Pool entry that was matched or used
   * - [127:120]
     - cause
     - Trap cause, for an error event

An overflowed header has its own layout, because the host needs its match bits to finish the match in software: [47:16] message handle, [63:48] message length, [127:64] match bits.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Type
     - Name
     - Meaning and fields
   * - 1
     - header matched
     - The header matched a posted receive, which is removed. Message handle and length from the header, buffer handle, receive length and entry from the receive.
   * - 2
     - header stored
     - The header was appended to the list's unexpected queue. Message handle, message length and entry.
   * - 3
     - posting matched
     - The posting matched an unexpected message, which is removed. Message handle, length and entry from the message, buffer handle and receive length from the posting.
   * - 4
     - posting stored
     - The receive was appended to the list's posted queue. Buffer handle, receive length and entry.
   * - 5
     - header overflow
     - The header matched nothing and was not stored, because the unexpected pool was full or the list's overflow flag was set. The flag is now set and the list disarmed. Overflow layout.
   * - 6
     - posting overflow
     - The posting matched nothing and was not stored, because the posted pool was full or the flag was set. The flag is now set and the list disarmed. Buffer handle and receive length.
   * - 7
     - armed
     - The list is armed if its flag is set. List only.
   * - 8
     - cleared
     - The flag was armed and is now clear, or was already clear. List only.
   * - 9
     - clear refused
     - The flag is set but the list was disarmed since the last arm, so the flag stays set. List only.
   * - 15
     - error
     - The engine trapped on this request (cause 1 illegal instruction, 2 walk longer than 256 steps, 3 reserved posting operation). The request had no other effect if the trap came before its first list write. A trap after it leaves its list writes in place: an appended entry stays in its queue, and an unlinked one stays removed. Handles and lengths of the request.

Order and collisions
--------------------

Requests are ordered by dispatch, which is the order that defines arrival for the matching rules. Headers are dispatched in header-port order and postings in posting-port order. Between the two ports, requests are dispatched in the order in which they complete at the ports, a posting completing with its second beat. A header that completes in the same cycle as a posting goes first. The wait buffer keeps its last 36 slots for headers. A posting waits at its port while fewer than 38 wait-buffer slots are free, whether or not it would take slots, and headers that complete after it are dispatched ahead of it meanwhile.

For one list, requests take effect in dispatch order, and their events leave the event port in that order. A header searches the posted queue from its oldest entry and takes the first match. A posting searches the unexpected queue the same way. Events of different lists are in no fixed order.

No latency is specified. While the event port is slow, the requests waiting on one list, which run one at a time, can wait far longer than later requests of other lists.

When a list's overflow flag is set, requests on the list still search and match as usual, but a request that matches nothing is not stored and returns an overflow event. A request that is not stored always sets the flag and disarms the list. The host finishes the list in software, and then recovers it in two steps on the posting port:

1. It sends arm, and waits for the armed event.
2. Once its software queues for the list are empty, it sends clear. The flag clears only if no request has gone unstored on the list since the arm. Otherwise the host gets clear refused, takes the overflow events that came in between, and repeats from step 1.

A full pool affects only new entries. A request that matches is never refused.

Configuration ring
------------------

The ring is an 8-bit stream on ``ring_clk``. It enters at ``ring_in``, passes the top's node and then engines 0 to 3, and leaves at ``ring_out`` exactly 6 ``ring_clk`` cycles later. A frame is 12 bytes on 12 consecutive cycles with valid high, and frames are separated by at least one cycle with valid low. Every frame comes back out of ``ring_out``, with the addressed node's answer filled in.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Contents
   * - 0
     - [6:5] command (1 write, 2 read), [2:0] node (0 top, 1 to 4 engines 0 to 3, 7 every engine, for writes only). Other bits 0.
   * - 1, 2
     - Register address, high byte first
   * - 3 to 6
     - Write data, least significant byte first (0 for a read)
   * - 7 to 10
     - Read data, least significant byte first. The host sends 0 and the node fills it in.
   * - 11
     - Status. The host sends 0. Bit 0 is set by a node that performed the access, bit 1 by a node that refused it.

A frame that addresses no node, or a read addressed to node 7, comes back with status 0. A node refuses an access to an address it does not have, a write to the instruction store while its engine is not halted, and an access to a core-clock register while the core domain is in reset. A refused write to a ring-clock register (0x0100 of an engine) or to an address that the node does not have has no effect.

Core-clock registers (0x0001 of the top, 0x0000 to 0x00FF, 0x0101 and 0x0200 to 0x02FF of an engine) are reached across the clocks, and each node has one such access in flight at a time:

* Every access is either performed with its own address, data and word, or refused. No access returns the word of another, and none is performed twice or at another address, at any core clock period and phase between the clocks.
* An access whose answer misses its frame is refused, but it stays in flight until the core domain answers it. A refused write to a core-clock register has therefore taken effect once, with its own data, or not at all; read the register back to know which. A refused read has no effect.
* While an access is in flight, the node refuses every other access to a core-clock register. Its other registers are served as usual.
* At 937.5 MHz every access is answered in its frame and performed. At slower core clocks more of them are refused. In the sweep of run slow-core-3 an engine performed every access at a core clock period of 1.0667 ns and refused every access from 14 ns up, and the top performed every access up to 14 ns and refused every access from 40 ns up (Integration notes, section Release notes).

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Address
     - Access
     - Contents
   * - 0x0000
     - R
     - Identifier 0x544D5530. A write is refused and has no effect.
   * - 0x0001
     - R, W1C
     - [3:0] engine 0 to 3 running (cleared and not halted), [8] a second posting beat without a first was discarded, [9] a first posting beat was replaced by another first beat. Bits 8 and 9 are sticky, and writing 1 clears them.

Engine registers (nodes 1 to 4, writes also node 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Address
     - Access
     - Contents
   * - 0x0000 to 0x00FF
     - R, W
     - Instruction store word. Accepted only while the engine is halted.
   * - 0x0100
     - R, W
     - Control. Bit 0 is halt, set by a ring reset. Other bits read 0, and writes to them have no effect.
   * - 0x0101
     - R, W1C
     - Status. Bit 0 halted (halt set, every thread parked, no request pending), bit 1 list clearing done, [15:8] thread 0 to 7 trapped (sticky, writing 1 clears). Writes to bits 0 and 1 have no effect. Other bits read 0.
   * - 0x0200 to 0x02FF
     - R
     - Overflow state of engine list n (bits [9:2] of the list number): bit 0 flag, bit 1 armed.

The engine starts its program at word 0 when halt is cleared. While halt is set, the engine takes no new requests, but it finishes those it holds and those that are handed over to its threads.

Resets
------

Each clock domain can be reset alone. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - Core (``rst_n``)
     - Empties every list, both pools and every overflow flag and armed bit, and drops every request and event in the block, together with a posting whose first beat was taken, and clears bits 8 and 9 of the top's status register. The instruction store and the ring domain (halt bits and frames in flight) survive. After the reset ends, each engine writes its 256 list-head words (about 260 cycles).
   * - Ring (``ring_rst_n``)
     - Drops any frame in flight and sets every engine's halt bit. Engines finish the requests they hold and then stop taking new ones. The lists, the instruction store and every request and event survive.

``hdr_ready`` and ``post_ready`` fall one cycle before the core logic enters reset, and stay low until every engine has finished clearing its lists and is running. ``evt_valid`` is low from the first reset cycle until the first event after it. The first request sent in the cycle that ready rises is accepted and handled as usual. While any engine is halted, both request ports are not ready.

A ring access to a core-clock register that meets a core reset is refused (status bit 1), and a write may or may not have taken effect, once. Repeat it once the core is running. A ring reset ends 4 ``ring_clk`` cycles after ``ring_rst_n`` rises, which covers the synchronizer. A frame can start in the first cycle after that, and a frame that starts sooner may be dropped. A ring reset does not end an access that is in flight to a running core domain: the core domain performs it once, and it stays in flight, so that the node refuses other core-clock accesses until the core has answered it.

Once the ring has carried an access to a core-clock register, the end of a core reset must keep clear of ring resets: ``rst_n`` must not rise while ``ring_rst_n`` is low, nor within 12 ``ring_clk`` cycles (120 ns) of a ring reset's start or end. Otherwise a ring reset can clear a node's request after the core domain has left reset, and the core domain then performs the access last held in the node once more, or at a partly rewritten address. At power-on no access has been carried yet, and the resets may end in either order.

Throughput
----------

The block has 8 threads per engine. It sustains one header every 3 cycles when every header matches at the head of its list and the host posts one receive per header, with lists spread over all 1,024. The block can also be built with 6 or 7 threads per engine, and the specified rate is then one header every 4 cycles (Specification, section Threads per engine).
