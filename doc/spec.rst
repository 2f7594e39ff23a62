Specification
=============

Congleton-TMU is the tag-matching unit of a 400 Gb/s HPC NIC. It matches each MPI header from the packet parser against the receives that the host has posted, and each new posting against the messages that arrived unexpected, in arrival order on every list. The block is built in ASAP7 at 937.5 MHz as one top level, ``tmu``, which holds four instances of one hardened partition, ``engine`` (module ``tmu_engine``, instances ``u_engine0`` to ``u_engine3``), and the logic that they share. What you see at the ports and registers is specified in :doc:`interface`.

Data flow
---------

A request enters at the header port or the posting port and is registered in that port's input station. The posting station joins the two beats of a posting into one request. The dispatcher takes one request per cycle and looks its 10-bit list number up in the lock table. Bits [1:0] of the list number select the engine that owns the list, and bits [9:2] select one of that engine's 256 lists. If no thread holds the list, the dispatcher picks a free thread of the owning engine round-robin, enters the lock and sends the request to the thread.

The thread runs the matching program. It reads the list-head word, walks the posted queue (for a header) or the unexpected queue (for a posting) from its oldest entry, and compares each entry under the receive's ignore mask. On a match it unlinks the entry and returns it to its pool. Otherwise it appends a header to the unexpected queue or a posting to the posted queue, unless its pool is full or the list's overflow flag is set. The thread then sends exactly one event to the top and releases its lock. The event merger takes the events of the four engines round-robin into the event queue, which drives the event port to host DMA.

::

   hdr_*  --> header station --+
                               +--> dispatcher, lock table, wait buffer --disp_*--> u_engine0 to u_engine3
   post_* --> posting station -+                  ^                                        |
                                                  +------------------rel_*-----------------+

   u_engine0 to u_engine3 --evt_*--> event merger --> event queue --> evt_*

   ring_in_* --> ring master --> u_engine0 --> u_engine1 --> u_engine2 --> u_engine3 --> ring_out_*

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Header input station
     - Registers ``hdr_valid`` and ``hdr_data`` at the pin and drives a registered ``hdr_ready``. Behind the port register a queue of four headers covers the ready's round trip.
   * - Posting input station
     - The same for the posting port. It joins a first beat (bit 127 low) and a second beat (bit 127 high) into one request, discards a second beat that has no first, and drops the older of two first beats. Both discards set sticky bits in the top status register.
   * - Dispatcher
     - Takes one request per cycle in dispatch order, looks it up in the lock table and sends it to a thread, a next-request register, a wait queue or an engine queue. It also serves refills and the engine queues from the wait buffer.
   * - Lock table
     - ``4*THREADS`` entries (32 at eight threads), one per thread, each with a valid bit, the list number, the pending count and the head and tail of a wait queue.
   * - Wait buffer
     - Two ``fakeregfile_128x64`` side by side, 128 slots of 128 bits, with a next-pointer array (7 bits per slot) and a free-slot bitmap in flops. It holds the ``4*THREADS`` wait queues (32 at eight threads) and the four engine queues.
   * - Event merger and event queue
     - Round-robin over the four engines into two ``fakeregfile_128x64`` (128 events), with a registered output.
   * - Ring master
     - The top's node on the configuration ring, the top registers, and the ring loop through the four engines.
   * - Reset synchronizers
     - One per clock domain, behind ``tmu_sync``, with the extra stage described under Resets.

In normal operation most requests find their list free. A header that arrives at ``hdr_data`` is registered at the pin, enters the header station's queue in the next cycle, is looked up in the cycle after that, and sent through the top's output station on ``disp_valid``, ``disp_thread`` and ``disp_data`` with ``disp_next`` low. A posting travels the same way in two beats (``disp_beat``). The lock entry of the chosen thread becomes valid with the request's list and a pending count of 1. When the thread has sent its event, it raises ``rel_valid`` with its thread number. The release reaches the lock entry through the top's input station, the count drops to 0 and the entry is freed, which frees both the list and the thread.

Ordering protocol
-----------------

The ordering protocol keeps the requests of one list in dispatch order while other lists flow past. It consists of the dispatcher, the lock table, the wait buffer with its wait queues and engine queues, the next-request registers in the engines, and the release path. It is model-checked in two Murphi models, one of the messages and one of the lookup and release pipeline cycle by cycle. Their scope, their findings and the decisions that they forced are given in :doc:`protocol`.

Dispatch order
~~~~~~~~~~~~~~

Headers are dispatched in header-port order and postings in posting-port order. Between the two ports, requests are dispatched in the order in which they complete at the ports, a posting completing with its second beat, and a header that completes in the same cycle as a posting goes first. A posting waits in its station while fewer than 38 wait-buffer slots are free, whether or not it would take slots, and headers that complete after it are dispatched ahead of it meanwhile (see Wait buffer and header reserve). The order in which requests are dispatched is the arrival order that the matching rules use. Arm and clear requests come through the posting port and are handled by the top like postings.

Lock table and pending count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry ``engine*THREADS + thread`` of the lock table belongs to that thread. The lookup compares the 10-bit list number with all ``4*THREADS`` entries (32) in one cycle, and the hit feeds the dispatch enable directly, with no register between them. Each entry counts its pending requests, which are the requests sent to its thread that the thread has not yet released. The count is 0, 1 or 2, because a thread holds at most a running request and a next request.

A release decrements the count. The ``rel_next`` bit of the release is for information only, and the lock entry acts on the count alone. A release that crosses a next request on its way to the thread therefore leaves the count at 1, and the lock stays held until that request has been released as well. An entry is freed, with its list and its thread, when a release takes its count to 0 and its wait queue is empty.

A dispatched request R on list L of engine e is placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Action
   * - L held by entry t, count 1, wait queue of t empty
     - Send R to thread t as its next request (``disp_next`` high). The count becomes 2.
   * - L held by entry t, in any other state
     - Append R to the wait queue of t.
   * - L not held, and engine queue e is not empty, or engine e has no free thread or is not running
     - Append R to engine queue e.
   * - L not held, otherwise
     - Pick a free thread t of engine e round-robin, make entry t valid with list L and count 1, and send R (``disp_next`` low).

A request waits in its station while its placement is refused: a header while the wait buffer is full, a posting while fewer than 38 slots are free (see Wait buffer and header reserve). A request also waits while the dispatcher takes a request of the other station, and for a cycle while its engine's dispatch station takes a posting's second beat or a wait-buffer read. Each station's queue of four also holds the requests in flight from its registered port, so while a header arrives every cycle, each cycle that the header at the head of the station waits stalls the header port for one cycle. At lower rates, and at the posting port, the queue covers short waits.

Wait buffer and header reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A header takes one wait-buffer slot and a posting takes two linked slots. All queues are linked lists through the one next-pointer array, so the wait queues and engine queues share the 128 slots. The last 36 slots are kept for headers at every supported thread count, and a posting may take its two slots only while at least 38 slots are free. A burst of postings on one list, which is normal when the host pre-posts receives, therefore fills at most 92 slots. Further postings then wait in their station, and headers for other lists pass them.

Engine queues
~~~~~~~~~~~~~

A request for a list that no thread holds goes to its engine's queue when that engine has no free thread or is not running (halted or clearing its lists), or when the queue is not empty. Later requests for the same engine queue behind it, while requests for the other three engines are dispatched as usual. When engine e has a free thread, the head of engine queue e is served. If its list has been locked in the meantime (by a request that left the same engine queue earlier), the request is moved onto that lock's wait queue by relinking, with no data read, and the next-request rule of the table above applies. Otherwise the request is read from the wait buffer and sent to a free thread of e.

Next-request registers and refill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each thread has a request register and a next-request register in the engine. ``disp_next`` low loads the request register of a parked thread, which starts the request. ``disp_next`` high loads the next-request register. When a thread finishes a request, it sends its event and then releases. If its next-request register is full, it starts that request at once and reports ``rel_next`` high, so no issue slot is lost between the two requests. Otherwise it parks. A parked thread whose next-request register fills starts the request as soon as all of it has arrived.

While an entry's count is 1 and its wait queue is not empty, the top reads the head of the queue and sends it to the thread as its next request, and the count becomes 2. This is the refill. The wait buffer has one read port, which is shared in this order of priority:

#. slow hand-overs whose queue head is a header (one read),
#. refills whose queue head is a header (one read),
#. refills and slow hand-overs whose queue head is a posting (two reads),
#. service of the engine queues.

A header or a posting holds its thread for at least four turns (32 cycles), so a waiting header normally reaches its thread's next-request register before the thread can release again, and the thread goes on without waiting for the top. An arm or a clear takes one turn, so a thread whose next request is one of them releases again about 8 cycles later, and a refill that is still queued by then becomes a slow hand-over (see Hand-over limit).

The read is granted and issued in one cycle, so a refill or hand-over loses no time to the arbiter. The request leaves its queue one cycle later, from the registered grant, which keeps the 128-way next-pointer lookup out of the arbitration cycle. A queue whose head has just been read sits out one grant for this reason. When an engine-queue request is moved onto a held lock's wait queue, the wait queue is marked non-empty in the grant cycle, so the lock is never freed in between, and the pointers move in the next cycle.

Slow hand-over
~~~~~~~~~~~~~~

When a release takes an entry's count to 0 while its wait queue is not empty, the head of the queue is read and sent to the thread as a new request (``disp_next`` low), the count becomes 1 and the lock stays with the thread. This happens only when a refill did not get the read port for the whole of a request, for example a posting behind the header refills of other threads. A waiting header must reach the engine's request register within 8 cycles of its release leaving the engine's release register, wait-buffer read included. An RTL assertion checks this limit on every hand-over of a header. A posting has no such bound, because header refills go ahead of it.

Release meeting a request
~~~~~~~~~~~~~~~~~~~~~~~~~

A release and a newly dispatched request for the same lock entry can meet at the entry in one cycle. The request sees the entry as the release leaves it (a bypass). If the release took the count to 0 and the wait queue is empty, the request is sent to the same thread as a new request and the lock is kept. It travels through the release register, the top input station, the lock entry, the top output station and the engine's request register, which takes four cycles.

Overflow
~~~~~~~~

Each engine keeps an overflow flag and an armed bit for each of its lists. A request that is not stored, because its pool is full or the flag is set, sets the flag, clears the armed bit and returns an overflow event. Requests on a flagged list still search and match. Arm and clear take the list's lock like any other request, so they are ordered with the list's headers and postings, and a request that goes unstored between the arm and the clear makes the clear fail. The host's recovery sequence is given in :doc:`interface`.

Engine partition
----------------

Each engine is a barrel-threaded RV32E pipeline with ``THREADS`` threads (8, see Threads per engine). A fixed rotation of ``max(THREADS, 8)`` slots issues one instruction per cycle from the next thread, and an idle thread leaves its slot empty. Thread switching and round-robin arbitration follow the model of the multithreaded packet engine in NePSim: A Network Processor Simulator with a Power Evaluation Framework (IEEE Micro, 2004). The pipeline has at most eight stages, so an instruction writes back before its thread issues again and needs no forwarding or interlock.

Three custom-0 instructions do the list work: list-walk, masked compare and unlink. The list memories have no write mask, so the walk state keeps the whole word of the previous entry and of the list head, and an append reads the old tail before it rewrites it. The request and next-request registers are as wide as a posting, and with the walk state they are flops, clock-gated per thread. The free entries of each pool are a 256-bit bitmap with a find-first allocator, so one instruction allocates an entry atomically. The 256 overflow flags and armed bits are flops. An illegal instruction, a walk of more than 256 steps or a reserved posting operation traps. The thread then sends an error event, releases its lock, parks and sets its sticky trap bit. The pipeline, the instructions and the program are described in :doc:`engine`.

Each functional engine port is registered inside the engine, with no logic between the pin and its flop beyond the ready gating of the event skid. The scan ports are not registered, so the engines switch between shift and capture in the same cycle as the top.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Engine port
     - Dir
     - Width
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1 each, synchronous, from the top's synchronizers through one register
   * - ``disp_valid``, ``disp_next``, ``disp_thread``, ``disp_beat``, ``disp_data``
     - in
     - 1, 1, 3 (4 above 8 threads), 1, 128
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 128
   * - ``evt_ready``
     - in
     - 1
   * - ``rel_valid``, ``rel_next``, ``rel_thread``
     - out
     - 1, 1, 3 (4 above 8 threads)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 5
   * - ``scan_out``
     - out
     - 5

Memories
--------

The block contains 32 macros of the ASAP7 kit, each behind a ``tmu_sram_*`` or ``tmu_regfile_*`` wrapper. Sizes are from the kit's LEF views. The macros have a typical timing view only, so timing figures that involve them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 22 38 12 10

   * - Use
     - Kit cell (wrapper)
     - Contents
     - Size (um)
     - Count
   * - Instruction store
     - ``fakeram7_256x32`` (``tmu_sram_256x32``)
     - Program, written over the ring while the engine is halted
     - 8.36 x 42.0
     - 4 (1 per engine)
   * - Thread registers A and B
     - ``fakeregfile_64x64`` (``tmu_regfile_64x64``)
     - Word address {thread, reg[3:1]}, the write mask picks the half. Both are written alike, and B is the second read port.
     - 8.36 x 28.0
     - 8 (2 per engine)
   * - Posted match
     - ``fakeram_256x128`` (``tmu_sram_256x128``)
     - Match bits and ignore mask of each posted receive
     - 16.72 x 84.0
     - 4 (1 per engine)
   * - Posted data
     - ``fakeram_256x64`` (``tmu_sram_256x64``)
     - Next pointer, buffer handle and length of each posted receive
     - 16.72 x 42.0
     - 4 (1 per engine)
   * - Unexpected
     - ``fakeram_256x128`` (``tmu_sram_256x128``)
     - Match bits, next pointer, message handle and length of each unexpected message
     - 16.72 x 84.0
     - 4 (1 per engine)
   * - List heads
     - ``fakeram7_256x34`` (``tmu_sram_256x34``)
     - Head, tail and valid bit of both queues for each of 256 lists
     - 8.93 x 42.0
     - 4 (1 per engine)
   * - Wait buffer
     - ``fakeregfile_128x64`` (``tmu_regfile_128x64``)
     - Bits [63:0] and [127:64] of 128 wait-buffer slots
     - 8.36 x 33.6
     - 2 (top)
   * - Event queue
     - ``fakeregfile_128x64`` (``tmu_regfile_128x64``)
     - Bits [63:0] and [127:64] of 128 events
     - 8.36 x 33.6
     - 2 (top)

Above 8 threads the thread registers become ``fakeregfile_128x64`` behind ``tmu_regfile_128x64``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Logic
   * - ``clk``
     - 1066.7 ps (937.5 MHz)
     - 10 ns
     - Stations, dispatcher, lock table, wait buffer, event path, engine pipelines and memories
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - Ring master and the ring node of each engine

``ring_clk`` is asynchronous to ``clk``. Each crossing is a two-flop synchronizer behind ``tmu_sync`` or data held under a synchronized handshake, and each has a bounded delay in the constraints. ``func`` is the main mode. ``shift`` is scan shift, with both clocks at 10 ns. Thread state is clock-gated by ``ICGx*`` cells behind ``tmu_clock_gate``. The uncertainty, derates and port budgets of each mode are given in :doc:`constraints`.

Resets
------

Each clock domain can be reset alone. ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is synchronized into its own domain by ``tmu_sync`` and reaches each engine through one more register. Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. Memory contents are not reset.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Cleared
     - Kept
   * - Core (``rst_n``)
     - Lock table, wait buffer pointers and free bitmap, event queue, thread state, requests and events in flight, a half-received posting, the top status register's sticky bits 8 and 9, and in each engine the list heads, pool bitmaps, overflow flags and armed bits
     - Instruction store, halt bits, ring configuration and frames in flight
   * - Ring (``ring_rst_n``)
     - Frames in flight. The halt bit of each engine is set.
     - Lists, instruction store, requests and events

After a core reset each engine writes its 256 list-head words empty, one per cycle, and clears its pools, flags and armed bits, which takes a little over 256 cycles. ``hdr_ready`` and ``post_ready`` stay low until all four engines are done and running.

No port accepts a transfer while the logic behind it is in reset. To keep this, the core reset passes from its synchronizer through two more register stages. The top logic takes its reset from the first of them, and the engines take theirs through their one register from the synchronizer output, in the same cycle. Each ready register is held in reset while either the synchronizer output or the second stage is asserted, so ready falls one cycle before the logic enters reset and rises one cycle after the logic leaves it. The ring reset is ordered the other way round: the engines leave reset one register after the synchronizer and the top's ring node one register later, so a frame never reaches an engine that is still in reset, and the whole ring takes frames 4 ``ring_clk`` cycles after ``ring_rst_n`` rises. What this looks like at the ports, including the realignment of the posting port after a reset that cut a posting in two, is given in :doc:`interface`.

Scan
----

Scan is full. Each engine has four chains on ``clk`` and one on ``ring_clk``. The top stitches chain k as its own segment k, followed by chain k of engines 0, 1, 2 and 3, from ``scan_in[k]`` to ``scan_out[k]``. The block therefore has five chains, 0 to 3 on ``clk`` and 4 on ``ring_clk``. ``scan_en`` drives the test enable of every clock gate, so gated thread state shifts with the rest. ``scan_en``, ``scan_in`` and ``scan_out`` are timed in ``shift``.

Floorplan
---------

The die is 439.992 x 219.24 um (2:1). From west to east it holds E0, E1, the top column, E2 and E3, with channels of at most 12 um between E0 and E1 and between E2 and E3, and top strips a few um high along the north and south edges. The top column, about 40 um wide, holds the dispatcher and lock table in the middle, the wait buffer on its west side and the event queue on its east side. E0 and E1 are placed at R0 and E2 and E3 at MY, so one outline and one pin order serve all four. Request, event and release pins are on the engine edge that faces the top column, and ring and scan pins are on the north edge. The buses to E0 and E3 cross E1 and E2 on the third of the M6 tracks that the engines leave free, with repeaters in the channels.

Headers enter on the west edge at mid-height, postings and events use the east edge, the ring is on the north edge above the top column, and clocks, resets and scan are on the south edge below it. Engines route on M1 to M6 and the top to M7, and M8 and M9 carry power. The floorplan, pin order and power grid are described in :doc:`floorplan`.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

At 400 Gb/s, 160-byte messages arrive at 312.5 million per second. At 937.5 MHz that is one header every 3 cycles, which sets the clock. With lists spread over all four engines, each engine gets one header per 12 cycles. The sustained workload posts one receive per header, so each engine also gets one posting per 12 cycles. An engine issues one instruction per cycle, which gives 12 issue slots for the pair. A head-match header takes four turns and an appending posting five, and the next-request register loses no slot between requests, so the pair uses 9 of the 12 slots. The remaining quarter is kept for uneven traffic, when the lists of one engine get more than their share of the requests for a while. The workload run prints the measured ``cycles_per_header`` over its steady window. Its sign-off limit is 3.0, for the design's 8 threads. Below 8 threads the target becomes 4.0 (see below), but the sign-off limit stays at 3.0.

Threads per engine
~~~~~~~~~~~~~~~~~~

With 8 threads in an 8-slot rotation, each thread issues once per 8 cycles. A head-match header holds its thread for 32 cycles and an appending posting for 40. At one of each per 12 cycles, (32 + 40) / 12 = 6 of the 8 threads are busy on average, which is the same three quarters as the issue budget. ``THREADS`` may be set from 6 to 12. Below 8 the rotation keeps 8 slots and the idle ones are lost. At 6 threads an engine issues at most 6 instructions in 8 cycles, which leaves no margin at one header per 3 cycles, so the target becomes one header per 4 cycles (9 of 12 usable slots in 16 cycles). Above 8 the rotation grows with the thread count, 64 register words no longer hold 8 words per thread, and both register macros become ``fakeregfile_128x64``. The lock table grows to ``4*THREADS`` entries.

The design has 8 threads per engine, and its target is one header per 3 cycles, which is the sign-off limit. The workload run measures 2.754 cycles per header at 8 threads (run reserve-2). An engine comes to 31,825 cells at 8 threads (run synth-8), a third above the estimate of 24,000 (see Area). About a fifth of those cells are inverters, because every register keeps its polarity and the kit's flip-flops have an inverted output. Release 1.x ran 6 threads, the allowed size nearest the estimate in the first synthesis (27,072 cells at 6 threads and 33,720 at 8), with a target of one header per 4 cycles, against which the workload run measured 3.435 (run signoff-4).

The define ``TMU_THREADS`` in ``rtl/tmu_threads.vh`` sets ``THREADS`` for both levels and for the testbench, because the hardened engine is instantiated without a parameter override and the testbench reads nothing inside the design. The file sets 8. The top supports 6 to 8 threads, since its thread ports are 3 bits wide and the dispatcher's find-first covers 32 entries, and it stops elaboration at any other value.

Wait buffer and event queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wait buffer has 128 slots, the depth of its two register macros. The engines already hold up to two requests per thread, ``8*THREADS`` in all, so the wait buffer takes only what is beyond that. The header reserve keeps 36 slots: one for a header waiting on each lock entry that a thread can hold (``4*THREADS``, 32 at eight threads) and the rest for headers in the engine queues, one per engine at eight threads and three at six. The engine queues have no depth of their own. The other 92 slots take posting chains waiting on held lists. A larger reserve fails the testbench's release-crossing case at eight threads, which keeps about 84 slots of posting and header chains waiting beside its trial and passes only with 38 slots or fewer reserved (runs reserve-1 and reserve-2). An elaboration check stops a thread count whose lock entries would leave no slot for an engine queue.

The event queue holds 128 events. Under the sustained workload the engines produce two events per 3 cycles, one per header and one per posting, so the queue absorbs a stall of the host port of about 190 cycles before the engines see backpressure.

Hand-over limit
~~~~~~~~~~~~~~~

A waiting header must reach its thread within 8 cycles of the release leaving the engine's release register, wait-buffer read included. A refilled next-request register meets this within the engine, because the thread starts its next request at once. The slow hand-over runs through the release register, the top input station, the lock entry, the top output station and the engine's request register, which is four cycles. The wait-buffer read of a header adds one, which leaves three cycles for the read port to come free. A slow hand-over of a header therefore takes the read port ahead of every refill, and only the second read of a posting or another slow header hand-over can delay it. Without that order, header refills could hold the port for longer: when many walks end together and their next requests are arms or clears, the refills queue at the port, and the threads release again before their refills arrive. On the RTL frozen at commit 0a70a3f, which lacked that order, the testbench's hand-over case on all 24 threads (six per engine) took 10 cycles. No proof bounds the number of slow header hand-overs that meet at the read port, so the RTL assertion and the testbench's hand-over cases are the cover (see the Verification document, Monitors). One pipeline station in each direction is all that the top can add on this path.

Pools
~~~~~

Each engine has 256 posted and 256 unexpected entries, the depth of its list memories, addressed by the 8-bit entry number that events report. The block holds 1,024 of each. Without new postings the posted pools would last 3,072 cycles at one header per 3 cycles, which is why the sustained workload posts one receive per header. A full pool is handled by the overflow flag and is not an error.

Area
~~~~

The plan rested on estimates of about 24,000 cells per engine and 14,000 cells in the top, about 110,000 in all. Those estimates are superseded by the synthesized size at 8 threads below, which is the planned size from here on. Counts are standard cells, without the macros and without the spare cells that the layout adds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Level
     - Estimate
     - Synthesized
   * - Engine, each of four
     - 24,000
     - 31,825
   * - Top, engines as blocks
     - 14,000
     - 33,053
   * - Whole unit
     - 110,000
     - 160,353

The engine's and the top's counts are the ``standard`` line of each level's synthesis summary (``build/engine/synth/summary.txt`` and ``build/tmu/synth/summary.txt``) in run synth-8 (commit cb7e759), and the whole unit is four engines plus the top. The engine is 1.3 times its estimate and the top 2.4 times. Release 1.0, at 6 threads, synthesized to 27,112 cells per engine and 31,192 in the top, 139,640 in all (run signoff-4).

The two tables below split each level by unit. They come from ``make synth-units`` in the same run, which synthesizes each level again from the same inputs with every module kept and the optimization free to cross their borders. The flops of each unit were also counted by register name in the netlists of that run, and they agree with the widths declared in the RTL except where a row says otherwise.

.. list-table:: Top, by unit
   :header-rows: 1
   :widths: 26 10 10 54

   * - Unit
     - Cells
     - Flops
     - What sets the flops
   * - Dispatcher and lock table (``u_dispatcher``, without the wait buffer)
     - 17,228
     - 3,215
     - Links of the 128 wait-buffer slots, each a 7-bit next slot, an 8-bit engine list and a kind bit (2,048). The 32 lock entries (4 engines x 8 threads), each with a valid bit, its 8-bit engine list, a 2-bit pending count, the 7-bit head and tail of its wait queue, a non-empty bit and a bit that marks a posting at the head, 27 bits in all (864). The held second beat of a posting (144), the four engine queues with their round-robin thread pointers (112) and the read and unlink stages (47). Only the lock entries grow with the thread count, by 27 flops a thread.
   * - Event queue
     - 2,737
     - 672
     - Prefetch of four 128-bit events (512), the 128-bit output register (128), addresses and counts (32). The 128 queued events are in two ``fakeregfile_128x64`` macros.
   * - Event merger
     - 2,650
     - 1,542
     - Two event slots per engine (1,008) and a port register per engine (504), each of 126 bits, with pointers, counts and the grant (30). Bits [5:4] of an event carry the engine number, which the merger writes at its output, so they are not stored.
   * - Posting station
     - 2,592
     - 1,044
     - Four entries of 203 bits, 76 from the first beat of a posting and 127 from the second (812), the 128-bit port register (128), the held first beat (76), and ordering and control (28).
   * - Wait buffer (``u_dispatcher.u_wait_buffer``)
     - 1,516
     - 153
     - Free map of the 128 slots (128), free count (8), two spare slots with their valid bits (16) and the posting room (1). The header reserve is a constant and takes no flop. The requests themselves are in two ``fakeregfile_128x64`` macros.
   * - Dispatch stations, four
     - 1,409
     - 536
     - One request register per engine (134 bits): the 128-bit word, a 3-bit thread, valid, next and beat.
   * - Header station
     - 1,154
     - 623
     - Four entries (488) and the port register (122), each the 122 bits of a header without its six reserved bits, with control (13).
   * - Ring node
     - 385
     - 106
     - Ring frame in and out, the saved first byte, a 16-bit register address and a 32-bit answer word, with frame control.
   * - Register bridge
     - 28
     - 15
     - 10-bit response, the acknowledge, refused and running bits, and the request synchronizer (2).
   * - Release stations, four
     - 28
     - 20
     - Valid, 3-bit thread and ready of each engine.
   * - Core reset
     - 10
     - 8
     - Two-flop synchronizer, two more stages for the top logic and the ready registers, and one reset register for each engine (4).
   * - Ring reset
     - 6
     - 4
     - Two-flop synchronizer, the engines' reset register and the reset register of the top's ring node behind it.
   * - Top level, outside the units
     - 3,310
     - 0
     - None. 1,785 of these cells are inverters at the ports and between units, because the kit's flip-flops have an inverted output.
   * - Total
     - 33,053
     - 7,938
     -

The top's run with its units kept gives exactly the flat run's cells, flops and inverters. The dispatcher holds half of the top's cells and two fifths of its flops. As in the engine, the inverters follow from the flops, and they make up 7,221 of the top's cells. Against release 1.1 at 6 threads (run synth-trial-2) the top has 216 more flops, all in the lock table (32 entries instead of 24).

.. list-table:: Engine, by unit
   :header-rows: 1
   :widths: 26 10 10 54

   * - Unit
     - Cells
     - Flops
     - What sets the flops
   * - Threads (``thread[*]``, eight)
     - 15,912
     - 4,912
     - 614 per thread: the request register (187 bits, a 64-bit match word and ignore mask, a 32-bit handle, a 16-bit length, an 8-bit list, a 2-bit operation and the kind bit), the next-request register of the same 187 bits, and the 240-bit walk state.
   * - Engine level, outside the units
     - 14,027
     - 2,408
     - The free maps of the posted and unexpected pools and the overflow flags and armed bits of the 256 lists (1,024). The pipeline registers of stages S1 to S7 (725, of which S6 holds 234 with the entry's match and data words). The registered address, data, enable and write of the four list memories (394). The dispatch port register (135). 14 flops per thread: the running, next-valid, trapped and walked bits, two partial-request bits and an 8-bit program counter (112). The list-clear counter (9), the release port register (5), the 3-bit rotation slot (3) and the running flag (1).
   * - Events (``u_events``)
     - 1,624
     - 258
     - Two event slots, each a 128-bit event and a valid bit.
   * - Register access (``u_access``)
     - 471
     - 46
     - The 32-bit read word, one trap-clear bit per thread (8), the request synchronizer (2), and the acknowledge, refused, store-access and store-wait bits.
   * - Ring node (``u_ring``)
     - 364
     - 103
     - On ``ring_clk``: a 16-bit register address, a 32-bit write word and a 24-bit read value, the ring output byte and valid (9), a 4-bit byte position, a 2-bit command, two synchronizers (4) and 12 frame and access bits.
   * - List memory wrappers (``u_unexpected``, ``u_posted_match``, ``u_posted_data``, ``u_heads``)
     - 394
     - 0
     - None. Their cells are the inverters behind the registered memory inputs (138, 138, 74 and 44), which the optimization moved across the wrapper borders.
   * - Instruction store wrapper (``u_store``)
     - 10
     - 0
     - None. Its cells select the store's address and enable between the fetch and a ring access.
   * - Halt synchronizer (``u_halt_sync``)
     - 3
     - 2
     - Two-flop synchronizer.
   * - Total, units kept
     - 32,805
     - 7,729
     -
   * - Flat run
     - 31,825
     - 7,729
     -

The two register files (``registers_64``) have no cells of their own. The threads hold about half of the engine's cells and nearly two thirds of its flops. Each thread costs 629 flops: its own 614, 14 at the engine level and its trap-clear bit. Against release 1.1 at 6 threads (run synth-trial-2) the engine has 1,258 more flops, two threads' worth.

The unit count of run synth-8 prints 13,971 cells and 2,352 flops for the engine level and 32,749 cells and 7,673 flops in all. It leaves out 56 flops of the engine level (among them ``disp_valid_q`` and ``s6_entry_data``) whose netlist names are not escaped and contain a ``$``, so the table gives those two rows from a count of the flop instances in the same netlist, which has 7,729 flops like the flat run. The engine's run with its units kept still does not end with the flat run's cell count: it has 980 more cells (3.1%), with 8,222 inverters against 6,427. The engine's split is therefore one of the kept-module netlist, and only the flat count sizes the engine.


Engine outline and die
~~~~~~~~~~~~~~~~~~~~~~

The engine outline is sized from the synthesized count at 8 threads, with scan flops, spare cells and macros at a starting utilization of 54%, which gives 94.608 x 204.12 um (Floorplan, section Release 2.0 outlines). The seven engine macros take about 4,706 um² of its 19,311 um². The register files stay ``fakeregfile_64x64`` at 8 threads. The macros stand in two columns on the side away from the top column. One column holds the two 256x128 memories, 168.5 um tall. The other holds the posted data, list heads and instruction store with the two register macros side by side, 154.4 um tall, and it would stay under 160 um above 8 threads. Below the north core edge less its keep-out, 200.88 um up, the columns leave 32.4 and 46.4 um.

The die width is four engines, the top column of 39.96 um and two channels of 10.8 um, 4 x 94.608 + 39.96 + 2 x 10.8 = 439.992 um. Its height is the engine's 204.12 um plus a top strip of 7.56 um on each side, 219.24 um, which keeps the 2:1 shape. Release 1.x, at 6 threads, had an engine of 90.288 x 195.480 um in a die of 422.712 x 210.600 um, from the plan's outline of about 86 x 190 um in a die of about 408 x 205 um.

IR drop
~~~~~~~

The static IR-drop limit is 3% per rail, and the drops of the two levels add. The engine gets 1.0% from its M6 pins to its cells and the top gets 2.0% from the bump points through the M8 and M9 mesh to the engine pins, 3.0% in all. Each SRAM is taken at 4 mW for IR analysis.

RTL freeze
----------

The RTL is frozen at commit 0a70a3f, the last commit that changed ``rtl/``. At that commit the bench reaches 100% of lines and 98.7% of branches in the engine and 100% and 99.3% at the top, and the mutant check of ``signoff`` passes at both levels. Any later change to ``rtl/`` must give its reason in the commit message, which is a report, a review finding or a failing test. The layout is then built again from synthesis, and both levels get a whole sign-off run.

One change followed. Commit cc3a218 gives slow header hand-overs the wait-buffer read ahead of refills (section Hand-over limit), because the hand-over case on all 24 threads failed the 8-cycle assertion. Only the top's dispatcher changed, so the engine kept its layout, and the top was built again from synthesis and signed off whole (runs signoff-6 and the release run).

Release 1.0 is commit 8ecddbe. After it, a changed module is brought into the released layout by a functional ECO, not by a new layout (Release 1.1 ECO). Release 1.1 changes the ring handshakes of both levels (commits bfb745c and 25b20db, and the node's launch gate after the handshake model), because the slow-core run of release 1.0 returned words of other accesses at core clock periods from 23.7 ns, in the engine and at the top (Design review, second table, finding 8). Only the engine's ring node and register access unit and the top's register node, bridge and their wiring in ``tmu`` changed.

Release 2.0 RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 is frozen at commit 0978996, the last commit that changed ``rtl/``, with eight threads per engine. Three changes led there from release 1.1: the define ``TMU_THREADS`` set to 8 (commit fb07b44), the header reserve of ``8*THREADS`` slots (commit ccabe0e, Design review, review of the release 2.0 plan, row 18), and the reserve of 36 slots (commit 0978996). The first full pass on the RTL of ccabe0e (runs final-8-3, signoff-8-1) met setup and hold at both levels, in both modes and at SS and FF, flat as well. Its one failing test was the locked testbench's deep run at eight threads, which the reserve of 64 slots failed (run reserve-1). Of three attempts at it, the third, 36 slots, passes it and still keeps a slot for every lock entry and engine queue (run reserve-2, section Wait buffer and event queue). Only the top's wait buffer changed, so the engine's netlist is that of ccabe0e. The same rule as above holds for any later change to ``rtl/``.
