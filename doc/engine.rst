Engine
======

Each of the four engines (``tmu_engine``) owns the lists whose number has bits [1:0] equal to its index. It is a barrel-threaded RV32E processor with ``THREADS`` hardware threads (8 by default, 6 to 12 allowed in the engine and 6 to 8 in the top). Its list unit adds three custom instructions that walk to a list's search queue, compare entries and unlink the match, and a thread-control window in which one store appends the request and another sends the event and releases the thread. A thread holds one request at a time and runs the firmware from word 0 for it. The top dispatcher guarantees that only one thread holds a given list, so threads never share a list and need no locks of their own.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - Core clock and ring clock
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - Synchronous resets, active low, already synchronized to their clocks by the top
   * - ``disp_valid``, ``disp_next``, ``disp_thread``, ``disp_beat``, ``disp_data``
     - in
     - 1, 1, TW, 1, 128
     - Request beat for one thread (see `Requests and threads`_)
   * - ``disp_ready``
     - out
     - 1
     - List clearing is done and halt is clear, so free threads may be given new requests
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 128
     - Events, in the format of the interface specification
   * - ``evt_ready``
     - in
     - 1
     - Event taken when high together with ``evt_valid``
   * - ``rel_valid``, ``rel_next``, ``rel_thread``
     - out
     - 1, 1, TW
     - Release pulse, set for one cycle per finished request
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Ring input on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Ring output, one ``ring_clk`` cycle after the input
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - ``scan_en`` is the test enable of every clock gate. The chains are stitched after synthesis, and ``scan_out`` is tied low in the RTL.

TW is 3 for 6 to 8 threads and 4 for 9 to 12 threads. Every functional input goes straight into a register and every functional output comes from one, with two exceptions: ``evt_ready`` gates the event buffer directly, and the ring node rewrites a byte on its way from ``ring_in_data`` into its ring register (see `Ring node`_).

Requests and threads
--------------------

The top sends a header as one beat and a posting (including arm and clear) as two beats to the same thread in consecutive cycles, both with the same ``disp_next``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Beat
     - Bits
     - Field
   * - First (``disp_beat`` 0)
     - [63:0]
     - Match bits
   * -
     - [71:64]
     - Engine list (bits [9:2] of the list number)
   * -
     - [75:74]
     - Posting operation (0 post, 1 arm, 2 clear, 3 reserved)
   * -
     - [76]
     - Kind, 1 for a posting and 0 for a header
   * -
     - [111:80], [127:112]
     - Message handle and message length of a header, otherwise 0
   * - Second (``disp_beat`` 1)
     - [63:0]
     - Ignore mask
   * -
     - [95:64], [111:96]
     - Buffer handle and receive length

Other bits are ignored. Each thread has a request register and a next-request register, each as wide as a posting (match 64, ignore 64, list 8, operation 2, kind 1, handle 32, length 16 bits). A beat with ``disp_next`` at 0 loads the request register of a parked thread, and the thread starts once the last beat is in. A beat with ``disp_next`` at 1 loads the next-request register. A parked thread whose next-request register fills starts that request in the following cycle. A second beat for a register that is not waiting for one is dropped.

A thread finishes a request with an instruction that sends its event and releases it in the same cycle (S2). If the next-request register is full at that moment, the thread moves it into the request register, keeps running from word 0 and issues the new request's first instruction in its very next turn, and ``rel_next`` is 1. Otherwise the thread parks and ``rel_next`` is 0. The release leaves ``rel_valid`` one cycle later. The event enters the event buffer in the same cycle, so it never leaves the engine after a later event, but it can leave after the release while ``evt_ready`` is low.

The engine never refuses a beat. ``disp_ready`` only tells the top whether it may hand new requests to free threads; hand-overs to threads that hold a lock are taken whatever its value.

Pipeline
--------

A rotation of max(``THREADS``, 8) slots issues one instruction per cycle, from thread n in slot n. A parked thread leaves its slot empty. With fewer than 8 threads the slots without a thread are always empty (6 and 7 with six threads). The stages read thread state through views that cover every thread number of TW bits, and a number without a thread reads as a parked thread with all-zero state, so no read selects a missing element. The pipeline has eight stages, so each instruction has updated its program counter, walk state and register before its thread issues again. There is no forwarding and no interlock.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - Slot and thread select, program counter, instruction-store address
   * - S1
     - Instruction out of the store, register-file read addresses
   * - S2
     - Operands, decode, traps, event and release
   * - S3
     - Arithmetic, branch, free-entry search, list-memory address and write data, pool and overflow-flag update
   * - S4
     - List-memory access (every read and write of the list memories)
   * - S5
     - Memory data, masked compare
   * - S6
     - Result select, walk state and program counter written at the end of the stage
   * - S7
     - Register-file write

The register file is two 64x64 two-port macros (two 128x64 macros above 8 threads). Both are written identically and each serves one read port. Word ``{thread, reg[3:1]}`` holds two registers, and the write mask selects the half by ``reg[0]``. Register x0 reads zero.

An instruction that must send an event is decided in S2. If the event buffer has no free place, the instruction is dropped without any effect and its thread issues it again in its next turn.

Instruction set
---------------

The engine runs RV32E integer instructions without loads and system instructions: ``lui``, ``auipc``, ``jal``, ``jalr``, the six branches, the register-immediate and register-register arithmetic, logic, shift and compare instructions, and ``fence`` as a no-operation. Every encoding of the MISC-MEM opcode, ``fence.i`` and reserved funct3 values included, runs as a no-operation. Program counters are word addresses in the 256-word instruction store, and jump targets wrap at 1 KB. ``auipc`` and the links of ``jal`` and ``jalr`` give byte addresses (word address times 4), as in RV32E. Bits [1:0] of a jump target are ignored.

The three list instructions use the custom-0 opcode (0001011) in the I-type layout.

.. list-table::
   :header-rows: 1
   :widths: 16 8 20 56

   * - Mnemonic
     - funct3
     - Encoding
     - Operation
   * - ``tm.walk``
     - 000
     - ``imm 00000 000 00000 0001011``
     - List-walk. Read the list-head word of the request's list and follow its head pointer to the search queue, or complete arm and clear. Branch if the search queue is empty.
   * - ``tm.match``
     - 001
     - ``imm 00000 001 00000 0001011``
     - Masked compare. Compare the current entry under the ignore mask and fall through on a match. Otherwise branch at the tail of the queue, or follow the next pointer and issue again.
   * - ``tm.unlink``
     - 010
     - ``000000000000 00000 010 00000 0001011``
     - Unlink. Remove the matched entry from the search queue and free it.

The immediate of ``tm.walk`` and ``tm.match`` is a signed byte offset from the instruction to the branch target, and the immediate of ``tm.unlink`` must be 0. The rd and rs1 fields must be 0. Funct3 values 011 to 111 are illegal.

Append and done are ordinary RV32E word stores into the thread-control window of the list unit. The engine has no data memory, so no other store has a target.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 54

   * - Address
     - Instruction
     - Encoding
     - Operation
   * - 0x100
     - ``sw x0, 0x100(x0)``
     - ``10002023``
     - Append. Take an entry from the pool and link it at the tail of the append queue, or record an overflow. The store is issued again until it is done.
   * - 0x104
     - ``sw x0, 0x104(x0)``
     - ``10002223``
     - Done. Send the request's event and release the thread.

A window store must be ``sw`` with base register x0, so that the address is the immediate and S2 can decode it without an address adder. The stored register is ignored and can be any of x0 to x15. A store with another base register, width or address is illegal.

The search queue of a header is the list's posted queue and its append queue is the unexpected queue. For a posting it is the other way round. The list instructions and the window stores take their operands from the thread's request register and walk state, and none of them writes a register.

**tm.walk** with a posting whose operation is arm or clear completes the request by itself. Arm sets the armed bit if the flag is set and sends event 7. Clear sends event 9 if the flag is set and the list is disarmed, and otherwise clears flag and armed bit and sends event 8. Both then release the thread as done does. Operation 3 traps. For every other request, ``tm.walk`` reads the list-head word into the walk state, sets the current entry to the head of the search queue, clears the previous entry, step count, append phase and outcome, and branches to its target if the search queue is empty.

**tm.match** reads the current entry in S4 and compares it in S5. A header compares with ``(header.match ^ entry.match) & ~entry.ignore``, and a posting with ``(entry.match ^ posting.match) & ~posting.ignore``. On a match the entry's data word (handle, length and next pointer) is kept, the outcome becomes matched and the thread goes on to the next instruction. Otherwise the current entry and its whole word become the previous entry. If the entry was the tail of the queue the thread branches to the target, and if not, the next pointer becomes the current entry and the thread issues ``tm.match`` again. An empty search queue branches at once without a memory access.

The masked compare reads its own entry and follows the next pointer in the same turn, because one entry per turn is the only way to fit the head match into 4 turns (list-walk, compare, unlink, done). A separate read instruction would make the head match 5 turns, and a separate pointer step would make every deeper entry cost two turns. Every step returns its entry and next pointer within the thread's own turn.

**tm.unlink** writes, in one S4 access of two different macros, the list-head word with the search queue's head or tail moved past the matched entry and, if the entry had a predecessor, the predecessor's word with its next pointer replaced. It returns the entry to its pool in S3. The list memories have no write mask, which is why the compare keeps the previous entry's whole word.

**Append** (``sw x0, 0x100(x0)``) works in up to three phases, one per turn.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Append queue not empty
     - Append queue empty
   * - 0
     - Take an entry, read the old tail's word
     - Take an entry, write the new entry's word
   * - 1
     - Rewrite the old tail with its next pointer set to the new entry, write the list-head word
     - Write the list-head word, done
   * - 2
     - Write the new entry's word, done
     - Not used

A posting also writes its match bits and ignore mask into the posted match memory in phase 0. If the list's overflow flag is set, or the pool has no free entry, phase 0 takes nothing and writes nothing, sets the flag, clears the armed bit, and sets the outcome to overflow. The store then completes at once.

**Done** (``sw x0, 0x104(x0)``) sends the event for the outcome recorded by the request's earlier instructions and releases the thread. The walk state keeps the previous request's outcome until the next ``tm.walk``, so done traps as an illegal instruction unless the request has written the walk state and recorded an outcome.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Outcome
     - Header event
     - Posting event
   * - Matched
     - 1, header matched
     - 3, posting matched
   * - Stored
     - 2, header stored
     - 4, posting stored
   * - Overflow
     - 5, header overflow
     - 6, posting overflow

The engine puts its local list into event bits [13:6] and leaves bits [5:4] zero for the top to fill in. Handles and lengths come from the request register or, for the matched entry, from the data word kept by ``tm.match``. The entry field is the matched entry or the entry taken by the append.

Memories and words
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Memory
     - Macro
     - Contents
   * - Instruction store
     - 256x32
     - Firmware, written and read over the ring
   * - List heads
     - 256x34
     - One list-head word per list
   * - Posted match
     - 256x128
     - Match bits [63:0] and ignore mask [127:64] of each posted entry
   * - Posted data
     - 256x64
     - Data word of each posted entry
   * - Unexpected
     - 256x128
     - Match bits [63:0] and data word [127:64] of each unexpected entry

Every list memory is single-port and accessed only in S4, so each instruction has the whole port for its cycle.

.. list-table:: List-head word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0], [15:8]
     - Head and tail entry of the posted queue
   * - [16]
     - Posted queue not empty
   * - [24:17], [32:25]
     - Head and tail entry of the unexpected queue
   * - [33]
     - Unexpected queue not empty

.. list-table:: Data word (posted data word, bits [127:64] of an unexpected word)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - Buffer handle (posted) or message handle (unexpected)
   * - [47:32]
     - Receive length (posted) or message length (unexpected)
   * - [55:48]
     - Next entry in the queue
   * - [63:56]
     - 0

A queue ends at the entry equal to the tail field, so the tail's next pointer is never read and no null pointer is needed.

Pools and overflow flags
------------------------

The posted pool and the unexpected pool are 256-bit free bitmaps in flops, all set after a core reset. The append store takes the lowest-numbered free entry with a find-first search and clears its bit in S3, and ``tm.unlink`` sets the bit again in S3. Because only one instruction is in S3 in any cycle, allocation is atomic without locks. Entry numbers are therefore deterministic: a request always gets the lowest free entry of its pool at the time its append reaches S3.

The 256 overflow flags and 256 armed bits are flops, indexed by the engine list. They are read over the ring at 0x0200 to 0x02FF.

Walk state
----------

Each thread keeps its walk state in flops next to its request registers. The request register, the next-request register and the walk state of each thread have a clock gate of their own (``tmu_clock_gate``, test enable ``scan_en``), enabled only in the cycle they are written. The walk state's gate is also enabled during a core reset, which clears the fields that steer the list unit (the two queue-not-empty bits of the list-head word, previous entry valid, step count, append phase and outcome) and leaves the others unchanged.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Field
     - Bits
     - Contents
   * - List-head word
     - 34
     - Read by ``tm.walk``, rewritten by ``tm.unlink`` and the append
   * - Current entry
     - 8
     - Entry that ``tm.match`` reads next, or the matched entry
   * - Previous entry, valid
     - 8, 1
     - Entry before the current one
   * - Previous match bits
     - 64
     - Match bits of the previous entry (unexpected queue) or of the old tail
   * - Previous data
     - 48
     - Handle and length of the previous entry or the old tail
   * - Current data
     - 56
     - Handle, length and next pointer of the matched entry
   * - New entry
     - 8
     - Entry taken by the append
   * - Step count
     - 9
     - Entries examined by ``tm.match``
   * - Append phase
     - 2
     - Phase of the append
   * - Outcome
     - 2
     - None, matched, stored or overflow

Traps
-----

A trap sends an error event (type 15) with the handle and length of the request and the cause in bits [127:120], releases the thread as done does, and sets the thread's sticky trap bit in the status register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cause
     - Condition
   * - 1
     - Illegal instruction: an unknown opcode (0x00000000 included), a reserved funct3 or funct7 field of a listed opcode (the M extension included), a load or system instruction, a store other than the two window stores, custom-0 funct3 011 to 111, a nonzero rd or rs1 field (or immediate of ``tm.unlink``) in a list instruction, a register above x15, or done without an outcome of its own request
   * - 2
     - ``tm.match`` issued after 256 steps of the same request
   * - 3
     - ``tm.walk`` on a posting with the reserved operation 3

A trap after the request's first list write leaves its list writes in place: an appended entry stays in its queue, and an unlinked one stays removed and its entry is free. If the thread's next-request register is full, the thread starts that request as usual after a trap.

Ring node
---------

The node is one register stage on ``ring_clk``. Each byte leaves one cycle after it arrives, possibly rewritten. The engine has no input that tells it its own number, so the node treats node field 1 as itself and renumbers every frame it passes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Node field in
     - Node field out
   * - 1 (this engine)
     - 4
   * - 2, 3, 4
     - 1, 2, 3
   * - 0, 5, 6, 7
     - Unchanged

Engine 0 therefore sees engine k's frames as node k + 1, engine 1 as node k, and so on. After the four engines every field from 1 to 4 has been rotated four times and leaves the last engine as it entered the first, so the top needs no correction. A write to node 7 is performed by every engine, and each ORs its own status bits into byte 11.

The rewrite of byte 0 sits between ``ring_in_data`` and the ring register, as a one-byte multiplexer behind a 3-bit compare. This is a deliberate exception to the rule that a functional engine input goes straight into a register. It was chosen because the engine has no input that gives its own number, and it is harmless on the 10 ns ring clock. The engine constraints give the ring inputs an input delay of 6.5 ns (see :doc:`constraints`, Engine budgets), which leaves about 3.5 ns for a few gate delays.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Address
     - Access
     - Clock
     - Contents
   * - 0x0000 to 0x00FF
     - R, W
     - Core
     - Instruction store word. Writes are refused unless the engine is halted. A read while threads run takes the store's port for one cycle, and the thread of that slot issues its instruction one turn later.
   * - 0x0100
     - R, W
     - Ring
     - Bit 0 halt, set by a ring reset
   * - 0x0101
     - R, W1C
     - Core
     - Bit 0 halted, bit 1 list clearing done, bits [8 + THREADS - 1:8] thread trap bits ([15:8] at eight threads), other bits 0
   * - 0x0200 to 0x02FF
     - R
     - Core
     - Bit 0 overflow flag, bit 1 armed bit of engine list n. Writes are refused.

Other addresses are refused. The node captures the address from bytes 1 and 2 and the write data from bytes 3 to 6. The control register is handled on the ring clock, and is decoded from the frame's own bytes. A core-clock register is reached through a two-phase handshake: ``access_request`` and ``access_acknowledge`` carry phases, each through a ``tmu_sync`` synchronizer. The address, write data and direction are held stable while an access is outstanding, and the read data and refusal from the core's answer to the next access, so they cross without synchronizers. A read starts its access while byte 3 passes and a write while byte 7 passes, once the address or the write data is complete. The answer must be back, through its synchronizer, by byte 7 (read data) or byte 11 (status); otherwise the frame reports the access refused. An access that finds the core domain in reset is refused at once.

Handshake (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^

Neither side pairs an answer with any access but its own, at any ratio and phase of the two clocks:

* An access toggles the request phase. It is outstanding until the synchronized acknowledge phase equals the request phase again, and no access starts while one is outstanding.
* The core side performs an access when its synchronized request phase differs from its acknowledge phase, and answers by copying the request phase into the acknowledge, with the read data and refusal loaded in the same cycle (a store access two cycles later).
* A frame that ends before the answer comes reports the access refused, but the access stays outstanding until the core answers it, in its own time and with its own address and data. A write refused in this way takes effect later, once, with its own data.
* The address, data and direction registers change only while no access is outstanding. A frame that starts while one is captures none of them, and its accesses to core-clock registers are refused. Its access to the control register is served as usual.
* During a core reset the core side copies the request phase into the acknowledge every cycle. An outstanding access is therefore answered as refused, and is not performed. A write that the core performed before the reset has taken effect once.
* A ring reset clears the request phase only while the synchronized ``core_running`` is low, since a core that runs may already act on an outstanding access. The core reset must not end during a ring reset or shortly after it (see :doc:`integration`, Resets); otherwise the cleared phase can reach a core that has just left reset, which then performs the held access once more.

How slow a core clock the node serves depends on how fast the answer comes back. At 937.5 MHz every access is performed, as in release 1.0, with the same frame format and timing at the ring ports. With a slower core clock more answers miss their byte, and those accesses are refused. No access is performed with another access's address, data or word. The sweep of ``make bench-slow-core`` gives the figures (see :doc:`verification`, Slow-core sweep).

Release 1.0's handshake was four-phase. It dropped an unanswered request at the end of its frame and counted an acknowledge only after it had seen it low once after the request rose. With a core clock slower than about 14 ns, a late acknowledge of the dropped request could still answer the next one, and the slow-core run saw reads performed with the word of the read before at core clock periods from 26.4 to 36 ns. Release 1.1 fixes it by ECO (see :doc:`eco`).

Halt
----

Halt (ring clock) is synchronized into the core clock. While it is set, ``disp_ready`` is low, but the threads keep running the requests they hold and any request handed over to them. The engine is halted (status bit 0) when halt is set, no thread is running, no next-request register is full or half-written, and no request beat is in the input register. After halt is cleared, free threads are offered to the top again through ``disp_ready``.

Reset and list clearing
-----------------------

A core reset parks every thread, empties the request registers, the event buffer and the pools, clears every overflow flag, armed bit and trap bit, and clears the steering fields of every walk state (see `Walk state`_). The engine then writes all 256 list-head words as empty, one per cycle, and sets clearing done (status bit 1) after 256 cycles. ``disp_ready`` rises in the next cycle if halt is clear. A ring reset sets halt and drops the frame in flight but leaves the core clock domain alone.

Firmware
--------

The firmware is ``fw/engine.s``, turned into ``fw/engine.hex`` by ``fw/assemble.py``. The image has a header line and then one word per line in hexadecimal, starting at word 0, and is written to the instruction store over the ring while the engine is halted.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Word
     - Instruction
     - Role
   * - 0
     - ``tm.walk store``
     - Read the list, or complete arm and clear
   * - 1
     - ``tm.match store``
     - Search the queue
   * - 2
     - ``tm.unlink``
     - Remove the match
   * - 3
     - ``sw x0, 0x104(x0)``
     - Matched event, release
   * - 4
     - ``sw x0, 0x100(x0)``
     - Store the request, or overflow
   * - 5
     - ``sw x0, 0x104(x0)``
     - Stored or overflow event, release

The assembler takes the three list mnemonics and standard ``sw`` syntax, and it rejects a store that is not one of the two window stores.

The number of turns a request takes follows from these definitions. A turn is one instruction, so a request of n turns holds its thread for 8n cycles with 6 to 8 threads and ``THREADS`` times n cycles above 8. Here m is the number of entries that ``tm.match`` examines.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Request
     - Turns
   * - Header or posting that matches the head of its search queue
     - 4
   * - Header or posting that matches the m-th entry
     - 3 + m
   * - Request stored in an empty append queue, search queue empty
     - 4
   * - Request stored in a non-empty append queue, search queue empty
     - 5
   * - Request stored after m entries did not match
     - 4 + m or 5 + m
   * - Overflow, search queue empty or m entries searched
     - 3 or 3 + m
   * - Arm, clear, reserved operation
     - 1

Throughput
----------

Each thread issues at most one instruction per rotation of 8 slots, so 8 threads can fill every slot. The required rate is one header every 3 cycles, with one posting per header and lists spread evenly, which gives each engine one header and one posting every 12 cycles. A header that matches at the head takes 4 turns and a posting appended to a posted queue takes at most 5, so the pair needs 9 of the 12 issue slots. The other three slots absorb the cycles a thread spends parked between a release and the top's next hand-over. A thread with a full next-request register loses no slot at a release.

With 6 threads the rotation keeps its 8 slots, so the threads fill at most 12 of every 16. The required rate is then one header every 4 cycles, and the same pair needs 9 of those 16 slots.
