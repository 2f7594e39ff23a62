Verification
============

The top-level testbench ``tmu_tb`` drives ``tmu`` at its ports only, as the packet parser, the host and the configuration ring would, and checks every event against a reference model written from the Interface document. The engines are tested where they stand (``dut.u_engine0`` to ``dut.u_engine3``), with the firmware image from ``fw/`` and, in the trap run, with the self-check image described below. The testbench reaches into no instance, overrides no parameter and writes no file.

Running the testbench
---------------------

``make bench`` builds the testbench with Verilator and runs every test. To build it by hand, from the project's root:

.. code-block:: sh

   verilator --binary --timing --assert -Wno-fatal -j 4 -Irtl -y rtl --top-module tmu_tb \
       tb/macros/*.v rtl/*.v tb/tmu_model.sv tb/tmu_tb.sv -o tb_rtl
   obj_dir/tb_rtl +test=mixed +seed=2 +period_ns=1.0667

``make bench`` also builds in the monitors described under `Monitors`_, which the hand-built testbench above leaves out. ``signoff run signoff/tmu.toml --only design,bench`` runs the same tests the way sign-off judges them, without the monitors. A run passes when its last line is ``BENCH PASS``. Every failure prints a line that starts with ``BENCH FAIL`` and gives the core clock cycle and the cause, and a run stops after ten of them. The testbench also runs unchanged in the four-state simulator, so keep new code to what both simulators accept. Note that Verilator 5.046 miscompiles two forms, which the testbench avoids: a variable set in a branch that ends in ``return`` can be taken as always set, and an ``if``-``else`` that assigns the results of two functions with side effects calls both.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Use
   * - ``+test=NAME``
     - The test to run (see the table of runs), ``workload`` by default
   * - ``+seed=N``
     - Seed of the testbench's own random generator, which gives the same run in every simulator
   * - ``+period_ns=T``
     - Core clock period, 1.0667 ns by default. Sign-off adds it to every run. ``ring_clk`` always runs at 10 ns, with an offset that keeps it asynchronous.
   * - ``+image=PATH``
     - Engine image, ``fw/engine.hex`` by default
   * - ``+watchdog_ns=T``
     - Simulated time after which the run fails, 400,000 ns by default
   * - ``+handover_lists=N``
     - Lists in the hand-over case of the deep and ``handovers`` runs, one per thread, at most every thread. By default one thread of each engine is left out (20 lists at six threads per engine, 28 at eight).
   * - ``+header_reserve_burst=N``
     - Postings in the burst of the ``header_reserve`` run, 36 by default
   * - ``+slow_core_periods=T,T,...``
     - Core clock periods of the slow-core sweep in ns, by default the 29 periods of `Slow-core sweep`_
   * - ``+slow_core_phases=N``
     - Phases of the core clock against ``ring_clk`` at each period of the sweep, 4 by default
   * - ``+slow_core_accesses=N``
     - Frames at each period and phase of the sweep, 48 by default
   * - ``+slow_core_words=N``
     - Instruction store words that the engine sweep writes and reads back, from word 0, 256 by default (a multiple of 16)
   * - ``+slow_core_node=N``
     - Node of the sweep, 1 (engine 0) by default, or 0 for the top's register node
   * - ``+with_slow_core``
     - Runs the slow-core sweep after the test that ``+test`` names

The testbench takes the threads per engine from ``TMU_THREADS`` in ``rtl/tmu_threads.vh``, as the design does, and every case that needs all threads uses all four engines' threads (32 at eight threads per engine, 24 at six). The file sets eight. ``make bench THREADS=6`` builds the design and the testbench at six threads into ``build/bench_threads6``, and ``THREADS=6 tools/run_bench.sh "+test=deep"`` makes one run. A run that fails at a given thread count and cannot be mended is listed in ``tb/misses.txt`` with its cause (see `Listed misses`_).

Every run starts the same way. Both resets are applied, the image is written to every engine at once (node 7) and three words of each engine are read back, halt is cleared, and the top status register is polled until it shows all four engines running. The request ports must stay not ready while the engines are halted.

Reference model and checking
----------------------------

The model (``tb/tmu_model.sv``) holds, for each of the 1,024 lists, the posted and the unexpected queue in arrival order, the overflow flag and the armed bit, and for each engine the two pools of 256 entries. It applies a request only when its event arrives, because a posting that waits for wait-buffer room lets later headers pass it (Interface, section Order and collisions). For every list it keeps the accepted requests of each port in port order. An event of type 1, 2 or 5 belongs to the oldest open header of its list, an event of type 3, 4, 6, 7, 8 or 9 to the oldest open posting of its list, and an error event (type 15) to the open request whose handle it carries. The model applies that request and compares all 128 bits of the event.

The pool entry of a stored request is the design's choice, so the model takes it from the event and then checks that every match returns the entry that was stored. Threads of one engine can free and take pool entries in a different order from their events, so two cases are settled by the design's outcome:

* An entry that is still in use can be stored again while another request of the same engine on another list is open. The model accepts it, and checks that no entry is held twice once that engine has no open request.
* When a pool is within 16 entries of full (no closer than the number of other-list requests of the same engine that were open at the same time), either a store or an overflow is accepted, and the model follows the design. Requests of one list are never settled this way, because they take effect in dispatch order. Each run prints how many decisions were left to the design.

At the end of a run every accepted request must have had exactly one event, and 64 more cycles must pass with no event. Throughout the run the testbench also checks the following:

* ``hdr_ready``, ``post_ready``, ``evt_valid`` and a valid ``evt_data`` are never unknown after reset.
* An event that is offered and not taken stays on the port unchanged.
* Every ring frame comes back exactly 6 ``ring_clk`` cycles after it went in, with bytes 0 to 6 unchanged. The latency is counted from the edge that samples the first byte at ``ring_in`` to the edge that samples it at ``ring_out``.
* A ring frame never comes out in pieces, and none comes out that was not sent.

Engine self-check image
-----------------------

The production firmware uses no RV32E arithmetic and no general register, so its runs cannot see the engine's ALU, register file or instruction decode. The image ``tb/images/engine_selfcheck.hex`` is assembled from ``tb/images/engine_selfcheck.s`` by ``fw/assemble.py`` (the command is on its first line). Every request runs about 210 instructions of checks first and then the six instructions of the production firmware, copied into the source so that the image is whole. A wrong result branches to an illegal instruction, so the request returns an error event, which the reference model does not expect.

The checks cover the following:

* x1 to x15 are written with one value, copied alternately through register-file ports A (rs1) and B (rs2), and compared in a ring that reads each register once through each port. A write to x0 must change neither x0 nor x1, which shares its word.
* Each of the six branches is taken and not taken, with operands that tell signed from unsigned. A backward branch counts down a loop.
* ``add``, ``sub``, ``and``, ``or``, ``xor``, ``sll``, ``srl``, ``sra`` and their immediate forms, ``slt``, ``sltu``, ``slti`` and ``sltiu`` run on operand pairs whose results hold every bit at 0 in one pair and at 1 in another, with carries and borrows through all 32 bits and shift amounts that use every bit of the amount. The results of a group are summed and the sum is compared once, because a stuck result bit moves every sum the same way.
* ``lui`` and ``auipc`` are compared with values built another way, and ``jal`` and ``jalr`` jump forward and back and link the right return addresses. One ``jalr`` target has bits [1:0] set, which must be ignored.

The source was also run in a small instruction-set model outside the repository before the image was used, which reached the matching program without a failed check.

Runs
----

The twelve runs below are the ones that sign-off makes, and every run has the watchdog. Sign-off allows them 40 seconds together. The project holds them to about 34 seconds at eight threads per engine, because gate simulation and the mutant runs repeat them, and puts stress cases that need more time into its own make targets. Their times are given under `Run times`_. Four more tests are not among them. ``handovers``, ``handover_aligned`` and ``header_reserve`` serve the hand-over and header reserve runs under `Monitors`_, and ``slow_core`` the sweep under `Slow-core sweep`_, whose short form the ring run appends.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusargs
     - What the run covers
   * - ``+test=workload``
     - Sustained traffic: 3,000 header and receive pairs over random lists of all 1,024. Each receive is accepted at least 100 cycles before its header, and no more than 64 receives are ahead, so every header matches at the head of its list. A quarter of the receives ignore 16 match bits. The run prints the header rate over the steady window (from header 600 to the last), the window's length in headers and cycles, and its start and end times. It also gives the activity for power.
   * - ``+test=mixed +seed=1``, ``+test=mixed +seed=2``
     - First the simultaneous releases and the refill case (see Ordering cases below), with ``evt_ready`` high. Then random pairs on 12 lists (three in each engine) with 8 match values, wildcard receives, unpaired requests, arm and clear on clear flags, random reserved bits, and ``evt_ready`` high 85% of the time. Then six headers and six postings at once on one list of every engine, so that waiting requests and hand-overs meet in all four engines. Then eight headers waiting on one list with a posting behind them, while other lists take a header every 3 cycles.
   * - ``+test=overflow``
     - 256 headers fill an engine's unexpected pool from one list, and more headers overflow. A header on another list of the engine overflows while the pool is full. Postings still match while the flag is set, and unmatched headers and postings overflow. Arm, an unstored header, a refused clear, a new arm and a clear that succeeds, with the overflow state register read after each step. Arm and clear on a clean list. 258 postings fill another engine's posted pool. A core reset must then clear every flag and list. Finally every engine's unexpected pool is filled from one of its lists, and an unmatched header on each of the 1,024 lists must overflow. The pools are emptied by matching postings, and a second unmatched header on every list must overflow again, on its flag alone. After an arm and a clear on every list, a header on every list must be stored. Every one of these events is checked by its type as well, so the pool decisions that the model leaves to the design while all lists are open cannot hide a store.
   * - ``+test=deep``
     - First the hand-overs through the wait buffer (see Ordering cases below), from the thread rotation and round-robin pointers that the start-up leaves. Then 200 receives on one list, with headers that match at the second, last, first, middle and next-to-last positions and one that walks the whole queue. Appends to a non-empty queue. 150 stored headers on another list, with postings that match at chosen positions, a posting with a partial mask and one that ignores every bit. The run prints the cycles that each walk took. Then single-bit masks on 16 lists, four in each engine, so that each engine covers all 64 bits: a receive that compares only bit n, a header that differs from it in bit n alone (stored), a header that differs in every other bit (matched), and a posting that ignores only bit n and differs from the stored header in that bit (matched). The receives' match bits alternate between two complementary patterns, so every stored match and ignore bit is seen at 0 and at 1. Each step waits for the events of the one before, because the two ports are dispatched in no fixed order. Then the engine-queue overtake, the relink onto a wait queue and the release crossing (see Ordering cases below), which use long walks to hold threads.
   * - ``+test=posting_burst``
     - 200 postings on one list while headers for other lists, whose receives were posted beforehand, are offered every 3 cycles. The run fails if a header waits more than 300 cycles at the port. Then every thread of the engine with the emptiest pools walks 48 entries, 56 postings go to a list held by one of the walks, which is more than the wait buffer takes outside the slots kept for headers (80 slots at six threads and 64 at eight), and 150 cycles later 32 headers go to another list of the engine, which must wait in its engine queue. All 32 headers must be taken before the first walk ends. This part fails on a mutant that lets postings take the slots kept for headers, which only a pool overflow in the relink case of release 1.1 had caught.
   * - ``+test=engine_burst``
     - Groups of 16 head-match headers and 16 postings on the lists of one engine, then the next engine, over 32 lists per engine and 256 headers.
   * - ``+test=back_pressure``
     - ``evt_ready`` low until both request ports have been not ready for 300 cycles in a row, then random ``evt_ready`` (50% and then 20% high) with more traffic.
   * - ``+test=ring +with_slow_core``, with ``+slow_core_periods=5,26.5,1000 +slow_core_phases=2 +slow_core_accesses=24 +slow_core_words=16``
     - Identifier and top status, engine status and control. Seven reads of each engine's core-clock registers (status, instruction store and overflow state) in frames one idle cycle apart, each compared with its expected value. Each engine halted alone with no traffic: the top status must show the other three running, both request ports must be not ready for 32 cycles, and both must be ready again after halt is cleared. Refused writes to the instruction store while running (one engine and node 7, with the word read back unchanged), unknown addresses on the top and the engines, a write to a read-only register, a read of node 7 and frames for nodes 5 and 6. A first beat replaced by another first beat and a lone second beat, with the sticky bits read and cleared. One engine halted in mid-traffic, with the ports not ready, the top status showing the other three running, and a write to its instruction store read back. Finally, for each engine in turn, 1,000 head-match pairs as in the workload run while that engine's instruction store is read in frames one idle cycle apart. Every read must return the loaded word, and the header rate over the steady window must be at most 4 cycles per header, because each read takes the store from the threads' fetch for one cycle. The run prints the four rates, which were 2.652 to 2.751 cycles per header at eight threads per engine and 3.422 to 3.554 at six in the runs timed below. It ends with a short slow-core sweep of engine 0 (see `Slow-core sweep`_) at 5, 26.5 and 1,000 ns, at two phases, with 24 frames at each point and the first 16 store words. The normal period is not a point of this sweep, because the sweep's first writes and reads and every point's read-back run at it, and there every access must be performed.
   * - ``+test=trap``
     - Starts with the self-check image. 60 headers, postings, arms and clears on 12 lists must all return their normal events, and no engine may show a trapped thread. Then one receive is posted on a list of each engine, which takes entry 0 of the empty pool with a next pointer of 0, and words 0 to 2 are replaced by ``tm.walk`` (to word 2 if empty), a ``tm.match`` that branches to itself at the tail, and an illegal word. A header that matches nothing then compares entry 0 again and again, and must return an error event with cause 2 (walk longer than 256 steps). Then word 0 is replaced, one word at a time, by list instructions that must trap with cause 1: funct3 3 to 7 with every other field zero, ``tm.unlink`` with a nonzero immediate, ``tm.walk`` with a nonzero rs1 and ``tm.match`` with a nonzero rd, each with one header per engine. Then the image in ``tb/images/tmu_trap_image.hex`` (words 0 to 15 at 0x00000000, an illegal instruction) is loaded. Every request starts at word 0, so the self-check code that stays behind those words is never fetched. Every header, posting, arm and clear must return an error event with cause 1 and change no list, and every engine must show trapped threads, which are then cleared. The engines are halted, the working image is loaded, and a posting with the reserved operation must return cause 3 among normal traffic.
   * - ``+test=core_reset``
     - A core reset alone during traffic, asserted while both ports are ready, with a first posting beat taken just before it and valid held high on both ports across assertion and release. ``rst_n`` falls 0.3 cycles before a ``clk`` edge. The two-flop synchronizer and the ready register of the Specification (section Resets) then put the fall of ready at the third edge, and the logic enters reset one cycle later, so both ready outputs and ``evt_valid`` must be low at the fourth edge and no transfer can be taken in that cycle. Ready must stay low while ``rst_n`` is low and for at least 200 cycles after, and ``evt_valid`` must stay low until the first request after the reset. A read and a write of the top status register and a read of a list's overflow state, in frames one idle cycle apart during the reset, must be refused. After the reset the held header is taken in the first cycle that ready is high and must be stored, not matched against a receive posted before the reset. The held second beat must be discarded and set the sticky bit. The ring is not reloaded. After more traffic, each engine's status is read while a 9-cycle core reset passes over the engine's side of the access: the reset starts 6 to 8 ns before the engine decides the read, while its synchronized running flag is still set, so the request rises during the reset and is still high when it ends. The read must be refused. A read of the top status register is then cut the same way: ``rst_n`` falls 12 to 13 ns before the top's node launches the read, so the node still sees the core running, and the request reaches the register bridge inside the reset. The reset is held until the frame is back, which must be refused, and the repeated read after the reset must be performed with 0x0000000F. The case reaches the register bridge's refused flag in reset and the top node's refused answer, which no run reached in run make-signoff-5 (99.8% of the top's lines). With it, sign-off's coverage check covered 1,231 of 1,231 lines and 566 of 570 branches of the top (run bench-threads-1). Then the back-to-back reads of the ring run are repeated on every engine.
   * - ``+test=ring_reset +with_slow_core``, with ``+slow_core_node=0 +slow_core_periods=26.5,1000 +slow_core_phases=2 +slow_core_accesses=24``
     - A ring reset alone during traffic, asserted in the middle of a frame. That frame must never come back. ``ring_rst_n`` is released just after a ``ring_clk`` edge, ``ring_in`` stays idle for the 4 cycles that the reset takes to end, and a frame whose first byte is sampled at the fifth edge after the release (the first cycle after the reset) must come back complete and answered. Every engine must halt with its halt bit set, and both ports must stay not ready. Halt is then cleared, receives posted before the reset must still match, and every request must have its event. Three core resets with a ring reset follow, in the order of the Interface document (section Resets), after the ring has carried core-clock accesses. In the first two the ring reset lies inside the core reset and ``rst_n`` rises 12 ``ring_clk`` cycles after the ring reset ends. In the third the ring reset starts 12 cycles after ``rst_n`` rises, while the engines clear their lists. The first meets each node's request in the phase that the run left it, and the reads after each reset are counted so that the next two meet every node's request high. After each, the top status must show every engine halted (0x00000000), halt is cleared, the top status must then read 0x0000000F, and reads of each engine's status (and after the third also of a store word) must be performed with their words. A receive posted before each core reset must be gone, and 60 pairs of traffic must match at the end. It ends with a short slow-core sweep of the top's register node at 26.5 and 1,000 ns, at two phases, with 24 frames at each point. Its start and every point's read-back run at the normal period, where every access must be performed. The sweep was added because the top's mutant run of run make-signoff-4 left the ring node's deadline stuck at 0 alive: with the deadline gone, a frame whose answer comes late returns status 0 instead of refused, which only a slow core clock shows. The short sweep fails on that mutant at 26.5 ns.

Run times
~~~~~~~~~

Sign-off builds the testbench its own way and gives the simulation time of the twelve runs as its figure ``rtl_simulation_s``. In run bench-threads-1 (commit dd32aa6) it was 8.6 seconds at six threads and 12.0 seconds at eight for the top, and 10.1 and 9.2 seconds for the engine, with four sign-off runs sharing the machine. That is well within sign-off's 40 seconds. In ``make bench``, with the monitors, the twelve runs took 35.0 seconds at six threads and 38.7 and 39.9 seconds at eight on the same commit on a quiet machine, more than the 34 seconds aimed at (Design review, row 17). The table below is from commit b7a68e2, before the top register read cut by a core reset and the ordered resets joined the core-reset and ring-reset runs, which added about a second.

The table gives the time of each run on commit b7a68e2, where the file set six threads, as ``make bench`` printed it at six and ``make bench THREADS=8`` at eight, built with the monitors, from the middle one of three runs at each thread count. The three sums were 26.8, 32.5 and 34.1 seconds at six threads and 37.0, 38.4 and 39.1 seconds at eight, because the machine's speed varied from run to run. Release 1.1's testbench, built at eight threads with the monitors and run between two of these runs, took 41.8 and 38.8 seconds, and this one 37.1 and 33.1 seconds, about 13% less. In simulated core cycles the twelve runs take 402,704 cycles at six threads and 400,008 at eight, against 450,559 for release 1.1's at six. The trap image of 16 words and the short sweeps without the normal period save the most, and the posting-burst run gained the header reserve case.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 28 28

   * - Run
     - Six threads (s)
     - Eight threads (s)
     - Figures at six threads
     - Figures at eight threads
   * - workload
     - 1.32
     - 1.39
     - ``cycles_per_header`` 3.435, ``steady_headers`` 2,399, ``steady_cycles`` 8,240, ``steady_start_ns`` 5,735.6, ``steady_end_ns`` 14,519.5, ``handover_max_cycles`` 4
     - ``cycles_per_header`` 2.752, ``steady_headers`` 2,399, ``steady_cycles`` 6,602, ``steady_start_ns`` 5,335.9, ``steady_end_ns`` 12,373.6, ``handover_max_cycles`` 4
   * - mixed, seed 1
     - 2.93
     - 3.94
     -
     -
   * - mixed, seed 2
     - 3.39
     - 4.39
     -
     -
   * - overflow
     - 4.72
     - 5.85
     -
     -
   * - deep
     - 4.96
     - 5.95
     - ``handover_max_cycles`` 4
     - ``handover_max_cycles`` 5
   * - posting_burst
     - 1.44
     - 1.74
     - ``burst_cycles_per_header`` 3.000
     - ``burst_cycles_per_header`` 3.000
   * - engine_burst
     - 0.41
     - 0.41
     - ``engine_burst_cycles_per_header`` 2.302
     - ``engine_burst_cycles_per_header`` 2.294
   * - back_pressure
     - 0.69
     - 0.89
     - ``handover_max_cycles`` 3
     - ``handover_max_cycles`` 4
   * - ring, with its sweep
     - 4.99
     - 5.46
     - ``handover_max_cycles`` 5
     - ``handover_max_cycles`` 4
   * - trap
     - 5.59
     - 5.88
     -
     -
   * - core_reset
     - 0.98
     - 1.28
     -
     -
   * - ring_reset, with its sweep
     - 1.07
     - 1.17
     -
     -
   * - Sum
     - 32.49
     - 38.35
     -
     -

Ordering cases
--------------

These cases turn the counterexamples of the ordering protocol models (Ordering protocol models, section Counterexamples and their tests) and cases of the Design review into tests. The testbench itself sees only the ports, so it cannot see a release or a next-request register. Each case is therefore timed from the events of earlier requests, or swept over a range of offsets, and it checks what the ports show: the events of a list leave in dispatch order with the right contents, and a request that must wait for a thread does not leave before the requests that hold it. The RTL assertions of the dispatcher, among them the 8-cycle limit on the hand-over of a waiting header, run in every case. In ``make bench`` the monitors also count how often a case met the internal timing it aims at.

.. list-table::
   :header-rows: 1
   :widths: 18 12 52 18

   * - Case
     - Run
     - Stimulus and check
     - Covers
   * - Engine-queue overtake
     - deep
     - One walk on each thread of engine 0, on a list of its own, holds every thread, the first of 6 receives and the others of 30. H1 and H2 on list L, with a header for another list between them, go to the engine queue. 16 cycles after the event of the short walk (H1 then holds the freed thread and H2 waits behind the other header), H3 on L is sent. The run fails unless H3 was accepted and H1 had left before any other walk ended, and L's events must leave in the order H1, H2, H3.
     - Counterexample 1, Design review row 19
   * - Relink onto a wait queue
     - deep
     - A 30-entry walk on list L and one walk on every other thread of engine 0, each on a list of its own, take every thread, the first of those walks shortest. A next request and two waiting requests on L follow, then a header for another list, which must queue because no thread is free, and one more header on L, which queues behind it. When the first walk ends the other list's header takes the thread, and the last header on L is moved onto the wait queue of L's thread, which still holds the two waiting requests. The run fails unless the other list's event left before the long walk ended, and L's five events must leave in order, all matched. The overtake before it takes its fillers' receives back, so that the relink's receives fit engine 0's posted pool. In release 1.1 the overtake left 150 receives there, 55 of the relink's receives overflowed, two fillers held no thread and the header for the other list overflowed at once. The case passed then without reaching the relink.
     - Wait-queue relink with a non-empty queue
   * - Hand-overs through the wait buffer
     - deep
     - One list on each of 20 threads at six threads per engine (28 at eight), which leaves one thread of each engine out. Each list gets a header that walks up to 13 receives (10 to 13 with 20 lists), a clear that follows it as the next request, and a header that waits behind the clear. The walks are one receive shorter for every five headers sent before them, so they end within a few cycles of each other and the waiting headers' refills queue at the one read port of the wait buffer. A clear takes one turn, so a refill that is still queued when the clear ends becomes a hand-over through a wait-buffer read. Each list's three events must leave in order, the walk and the waiting header must match, and the clear must be done. In ``make bench`` two hand-overs took the full 8 cycles on the RTL of commit 0a70a3f, and the longest took 4 once slow header hand-overs went ahead of refills at the read port.
     - Specification, Slow hand-over
   * - Release crossing
     - deep
     - Every thread of engine 3 but one stays busy for the whole case with chains of long walks. At six threads per engine these are 14 walks down from 76 entries. Above six the queues are made shallower so that the fillers' queues and the 74 headers that the sweep stores fit the engine's pools, and the chains are longer, with as many walk steps (20 walks down from 60 entries at eight). No more walks wait at once than at six threads, because waiting requests hold wait-buffer slots, and a posting that finds no slot outside the header reserve lets later headers pass it. Above six threads the rest of each chain is therefore sent between trials, as walks end. On a new list per trial, a header runs on the last free thread, a posting on the same list follows at an offset that is swept over 36 cycles around the header's release, then a header that must match that posting, then a header on another list of engine 3. The list's three events must leave in order, the last header must match, and the header on the other list, which has no free thread until the list's lock is freed, must leave after all three. The run fails if a busy thread came free before the sweep ended. In ``make bench`` 5 of the 36 trials released with the posting in flight.
     - Counterexample 2, Design review row 17
   * - Simultaneous releases
     - mixed
     - One list per engine. Four headers, one for each engine, are sent on consecutive cycles, and 32 to 52 cycles later a second and a third header for each of the four lists. The offset is swept over 21 values and the start over the 8 phases of the thread rotation (168 trials). Each list's three headers must match in order. The run prints in how many trials the four first events left on four consecutive cycles, which shows releases in one or two cycles.
     - Counterexample 3, Design review row 1
   * - Refill case
     - mixed
     - One list for each thread (24 at six threads per engine, 32 at eight), with 8 receives each. A header that walks 8 receives and a second header on every list take every thread and its next-request register, and every lock entry. Two postings wait behind them on each list but the last, which has one, and a header behind the postings that must match the last of them. Every list's events must leave in order, and every waiting header must match.
     - Design review rows 1 and 20

At eight threads per engine the deep run first failed in the release crossing, with no event for the trial's posting when the header on the other list left. The case still held five threads of engine 3, so that header found a free thread and left before the posting, and the cause was the testbench, not the design. Once the fillers followed the thread count, two more limits of the testbench showed. Seven filler queues of 76 entries do not fit the engine's pools. Chains with as many walk steps, sent at once, filled the wait buffer up to the header reserve, so the trial's posting stayed at its port while the header behind it passed and was stored. The relink onto a wait queue also failed at eight threads, with a held header overflowed, because the posted pool still held the overtake's receives. The cases avoid all three as described above, and with the constant reserve of 32 slots every run passed at eight threads. The derived reserve of commit ccabe0e, 64 slots at eight threads, brought the second limit back (run reserve-1): the release crossing passes only while more than 88 slots lie outside the header reserve (it passes with 38 slots reserved and fails with 40). A trial's posting then waited at its port behind an earlier posting that needed two slots, and the header sent behind it was dispatched first and stored instead of matching it. The Specification lets a header pass a posting that cannot be placed (section Dispatch order), but the case requires the match. With the reserve of 36 slots of commit 0978996 the deep run passes at both thread counts (run reserve-2).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - ``FIGURE cycles_per_header``
     - Core cycles per header over the steady window of the workload run. At eight threads per engine the target is one header every 3 cycles, which sign-off holds as ``bench_cycles_per_header`` at most 3.0, and with 6 or 7 threads it is 4 cycles (Interface, section Throughput). The run itself does not fail on this figure.
   * - ``FIGURE steady_headers``, ``FIGURE steady_cycles``
     - Length of the steady window of the workload run, in headers and in core cycles
   * - ``FIGURE steady_start_ns``, ``FIGURE steady_end_ns``
     - Times of the steady window of the workload run, for a power window
   * - ``FIGURE burst_cycles_per_header``
     - Cycles per header while 200 postings go to one list (posting burst run)
   * - ``FIGURE engine_burst_cycles_per_header``
     - Cycles per header when all the traffic goes to one engine at a time (engine burst run)
   * - ``FIGURE handover_max_cycles``
     - Longest header hand-over through the wait buffer in the run, in core cycles (see `Monitors`_). Only ``make bench`` prints it, and only in a run that had such a hand-over. Sign-off never sees it, because its runs are built without the monitors.
   * - ``FIGURE wait_read_use``, ``FIGURE wait_write_use``
     - Share of the cycles of the workload's steady window in which the wait buffer was read, and written (see `Wait-buffer port use`_). Only ``make bench`` prints them.
   * - ``FIGURE queued_share``, ``FIGURE buffered_share``
     - Share of the requests dispatched in the workload's steady window that went to an engine queue, and that went to an engine queue or a wait queue, so were written into the wait buffer instead of being sent to a thread at once. Only ``make bench`` prints them.

Monitors
--------

``make bench`` builds the testbench with ``tb/tmu_monitors.sv``, which binds the monitors below into the RTL, and defines ``TMU_MONITORS``, so that the testbench prints their report at the end of every run, before its verdict. Sign-off's design check counts every ``bind`` as a place where the bench reaches inside the design, so the file is not listed in ``design.json``. The runs that sign-off makes, with its coverage, mutant and gate-level runs, and the four-state runs are therefore built without the monitors. A run of ``make bench`` fails when a monitor reports a violation, which it does with ``$error`` and which also stops the run, and when the report line of ``append_phase``, ``release_crossing``, ``handover``, ``ring_handshake``, ``header_reserve`` or ``event_space`` is missing. The monitors take the thread count from ``rtl/tmu_threads.vh``, as the testbench does.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Monitor
     - Bound to
     - Check
     - Report line
   * - ``append_phase``
     - ``tmu_engine``, all four
     - Done never issues while its thread's append phase is 2 (see the mutant survivor of append phase 1 under `Not covered`_). Every done instruction in S2 is checked.
     - ``MONITOR append_phase checked N done issues in 4 engines, V violations``
   * - ``release_crossing``
     - ``tmu_dispatcher``
     - Counts the releases of a lock entry whose count is 2, and among them those that report no next request (``rel_next`` low), because the next request was still on its way to the engine's next-request register. It sets no bound. The deep run also counts the release-crossing trials whose posting was in flight at the header's release.
     - ``MONITOR release_crossing N of M next requests were in flight at their thread's release (P postings, H headers), V violations``, and in the deep run ``MONITOR release_crossing_trials N of 36 trials released with the posting in flight``
   * - ``handover``
     - ``tmu_dispatcher``, with the engine pins of ``tmu``
     - Measures every header hand-over that the RTL assertion ``handover_limit`` watches, between the same points. It counts from the cycle in which the engine's release register shows the release (``rel_valid`` at the engine) to the cycle in which the first beat reaches the engine's request input (``disp_valid``). Only hand-overs loaded from a wait-buffer read are counted. A hand-over fails as soon as it can no longer arrive within 8 cycles.
     - ``MONITOR handover N header hand-overs through the wait buffer, longest L cycles, V violations``, with the count of each length, and ``FIGURE handover_max_cycles L`` when N is not 0
   * - ``release_burst``
     - ``tmu_dispatcher``
     - Finds the most lock-entry releases in any 8 consecutive cycles, which shows how many walks ended together. It sets no bound.
     - ``MONITOR release_burst at most N releases in 8 consecutive cycles``
   * - ``wait_buffer``, ``header_reserve``
     - ``tmu_dispatcher``
     - Counts the wait buffer's reads and writes and the dispatched requests that went to an engine queue or a wait queue, and prints their use over the steady window that the workload run gives it (see `Wait-buffer port use`_). It finds the fewest free slots and counts the cycles in which a posting is at its station without room, as the RTL's own flag gives it (fewer than 38 free). A posting that takes its two slots with fewer than the monitor's reserve plus two free fails the run. The monitor takes the reserve as 32 slots unless ``+header_reserve_slots`` gives another. ``make bench`` passes the wait buffer's own reserve, 36 slots, to every run that sets no bound (commit b4d18ce); sign-off's runs have no monitors.
     - ``MONITOR wait_buffer N reads and M writes in C cycles, R requests, Q through an engine queue, W through a wait queue`` and ``MONITOR header_reserve fewest free slots F, ..., V violations``, and in the workload run a window line and four ``FIGURE`` lines
   * - ``event_space``
     - ``tmu_engine``, all four
     - Counts the instructions that send an event (done, arm, clear, trap) and those that found the engine's event buffer full. Such an instruction issues again a turn later, and its thread releases only then. It sets no bound.
     - ``MONITOR event_space N of M event instructions in 4 engines found no event space and issue again``
   * - ``ring_handshake``
     - ``tmu_engine``, all four, and ``tmu``
     - Numbers every rise of a ring node's request and follows the number through copies of the request's and the acknowledge's synchronizers. A core access must start for a request that is in the synchronizer and that it has not started before. An answer that the ring node takes as performed must carry the number of the request that is high. In an engine that answer is an acknowledge counted while the frame waits for it and not refused, and at the top an acknowledge counted while the frame waits for it.
     - ``MONITOR ring_handshake N requests, A core accesses and P answers taken as performed at 5 nodes, V violations``

The table gives each run of ``make bench`` at six threads per engine on commit dd32aa6 (run bench-threads-1), on the RTL with the read-port order of the Specification (section Hand-over limit). Every run passed, and no monitor reported a violation. On the RTL of commit 0a70a3f the deep run of that time counted 8 of 1,898 next requests in flight and 2 hand-overs of 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Run
     - Done issues checked
     - Next requests in flight at release (postings)
     - Hand-overs through the wait buffer (longest)
   * - ``+test=workload``
     - 6,004
     - 14 of 127 (4)
     - 5 (4 cycles)
   * - ``+test=mixed +seed=1``
     - 5,764
     - 88 of 2,329 (7)
     - 0
   * - ``+test=mixed +seed=2``
     - 5,748
     - 92 of 2,298 (6)
     - 0
   * - ``+test=overflow``
     - 5,652
     - 0 of 2,559
     - 0
   * - ``+test=deep``
     - 3,007
     - 7 of 2,041 (5)
     - 3 (4 cycles)
   * - ``+test=posting_burst``
     - 982
     - 2 of 570 (1)
     - 0
   * - ``+test=engine_burst``
     - 641
     - 5 of 15 (3)
     - 0
   * - ``+test=back_pressure``
     - 6,559
     - 19 of 417 (9)
     - 2 (3 cycles)
   * - ``+test=ring``
     - 8,598
     - 29 of 751 (14)
     - 9 (5 cycles)
   * - ``+test=trap``
     - 272
     - 9 of 269 (8)
     - 0
   * - ``+test=core_reset``
     - 476
     - 5 of 427 (4)
     - 0
   * - ``+test=ring_reset``
     - 1,297
     - 10 of 1,147 (7)
     - 0

In the deep run 5 of the 36 release-crossing trials released with the posting in flight. The longest hand-over of any run took 5 cycles, in the ring run. The mixed runs, whose simultaneous releases and refill case aim at hand-overs, had none through the wait buffer, because every waiting header had been sent to its thread's next-request register before the thread released.

The ``ring_handshake`` monitor counted no violation in any run of ``make bench``. Its largest counts came from the trap run (1,219 requests) and the ring run (462 requests and 388 answers taken as performed, with the short sweep). It has no bound to set. It is seen to fail in ``make bench-slow-core-bad-case`` and ``make bench-slow-core-top-bad-case``, on release 1.0's ring nodes (see `Slow-core sweep`_).

Each bound of the ``append_phase``, ``release_crossing``, ``handover`` and ``header_reserve`` monitors can be set by a plusarg, so that each monitor is seen to fail. ``make bench-monitor-bad-cases`` runs their bad cases in ``tests/cases/``, and the bad case of the header reserve run below, each with the plusargs in its ``.args`` file, and passes only if each run fails with the message in its ``.expect`` file. Every case failed as expected with the constant reserve, when the header reserve bound of its bad case was 40. Commit ccabe0e raised that bound to 80, because with the derived reserve the posting burst run passes at 40 at both thread counts. Run reserve-1 records no run of the bad cases at 80. In run reserve-2, with 36 slots, every bad case failed as expected, with the bound at 80. Since commit b4d18ce the runner reads the reserve from the wait buffer that it builds and passes it as ``+header_reserve_slots`` to every run that sets none, so the monitor checks the RTL's own bound of 36, and a further bad case, a wait buffer whose reserve the runner cannot read, stops it with ``no header reserve`` before the build.

``make bench-handovers`` runs the deep run's hand-over case on all threads (``+test=handovers +handover_lists=N`` with N four times the threads per engine) and fails on any hand-over past 8 cycles. On the RTL of commit 0a70a3f it found three hand-overs through the wait buffer, of 4, 6 and 10 cycles. The one of 10 cycles (engine 3, thread 0) failed the RTL assertion ``handover_limit`` and the monitor, while the events at the ports were all right and in order. An arm or a clear takes one turn, so a thread whose next request is one of them releases again about 8 cycles after its walk. When many walks end together, their header refills queue at the read port, a refill still queued when the one-turn request ends becomes a slow hand-over, and that hand-over waited behind refills of lower-numbered lock entries. The dispatcher now grants slow header hand-overs ahead of refills (Specification, section Hand-over limit). The same run then took at most 5 cycles, and with 8 to 24 lists (``+handover_lists=N``) at most 6. CI runs it. On commit 0578f1d ``make bench-handovers`` found 3 hand-overs through the wait buffer at six threads (24 lists), the longest of 5 cycles, and 4 at eight threads (32 lists), the longest of 4 cycles. In the deep run, with one thread of each engine left out, the longest took 4 cycles at six threads and 5 at eight. With the derived header reserve (run reserve-1) ``make bench-handovers`` again took at most 5 cycles at six threads and 4 at eight.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Plusarg
     - Default
     - Bad case
   * - ``+append_phase_forbidden=P``
     - 2
     - ``monitor_append_phase``: the workload run with P at 0. It fails at the first done.
   * - ``+release_crossing_limit=N``
     - no limit
     - ``monitor_release_crossing``: the deep run with N at 0. It fails at the first crossing, in the hand-over case.
   * - ``+handover_limit_cycles=N``
     - 8
     - ``monitor_handover``: the ``handovers`` run with N at 3. It fails at the first hand-over that cannot arrive within 3 cycles.
   * - ``+header_reserve_slots=N``
     - 32; ``make bench`` passes the wait buffer's reserve (36)
     - ``monitor_header_reserve``: the posting burst run with N at 80. It fails at the first posting that takes two slots with fewer than 82 free.

Wait-buffer port use
~~~~~~~~~~~~~~~~~~~~

The wait buffer has one read port and one write port. A request that waits costs one write and one read if it is a header and two of each if it is a posting. In the workload run the testbench gives the monitor package the steady window, the times that ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns`` print, and the ``wait_buffer`` monitor counts the cycles after the start up to the end, as many as ``FIGURE steady_cycles``. It prints the share of those cycles with a read and with a write, and the share of the requests dispatched in them that went to an engine queue (``queued_share``) or to an engine queue or a wait queue (``buffered_share``). The figures appear only in ``make bench`` runs, because sign-off's bench has no monitors. The traffic and the window are the same with and without them, so ``cycles_per_header`` does not change. The monitor fails the run when a window is set and its samples do not cover it, which it did once by hand with the window's end moved 100 us past the traffic.

The table comes from ``make bench`` at six and at eight threads in runs reserve-1 and reserve-2: on commit fb07b44 with the constant reserve of 32 slots, on commit ccabe0e with the reserve of ``8*THREADS`` (48 slots at six threads, 64 at eight) and on commit b4d18ce with the reserve of 36 slots. The last two columns count the whole run. Run reserve-1 records neither of them nor ``buffered_share`` for the reserve of ``8*THREADS``, and the constant reserve's figures in those three columns come from the earlier ``make bench`` runs of this page.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 11 11 11 11 10 16

   * - Threads
     - Reserve
     - ``cycles_per_header``
     - ``wait_read_use``
     - ``wait_write_use``
     - ``queued_share``
     - ``buffered_share``
     - Fewest free slots
     - Cycles at the reserve with a posting waiting
   * - 6
     - 32
     - 3.435
     - 0.819
     - 0.815
     - 0.940
     - 0.940
     - 29
     - 5,621
   * - 6
     - 48
     - 3.461
     - 0.793
     - 0.788
     - 0.915
     - not recorded
     - 45
     - not recorded
   * - 6
     - 36
     - 3.430
     - 0.821
     - 0.816
     - 0.939
     - 0.939
     - 33
     - 5,679
   * - 8
     - 32
     - 2.752
     - 0.828
     - 0.827
     - 0.770
     - 0.770
     - 30
     - 792
   * - 8
     - 64
     - 2.751
     - 0.809
     - 0.806
     - 0.749
     - not recorded
     - 62
     - not recorded
   * - 8
     - 36
     - 2.754
     - 0.824
     - 0.823
     - 0.766
     - 0.766
     - 34
     - 768

With the constant reserve no request of the workload went through a wait queue, so every buffered request passed through an engine queue. At six threads 4,485 of the window's 4,770 requests were queued and took 6,748 reads, 1.5 reads each. At eight threads 3,662 of 4,758 were queued. If every request were queued, a header and its posting would need three reads, which at 2.752 cycles per header is 1.09 reads per cycle, more than the one read port can give. The rate at eight threads is below 3 cycles per header only because 23% of the requests went to a thread at once, 25% with the reserve of 64 slots and 23% with 36. The reserve of 64 slots sent fewer requests through the engine queues at both counts and left the rate at eight threads as it was (2.751). At six threads the rate fell from 3.435 to 3.461 cycles per header, still within the limit of 4.0 that applies below eight threads. With 36 slots the figures return close to those of the constant reserve: 2.754 at eight threads and 3.430 at six. Note also that the workload drives the buffer below the posting limit with either reserve (fewest free slots 29 and 30 against 34 with the constant reserve, 45 and 62 against 50 and 66 with the reserve of ``8*THREADS``, 33 and 34 against 38 with 36 slots), so postings wait at their port for part of the run.

Aligned hand-overs
~~~~~~~~~~~~~~~~~~

``make bench-handover-aligned`` (add ``THREADS=6`` for six threads) runs ``+test=handover_aligned``, in which every walk is sized to end in the same rotation. After the start-up the four engines rotate in step. The case first measures the rotation at the ports. On fresh lists of each engine it sends 8 headers, each stored in an empty list, to the threads that the round-robin pick gives in turn from reset, one for each wait for the thread's issue slot, and takes the phase from the fastest. The run fails unless each engine's latencies step through all 8 waits, and every engine has the phase and fastest latency of engine 0.

Then one list per thread (24 or 32 lists) gets 19 receives, spaced 4 cycles apart so that each takes the next thread and finds its list free. The walk headers follow one per cycle. Each walk is one receive shorter for each rotation that its thread starts later (15 to 18 receives), so that all issue their done instruction in one rotation. A clear follows each walk as its next request, and a header that matches the head of its list waits behind the clear in the wait buffer. The run fails if a walk header is not taken at its planned cycle, and each list's walk, clear and header must leave in order, matched, cleared and matched. The hand-overs are judged by the RTL assertion ``handover_limit`` and the ``handover`` monitor, and the run goes on past a failed check, so that its ``FIGURE handover_max_cycles`` is the longest.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 20 22 16

   * - Threads
     - Hand-overs through the wait buffer
     - Longest
     - Releases in 8 cycles
     - Event instructions that found no space
     - Result
   * - 6
     - 3
     - 5 cycles
     - 17 of 24
     - 36 of 1,036
     - pass, 0.62 s
   * - 8
     - 5
     - 4 cycles
     - 19 of 32
     - 104 of 1,416
     - pass, 0.94 s

Every event was right and in order, and no hand-over came near the limit, so the case passes at both thread counts and is not a listed miss. The walks do issue their done instructions in one rotation, but a thread releases only when its done instruction finds space for its event. Each engine holds two events and the merger two more for each engine, and the merger passes one event per cycle, so only 17 of the 24 threads (19 of 32) released within 8 cycles, and the others issued their done again a turn later. The clears then also wait for event space, so they release at about one per cycle, the rate at which the read port serves refills, and most refills arrive before their clear ends. The Design review's estimate (about 24 slow hand-overs at eight threads, the last after about 21 cycles, and about 15 cycles at six) assumes that every walk releases in the same rotation, which the event path does not allow. The staggered ``handovers`` run reaches about as many releases in 8 cycles (16 of 24 and 18 of 32), and its longest hand-overs were 5 and 4 cycles. With the header reserve of ``8*THREADS`` (run reserve-1) and of 36 slots (run reserve-2) the longest hand-over of the aligned case is unchanged, 5 cycles at six threads and 4 at eight.

Header reserve
~~~~~~~~~~~~~~

A posting takes its two slots only while at least 38 of the 128 slots are free, so 36 slots stay for headers at six and at eight threads (Specification, section Wait buffer and header reserve). Before commit ccabe0e the reserve was a constant 32 slots, which at eight threads equalled the 32 lock entries; from ccabe0e to commit 0978996 it was ``8*THREADS`` slots, 48 at six threads and 64 at eight. ``make bench-header-reserve`` (add ``THREADS=6`` for six threads) runs ``+test=header_reserve``. One list per thread gets 25 receives. A header that walks all of them holds every thread for 28 turns, and each list also gets a next header and a header that waits in the wait buffer, one slot for every lock entry. Four headers for new lists of each engine then wait in the engine queues (16 slots). Next come 36 postings on the first list, which go to the queue of engine 0 behind its waiting headers. They fill the buffer until the next posting would reach into the reserve, which is 26 postings at six threads and 22 at eight with 36 slots (28 and 24 with the constant reserve, 20 and 8 with ``8*THREADS``), and the rest wait at the port. A second header on every list and four more headers for each engine's queue follow, 40 headers at six threads and 48 at eight. The 40 fit in 36 slots at six threads, as the last slots free; the 48 do not at eight threads, so the header port waits for 20 cycles until walks end, as it did for 24 cycles in the constant reserve of 32. Only the reserve of ``8*THREADS`` held them all, and it failed the deep run (see `Ordering cases`_).

The run fails if the burst never stalls at its port, if it stalls only after the first walk has ended, or if a header sent behind the burst is taken after the burst's last posting. Every list's walk, next, waiting and second header must leave in order and match, the burst must leave in order behind the waiting header and be stored, and the queued headers must be stored. The second header of the burst's list passes the postings that are still at the port, so its place among them is not checked. The bad case ``tests/cases/header_reserve_small_burst.args`` sends 8 postings, which never reach the reserve, and must fail with the message in its ``.expect`` file.

The table gives runs reserve-1 and reserve-2, on commit fb07b44 with the constant reserve, on commit ccabe0e with the reserve of ``8*THREADS`` and on commit b4d18ce with 36 slots.

.. list-table::
   :header-rows: 1
   :widths: 9 10 21 15 17 14 14

   * - Threads
     - Reserve
     - Burst postings taken before the port stalled (placed)
     - Longest header stall
     - Last header behind the burst taken (cycle)
     - First walk ended (cycle)
     - Result
   * - 6
     - 32
     - 32 (28)
     - 41 cycles
     - 4,938
     - 4,929
     - pass
   * - 6
     - 48
     - 24 (20)
     - 0
     - 4,891
     - 4,929
     - pass
   * - 6
     - 36
     - 30 (26)
     - 0
     - 4,891
     - 4,929
     - pass
   * - 8
     - 32
     - 28 (24)
     - 24 cycles
     - 5,347
     - 5,329
     - pass
   * - 8
     - 64
     - 12 (8)
     - 0
     - 5,316
     - 5,329
     - pass
   * - 8
     - 36
     - 26 (22)
     - 20 cycles
     - 5,343
     - 5,329
     - pass

The port count includes the four postings that the posting station holds. Every event was right and in order, and the watchdog never fired, so the case passes at six and at eight threads with each reserve. With the reserve of ``8*THREADS`` every header behind the burst was placed before the first walk ended and the header port did not stall. With 36 slots that holds at six threads; at eight threads the last header is taken 14 cycles after the first walk ends, because 48 headers do not fit in 36 reserved slots. That costs header throughput, not order. The case cannot deadlock, because a refill, a slow hand-over or an engine-queue service frees slots and needs none, and a header needs one free slot while a posting needs 38.

The case has a weakness that the locked testbench keeps. It computes the number of postings that fit outside the reserve with the constant reserve (34 free slots), so its line ``N fit outside the reserve`` prints 28 at six threads and 24 at eight, where 26 and 22 fit with 36 slots. The same number sets the earliest cycle at which the headers behind the burst are offered, 2 x N + 8 cycles after the first burst posting is taken. With 36 slots they therefore come 4 cycles later after the burst's stall than the case intends, at both counts. The checks above do not depend on that time, and they passed.

Slow-core sweep
---------------

A ring node must keep its handshake with the core side at any core clock period up to at least 1 us, and at any phase between the two clocks. Every ring access to a core-clock register is then either performed with its own address, data and word, or refused. A refused write takes effect once, with its own data, or not at all. At 937.5 MHz every access that release 1.0 performs must still be performed. ``make bench-slow-core`` checks this on engine 0 with the ``slow_core`` test, at the ring ports and by reading the registers back at the normal clock. CI runs it.

The test starts up at the normal period, halts engine 0 and writes every instruction store word with data of its own. For each period and phase it then holds the core clock low, sets the new period and starts the next cycle at the phase's offset after a rising ``ring_clk`` edge. The four offsets are 0.75, 3.25, 5.75 and 8.25 ns. At each of these points 48 frames go to engine 0, on a window of 16 store words:

* writes of store words (30%), each with data that no other write sends and with the word's address in its low byte,
* reads of store words (35%),
* status reads (20%) and overflow-state reads (15%).

The first 24 frames are one idle cycle apart, and the rest have gaps of 1 to 24 cycles. The core clock then returns to the normal period, and the window is read back once the last request has settled. After the last point the whole store is read back. The periods are 1.0667 ns and its multiples by 1.25, 1.5, 2, 3, 4 and 8 (1.3334, 1.6, 2.1334, 3.2001, 4.2668 and 8.5336 ns), 5, 8, 14 and 23.7 ns, 26.0 to 27.0 ns in steps of 0.1 ns, and 30, 33, 36, 40, 43.9, 100 and 1,000 ns. The multiples show how far a core clock slowed by a divider still takes ring accesses. From 4.2668 to 8.5336 ns an engine performs some accesses and refuses others, which puts the most answers of both kinds side by side.

Every answer is judged in the order sent, against the words that each register may hold:

* A performed write replaces the word. A refused write leaves its data possible until a read shows it or a performed write replaces the word. Data that a read has shown cannot come back after another write.
* A performed store read returns the word or one of its possible data. The status word of the halted engine is 0x00000003, and an overflow state is 0 or 2, because the armed bit is undefined while the flag is clear.
* Every frame comes back performed or refused, and at the normal period performed.

A read that returns another access's word, a write reported as performed that did not take effect, a write that landed at another address or with torn data, and a refused write that took effect twice each break one of these rules at the next read of the word. The run prints one line for each period and phase, and at the end the totals, the longest period at which every access was performed and the shortest at which every access was refused.

``make bench-slow-core-bad-case`` runs the same sweep with the ring node and register access unit of release 1.0 (``tests/cases/release_1_0_rtl``) in place of those in ``rtl/``, at six threads as that RTL has them. It passes only if the run fails with both lines of ``tests/cases/slow_core_release_1_0.expect``, a wrong answer of engine 0 and a ``ring_handshake`` violation. CI runs it too.

``make bench-slow-core-top`` runs the same sweep on the top's register node (``+slow_core_node=0``), and ``make bench-slow-core-top-bad-case`` runs it on release 1.0's node and bridge, where it must fail with both lines of ``tests/cases/slow_core_top_release_1_0.expect``. The top's sweep sends groups of 8 frames one idle cycle apart, reads and writes of the top status register (0x0001) with every pattern of the two clear bits. Before each group a lone second posting beat sets bit 8, so that a clearing write changes the word that the next read returns. The ports show a stale answer only when it changes bit 8, so the ``ring_handshake`` monitor gives the full count. CI runs both targets.

The table gives all four targets, each with 192 accesses per period over the four phases, from the runs of ``make bench-slow-core``, ``make bench-slow-core-top`` (run slow-core-4, commit dd32aa6, the release 1.1 RTL) and of their bad cases (commit 000f00d). On release 1.1 no answer was wrong and the monitor counted no violation at any period, at either node. The engine performed every access up to 3.2001 ns, refused some from 4.2668 ns and every access from 14 ns up; its store read back whole at the end, and 690 of its 1,354 refused writes were seen to take effect later. The top's node performed every access up to 14 ns and refused every access from 40 ns up, because its answer is due later in the frame (byte 7 or 11 of the returning frame, after the four engines). In all, the engine performed 1,230 of 5,568 accesses and refused 4,338, and the top performed 3,174 and refused 2,394. The figures at 5 and 8 ns differ from those of run slow-core-2 (61 and 34 performed), because the new periods come first and change the random draw of every later point.

.. list-table::
   :header-rows: 1
   :widths: 12 18 26 18 26

   * - Period (ns)
     - Engine, release 1.1: performed / refused
     - Engine, release 1.0: performed / refused, wrong, handshake violations
     - Top, release 1.1: performed / refused
     - Top, release 1.0: performed / refused, wrong, handshake violations
   * - 1.0667
     - 192 / 0
     - 192 / 0, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 1.3334
     - 192 / 0
     - 192 / 0, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 1.6
     - 192 / 0
     - 192 / 0, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 2.1334
     - 192 / 0
     - 192 / 0, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 3.2001
     - 192 / 0
     - 192 / 0, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 4.2668
     - 145 / 47
     - 145 / 47, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 5
     - 73 / 119
     - 73 / 119, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 8
     - 39 / 153
     - 39 / 153, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 8.5336
     - 13 / 179
     - 16 / 176, 0, 0
     - 192 / 0
     - 192 / 0, 0, 0
   * - 14
     - 0 / 192
     - 0 / 192, 0, 0
     - 192 / 0
     - 152 / 40, 0, 0
   * - 23.7
     - 0 / 192
     - 0 / 192, 4, 0
     - 93 / 99
     - 48 / 144, 0, 0
   * - 26
     - 0 / 192
     - 0 / 192, 5, 0
     - 96 / 96
     - 50 / 142, 0, 0
   * - 26.1
     - 0 / 192
     - 1 / 191, 18, 2
     - 88 / 104
     - 50 / 142, 0, 3
   * - 26.2
     - 0 / 192
     - 1 / 191, 9, 2
     - 92 / 100
     - 50 / 142, 0, 5
   * - 26.3
     - 0 / 192
     - 1 / 191, 8, 2
     - 107 / 85
     - 69 / 123, 0, 15
   * - 26.4
     - 0 / 192
     - 2 / 190, 13, 4
     - 95 / 97
     - 64 / 128, 0, 19
   * - 26.5
     - 0 / 192
     - 2 / 190, 19, 4
     - 101 / 91
     - 73 / 119, 1, 27
   * - 26.6
     - 0 / 192
     - 2 / 190, 16, 4
     - 108 / 84
     - 63 / 129, 1, 13
   * - 26.7
     - 0 / 192
     - 3 / 189, 18, 6
     - 92 / 100
     - 62 / 130, 2, 14
   * - 26.8
     - 0 / 192
     - 2 / 190, 14, 4
     - 97 / 95
     - 63 / 129, 0, 14
   * - 26.9
     - 0 / 192
     - 4 / 188, 19, 8
     - 93 / 99
     - 70 / 122, 0, 19
   * - 27
     - 0 / 192
     - 2 / 190, 15, 4
     - 94 / 98
     - 70 / 122, 1, 20
   * - 30
     - 0 / 192
     - 8 / 184, 27, 16
     - 67 / 125
     - 72 / 120, 0, 36
   * - 33
     - 0 / 192
     - 18 / 174, 21, 25
     - 9 / 183
     - 43 / 149, 1, 39
   * - 36
     - 0 / 192
     - 7 / 185, 14, 10
     - 22 / 170
     - 59 / 133, 2, 52
   * - 40
     - 0 / 192
     - 2 / 190, 16, 2
     - 0 / 192
     - 70 / 122, 6, 70
   * - 43.9
     - 0 / 192
     - 8 / 184, 15, 14
     - 0 / 192
     - 64 / 128, 4, 64
   * - 100
     - 0 / 192
     - 3 / 189, 14, 5
     - 0 / 192
     - 49 / 143, 1, 49
   * - 1,000
     - 0 / 192
     - 1 / 191, 13, 1
     - 0 / 192
     - 0 / 192, 0, 0

On release 1.0 the engine's sweep found 327 wrong answers, 278 at the points and 49 in the read-back of the whole store at the end: reads performed with the word of another access, and words read back at the normal clock that held zero, torn data that no access sent, or the data of a write to another word. Its monitor counted 113 answers that belonged to another request. The top's sweep on release 1.0 found 19 wrong answers at the ports and 459 answers taken from another request, from 26.1 ns up; from 40 ns up every answer that the node took as performed was of this kind. Release 1.0 gave no wrong answer and no violation at the new periods from 1.3334 to 8.5336 ns. On release 1.1 the engine's sweep took 25.6 and 35.6 seconds in two runs and the top's 13.2 and 13.5 seconds, and on release 1.0 they took 31.8 and 15.2 seconds, each after a build of about 40 seconds and while other work ran on the machine. With the design and the bench built at eight threads, both sweeps of release 1.1 gave the same figures at every period, in 40.2 and 17.2 seconds.

Listed misses
-------------

``tb/misses.txt`` lists no run. A listed run must fail at its thread count, ``make bench`` fails if it passes, and it still prints its figures; ``make bench-misses-case`` shows that on a list in ``tests/cases/`` that names a passing run.

The deep run at eight threads was a listed miss from commit ccabe0e to commit 0978996: with the reserve of ``8*THREADS`` (64 slots at eight threads) its release crossing case failed, because it keeps filler chains in the wait buffer and passes only while more than 88 slots lie outside the header reserve (run reserve-1). With the reserve of 36 slots it passes at both counts, and its line left the list (run reserve-2).

The aligned hand-over and header reserve runs were expected to fail, but both pass at six and at eight threads (see `Aligned hand-overs`_ and `Header reserve`_). The slow-core run of release 1.0, a listed miss until release 1.1, is now the sweep above and passes (Design review, second table, finding 8).

One target of the models shows the design outside what they prove, and fails for as long as that shows:

* ``model/run.sh misses`` runs both ring handshake models with core and ring resets at any time, without the reset order of the Interface document (section Resets). Both fail: a ring reset during the end of a core reset clears a node's request after the core domain has left reset, and the core domain performs the held access once more (Ordering protocol models, section Ring handshake models). On the models of release 1.1 the engine's run failed after 1,146 states and the node's after 1,225,333, each with an access performed with another identity. Under the reset order both models pass. The integration notes state the order, and the ring-reset run applies it at its closest spacing (see `Runs`_), where it passes.

Not covered
-----------

* The testbench holds the scan ports at 0. Scan is tested by the scan-shift check described below, on the placed netlists.
* Trap cause 2 (a walk longer than 256 steps) is reached only by a firmware image that lets ``tm.match`` run past the tail of its queue, because a list never holds more than 256 entries. The production firmware cannot reach it.
* A ring reset during a core-register access is not tested. Accesses inside a core reset, a top read that meets the start of a core reset, and an engine read whose request is still high when a short reset ends are.
* The ordered resets of the ring-reset run are not seen to fail on a wrong order. In a trial on a modified copy of the testbench, whose third pass started the ring reset 30 to 40 ns before ``rst_n`` rose, against the order, the top's bridge performed its held status read once more after the core reset, and the run still passed. Every access that a node holds in these passes is a read, which changes nothing when it is repeated, and the ``ring_handshake`` monitor counts the request that the ring reset clears as a new one. A repeated write to the top would only clear sticky bits that the core reset has just cleared. The handshake models are the check of the order.
* The armed bit is not checked after a successful clear, because the Interface document does not define it there.
* Timing between ``rst_n`` and the internal reset is checked only as far as the ports show it, with ``rst_n`` always falling 0.3 cycles before an edge. The check that ``evt_valid`` is low in the first cycle of the logic's reset has not been seen to fail, because in the runs so far no event was offered in that cycle.
* An engine's core side that repeats a status or overflow-state access while its ring request is still high is caught only by the ``ring_handshake`` monitor of ``make bench``, which sign-off's runs leave out. A repeated write-1-to-clear would also clear a trap that arrives later in the same frame, and a repeated read would return the newest value, but the Interface document does not say at which byte of a frame an access takes effect, so both answers are allowed. A repeated instruction-store read is caught only through the header rate of the ring run.
* The ring node of an engine stops its byte counter at 12 when valid stays high past the twelfth byte. No logic decodes a count above 11, so a fault in the value at which the counter stops changes no port, even with frames longer than the Interface document allows.
* The self-check image exercises the RV32E instructions with chosen operands, not with every operand. Whether a wrong result reaches the port depends on the check that reads it, so a fault that leaves all of the chosen results right is not caught.
* The ordering cases are timed from the ports. Whether a trial met the exact internal timing is counted by the monitors of ``make bench``, but no run requires it, and sign-off's runs do not count it. In the deep run 5 of the 36 release-crossing trials released with the posting in flight, and the hand-over case took 4 cycles. No run bounds the number of slow header hand-overs that meet at the read port in general. A release in the same cycle as a lookup is not counted.
* The top register node's handshake model with both resets under the reset order (``model/run.sh node-long``) checks safety only, in 13 minutes with 4 verifier threads, and is not in CI or ``make signoff``. Its liveness pass would take hours, so the return to rest is checked only in the node's runs with one kind of reset.
* The ring reset run tests the earliest frame that the Interface document allows. A frame that starts sooner may be dropped, and such frames are not tested.
* In the release run of release 1.1 (run make-signoff-5), the engine's mutant run on this bench, with the ring run's short slow-core sweep, caught 28 of 30 mutants in the whole draw and 20 of 20 in the control draw, and the top's, which also has the ring-reset run's sweep of the top's node, caught 30 of 30 and 20 of 20. In run make-signoff-4, before the ring-reset run had its sweep of the top's node, the top's control draw left the ring node's deadline stuck at 0 alive (19 of 20), and the sweep was added for it. Neither of the engine's two survivors changes a port at any clock, so no trial was added for them. One is the stop value of the byte counter above, and the other is described in the next item. In run bench-threads-1 (commit dd32aa6), ``signoff run`` with ``--only design,bench,coverage,mutants`` gave at six threads: the top caught 30 of 30 and 20 of 20, with 100% of its lines and 99.3% of its branches, and the engine 28 of 30 and 20 of 20, with the same two survivors, 100% of its lines and 98.8% of its branches. At eight threads, from a checkout with ``TMU_THREADS`` at 8, the top gave the same figures, and the engine 28 of 30 with the same two survivors and 19 of 20 in the control draw. The top's run on commit 0578f1d had left one mutant alive, bit 6 of the wait buffer's free count inverted, which the header reserve case of the posting-burst run caught with the constant reserve. With the reserve of ``8*THREADS`` these checks stopped before they measured at eight threads, because the deep run failed (see `Listed misses`_). In the release run of release 2.0 (run make-signoff-7, eight threads), the engine caught 28 of 30 and 19 of 20, with the same two survivors in the whole draw (the byte counter's stop value and the append outcome bit of the items below) and the control survivor of the next item, and 100% of its lines and 98.8% of its branches; the top caught 30 of 30 and 20 of 20, with 100% and 99.3%.
* The control survivor of the engine at eight threads holds ``disp_next_q`` at 0 in the second-beat strobe of thread 6's running request, so that the second beat of a next request would also be taken as the running request's second beat while that request waits for it. The dispatcher sends the two beats of a request in consecutive cycles (the second beat of a wait-buffer posting has the read port first, and a direct posting's second beat the station), so the running request's second beat is always the next beat at the engine, and no sequence at the top's ports reaches the mutant. Only a bench that drives an engine's dispatch port on its own could, and the project has none.
* One survivor inverts bit 1 of the outcome (walk state bit 239) that phase 1 of an append keeps when the append queue is not empty and phase 2 follows. The append store leaves the program counter on itself and cannot trap, so the thread's next instruction is the same store in phase 2, which writes the outcome as stored. Done is the only instruction that reads the outcome, and a core reset between the two phases clears it with or without the mutant, so the inverted bit is never read. The append-phase monitor checks that done never issues while the append phase is 2. It held in all twelve runs of ``make bench``, over 44,876 done issues at six threads (272 in the trap run, 8,598 in the ring run), and its bad case fails at the first done of the workload run. Sign-off's mutant runs are built without the monitor.
* The ring run holds the header rate during instruction-store reads to at most 4 cycles per header at every thread count, because the locked testbench fixes that bound. At eight threads, where the target is 3 cycles (Interface, section Throughput), a rate between 3 and 4 cycles during those reads would therefore pass.
* The wait buffer's port use is counted only by the monitor of ``make bench``, so sign-off records no such figure. The figures count cycles with a read or a write and requests by where they were dispatched. They do not show how long a request waited in its queue, and a request that a relink moves from an engine queue onto a wait queue counts as queued only.
* The aligned hand-over case relies on the round-robin thread order from reset and on its receives taking the threads in turn. If that order changed, its walks would no longer end together, and only the monitors' counts (``release_burst``, ``handover``) would show it. The event path lets at most 19 of 32 threads release within 8 cycles in this case, so no run reaches the larger bursts that the Design review estimated, and the 8-cycle limit is not tested for them.
* The header reserve case makes one burst, on a list of engine 0, at one timing. The ``header_reserve`` monitor reads the RTL's own count of free slots, so an error in that count is not caught by it, only by the assertion ``no_lost_slot`` when the queues are idle. In normal runs the monitor checks a reserve of 32 slots, weaker than the RTL's 48 and 64, and the case's printed fit count and the time of its headers behind the burst still follow the constant reserve (see `Monitors`_ and `Header reserve`_). Both are in the locked testbench.
* Pool decisions near a full pool are settled by the design as described above, so an off-by-a-few error in a pool's count under heavy traffic on several lists of one engine is not caught. The overflow run fills its pools from one list, where the count is exact.

Scan, four-state, Vt and clock checks
-------------------------------------

Four checks stand beside sign-off and repeat none of its checks. Each prints its progress and exits non-zero on any miss, and also when an input is missing or cannot be read. Each has a bad case in ``tests/cases/`` and a make target that must see it fail. The targets are in ``checks/checks.mk``, which the top Makefile includes. They read the netlists and layouts that are already built and start no synthesis or layout. The figures of this section were measured at six threads, on the commits named with them, and the runs record holds no run of these checks at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Check
     - Bad case (target, input)
   * - ``scan-check``
     - Scan shift of the five top chains on the placed netlists of both levels
     - ``scan-check-bad-case``, ``tests/cases/scan_tied_off.case`` (top chain 2 cut at its 1000th flop, scan input tied low)
   * - ``four-state``
     - No unknown control output of ``tmu`` after reset, in four-state runs of the RTL testbench
     - ``four-state-bad-case``, ``tests/cases/four_state_no_reset.args`` (``rst_n`` held high for the whole run)
   * - ``slvt-check``
     - SLVT share of the standard cells, at most 32%, in the synthesized and the final netlists
     - ``slvt-check-bad-case``, ``tests/cases/slvt_heavy.v`` (4 SLVT cells of 10)
   * - ``clock-check``
     - Sinks and skew of each clock of both routed levels at SS and FF, and the top's port registers against each engine's mean clock arrival
     - ``clock-check-cases``, ``tests/cases/clock_tight_skew.limits.tcl`` (skew bound of 1% of the period); ``clock-check-offset-case``, ``tests/cases/clock_tight_offset.limits.tcl`` (offset bound of 1 ps)

Scan shift
~~~~~~~~~~

``scan-check`` reads the final netlists ``build/tmu/final/tmu.v`` and ``build/engine/final/engine.v`` (set ``SCAN_TOP`` and ``SCAN_ENGINE`` for other netlists). It traces each chain from ``scan_in[k]`` through scan flops, buffers, inverters and the four engines to ``scan_out[k]``, and counts its flops and inversions. Every scan flop inverts, because the ASAP7 scan flop has only ``QN``. Every scan flop must be on exactly one chain. The simulator then runs both netlists together in four states, starting from unknown values. It uses the kit's zero-delay cell models, the memory models of ``tb/macros`` and the testbench ``checks/scan_shift_tb.sv``. The kit ships models of the RVT cells only, so ``checks/cell_models.py`` writes models of all three flavours into ``build/checks/`` at run time. It gives every flop output a delay of 10 ps, so that the result does not depend on the order of events within one time step.

Both clocks run at 10 ns and in phase. With ``scan_en`` high, a pseudo-random pattern is shifted in for the longest chain's length plus 1,024 cycles. Then one clock edge with ``scan_en`` low captures, with both resets asserted and the functional inputs at 0. A second pattern is then shifted in for as many cycles, and it pushes the captured bits out. A chain passes when its ``scan_out`` stays unknown for exactly its traced length during the first shift, and when, in both shifts, it then repeats ``scan_in`` after the traced length, inverted if the chain has an odd number of inversions. The captured bits cannot be predicted without a model of the logic. They are shifted out and their unknown bits are counted, but they are not judged.

The results below come from ``make scan-check`` on the final netlists of the layouts of commit bd1931c.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 18 12 14 20

   * - Chain
     - Clock
     - Top flops
     - Flops per engine
     - Length
     - scan_out
     - Captured bits unknown
   * - 0
     - ``clk``
     - 1,902
     - 1,592
     - 8,270
     - true
     - 9
   * - 1
     - ``clk``
     - 1,903
     - 1,592
     - 8,271
     - inverted
     - 23
   * - 2
     - ``clk``
     - 1,902
     - 1,592
     - 8,270
     - true
     - 0
   * - 3
     - ``clk``
     - 1,903
     - 1,593
     - 8,275
     - inverted
     - 0
   * - 4
     - ``ring_clk``
     - 110
     - 103
     - 522
     - true
     - 0

The trace found no inverter on any chain, so each chain inverts exactly when its length is odd. Every chain passed. In the bad case the trace stops at chain 2 (a net that reaches no scan input after 999 flops). The shift of the same copy fails on chain 2 alone, because ``scan_out[2]`` becomes known 1,000 cycles early and then mismatches.

Four-state runs
~~~~~~~~~~~~~~~

``four-state`` runs the testbench of this page in the four-state simulator with ``checks/four_state_harness.sv`` as the top, which instantiates ``tmu_tb`` unchanged. From the first ``clk`` edge at which ``rst_n`` and ``ring_rst_n`` are both high, the harness fails the run on an unknown value of ``hdr_ready``, ``post_ready`` or ``evt_valid``, or of the type field ``evt_data[3:0]`` while ``evt_valid`` is high. It checks ``ring_out_valid`` the same way on ``ring_clk`` from the release of ``ring_rst_n``. The window must reach past the list clearing (ready first high at least 200 cycles into the window) and hold at least 8 events. The run must also end with ``BENCH PASS`` and without a failed assertion.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - ``clk`` cycles watched
     - Ready first high (window cycle)
     - Events
     - Core resets
     - Unknown values
   * - ``+test=workload``
     - 13,882
     - 3,068
     - 6,000
     - 1
     - 0
   * - ``+test=core_reset``
     - 11,693
     - 3,068
     - 478
     - 6
     - 0

These figures come from ``make four-state`` on the RTL frozen at commit 0a70a3f, the workload row from the whole workload of 3,000 headers, which has no shorter form. In the bad case ``evt_valid`` is unknown from the first cycle of the window, and the run stops after 10 findings, with the dispatcher's assertions also failing.

SLVT share
~~~~~~~~~~

``checks/slvt_share.py`` counts the instances of kit cells in each module by flavour (suffix ``_R``, ``_L`` or ``_SL``), without tap, filler and decap cells and without macros. Every cell name must appear in the kit's cell LEF files, and any other instance fails the check unless it is a module of the given netlists. A top whose blocks are given is also counted with each block instance.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Netlist
     - Standard cells
     - RVT / LVT
     - SLVT
     - SLVT share
   * - Engine, synthesized
     - 27,112
     - 0 / 25,762
     - 1,350
     - 5.0%
   * - Top, synthesized
     - 31,192
     - 0 / 28,299
     - 2,893
     - 9.3%
   * - Top with four engines, synthesized
     - 139,640
     - 0 / 131,347
     - 8,293
     - 5.9%
   * - Engine, final
     - 35,476
     - 26,283 / 8,664
     - 529
     - 1.5%
   * - Top, final
     - 53,092
     - 29,017 / 15,484
     - 8,591
     - 16.2%
   * - Top with four engines, final
     - 194,996
     - 134,149 / 50,140
     - 10,707
     - 5.5%

These figures come from ``make slvt-check`` on the netlists of the scan run above. Note that synthesis uses no RVT cells, and the final netlists contain RVT cells that the layout swapped in. The bad case fails at 40.0%.

Clock tree
~~~~~~~~~~

``clock-check`` reads the final DEF and SPEF of each level from ``build/engine/final/`` and ``build/tmu/final/``, with the kit's and the memories' views, and at the top the engine's abstract and timing view. It times the functional constraints with propagated clocks in OpenROAD, one session for each level and corner, SS and then FF. OpenROAD cannot read the layout tool's database, so the check reads the DEF that the final stage writes beside it.

For each clock the check counts the sinks, which are the clock pins of registers and memories and, at the top, of the engines. Clock gates are not sinks. It reads the arrival at each sink midway between the early and the late arrival, so that the derates drop out. The skew is the spread of these arrivals over the registers and memories of the level, and it must be within 5% of the clock's period (53.3 ps for ``clk`` and 500 ps for ``ring_clk``). The specification sets no skew bound, and 5% is the distance from the mean that sign-off's clocks check allows registers on port paths on ASAP7. The figure of ``report_clock_skew`` is printed beside it. It reads larger, because it also takes clock gates and engine pins as targets and adds the uncertainty.

At the top, an engine's registers are clocked at the arrival at its clock pin plus the engine's mean insertion delay from that pin. The engine's session at the same corner writes its mean register arrival and the arrival at the loads of its clock port. The engine's constraints drive the port through a ``BUFx4`` cell, whose delay lands on those loads, while inside the top the top's tree drives the pin, so the top's session takes the difference of the two as the insertion delay. Every register of the top on an engine's data pins (scan pins aside) must be clocked within 30 ps of that mean, the offset that the engine budgets allow (Constraints, section Engine budgets). The check also fails on a clock driver without parasitics, a clock without sinks, a sink that the clock does not reach, a clock port whose loads have no arrival, engine figures without that arrival, and a skew report that it cannot parse. The limits are in ``checks/clock_limits.tcl``.

The figures below come from ``make clock-check`` in run clock-offset-1, on the layouts built from commit cc71613 in a working build, which are those of release 2.0: the top's ``clk`` sinks read as in the release run make-signoff-7. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 18 10 14 16

   * - Level, corner
     - Clock
     - Sinks
     - Insertion delay
     - Skew
     - ``report_clock_skew``
     - Worst port register offset
   * - Engine, SS
     - ``clk``
     - 7,626 registers, 7 memories
     - 185.5 to 218.9
     - 33.4
     - 184.2
     -
   * - Engine, SS
     - ``ring_clk``
     - 103 registers
     - 79.9 to 84.3
     - 4.4
     - 42.1
     -
   * - Engine, FF
     - ``clk``
     - 7,626 registers, 7 memories
     - 106.6 to 131.2
     - 24.6
     - 124.6
     -
   * - Engine, FF
     - ``ring_clk``
     - 103 registers
     - 46.1 to 51.2
     - 5.0
     - 40.5
     -
   * - Top, SS
     - ``clk``
     - 7,828 registers, 4 memories, 4 engines
     - 345.8 to 388.3
     - 42.5
     - 247.5
     - 18.5 (E0)
   * - Top, SS
     - ``ring_clk``
     - 110 registers, 4 engines
     - 240.0 to 242.2
     - 2.2
     - 116.7
     - 7.0 (E3)
   * - Top, FF
     - ``clk``
     - 7,828 registers, 4 memories, 4 engines
     - 212.1 to 234.6
     - 22.5
     - 162.8
     - 9.4 (E1)
   * - Top, FF
     - ``ring_clk``
     - 110 registers, 4 engines
     - 147.2 to 148.5
     - 1.3
     - 84.1
     - 6.9 (E3)

The engine's mean register arrival is 193.9 ps for ``clk`` and 81.6 ps for ``ring_clk`` at SS, and 115.0 and 48.4 ps at FF, of which the port's driving cell takes 14.8 and 17.0 ps at SS and 8.9 and 10.4 ps at FF. The top's port registers lie 18.5 ps before to 6.3 ps after their engine's mean arrival at SS, and 9.2 ps before to 9.4 ps after at FF. The top's memories are clocked about 16 ps after its latest register at SS.

Flat timing of the same layouts, both netlists with their SPEF in one session, was read once for these offsets in run clock-offset-1, with a probe script that is not part of the project: at SS the top's port registers of E0 lie 18.1 to 2.4 ps before the mean arrival of E0's 7,626 registers in the flat tree, and those of E1 to E3 within 9.4 ps of theirs; at FF, E0's within 11.5 ps. The check's figures are within 0.5 ps of these at SS and 2.3 ps at FF. Before the driving cell was taken out, the check added its delay to the reference and failed in run make-signoff-7 at ``engine_offset u_engine0 clk`` with 33.2 ps, on the same layouts.

Two bad cases run with the check. ``tests/cases/clock_tight_skew.limits.tcl`` fails at ``skew clk`` with 33.4 ps against 10.7 ps, and ``tests/cases/clock_tight_offset.limits.tcl``, an offset bound of 1 ps, fails the top's session at SS at ``engine_offset u_engine0 clk``.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``make handoff-sdc-check`` shows that each hand-off SDC file times every port of its level as the project's constraints do, at its corner. For each level, mode and corner it runs two OpenROAD sessions on the final DEF and SPEF. The first reads the project's constraints as sign-off does, with the budget procedure and propagated clocks. The second reads the hand-off file in a safe interpreter that has no ``source`` and knows only the SDC commands, so a file that still sources the procedure, or calls any other command, stops at its line. Each session writes the worst setup and hold slack of every port, taken over the paths that start at an input or end at an output. ``checks/handoff_sdc_compare.py`` then prints one table for each run, by port group, and fails when a port differs by more than 1 ps or is missing from either session. A port without a timed path (a clock, a port held by case analysis, or an input that drives nothing) must be without one in both sessions. The figures are given in Integration, section Hand-off views.

The check has three bad cases. ``tests/cases/handoff_sdc_sourced.sdc`` still sources the procedure, and ``handoff_sdc_unknown.sdc`` calls ``mean_clock_arrival`` without it. Each must fail at reading, on the line that its expect file names. ``handoff_sdc_moved.tsv`` differs from ``handoff_sdc_project.tsv`` by 1.5 ps on one port and lacks another, and the comparison must fail on both.

The sessions run 4 at a time with one thread each (``make -j 4 handoff-sdc-check``). In run handoff-sdc-1 a top session took about 6 minutes, most of it in one path search from each of the 278 inputs.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``make signoff`` runs ``checks/signoff.sh``. It rebuilds both levels and their hand-off views (``make synth``, ``make final`` and ``make handoff``), which rebuilds every stage on a clean checkout and only what changed otherwise, and proves the final netlists of both levels against the RTL (``make eq-engine-final``, ``make eq-tmu-final``) before the hand-off. It then runs sign-off whole on the engine and on the top, in this order, because the top's ``levels`` check reads the engine's run in ``build/signoff/engine/``. The project's own checks follow: ``floorplan-check``, ``flat-timing``, ``clock-check`` and the checks of this section with their bad cases. The two scan shift steps (``scan-check`` and ``scan-check-bad-case``) start in the background right after the hand-off, once the cell models are built, because each simulation uses one core for over an hour and reads only the final netlists; their results are taken, and listed, after the last step.

Every step runs even after a failure, and each writes its log to ``build/signoff_steps/``. The script ends with one PASS, OPEN or FAIL line for each step and exits 1 if any step failed. A sign-off run is judged by its last line only, because the command exits 0 on SIGNOFF OPEN as well as on SIGNOFF PASS. Any other last line or exit code fails the step. To try the sequence without sign-off, give a stand-in command (``make signoff SIGNOFF=echo``). Both sign-off steps then fail, because ``echo`` prints no verdict.

Limits of these checks:

* The scan shift runs on the final netlists with zero-delay cells. It shows the chains' connection and order, not shift timing, which sign-off's ``shift`` mode times.
* The captured values are not compared with the logic, so a fault that shows only in capture is not caught.
* The four-state window opens when both resets are released, so outputs while the first reset is still asserted are not watched. Only two runs are made.
* The clock check takes each engine's insertion delay from the engine's own session, with the clock port's driving cell taken out, and not from the engine inside the top, whose pin sees the slew of the top's tree. In run clock-offset-1 the two differed by at most 2.3 ps; the comparison is not part of the check.
* The skew bound of the clock check is the project's choice, because the specification gives none.
* The hand-off constraints check compares with the project's constraints timed on the delivered SPEF, not with sign-off's own run, which extracts parasitics of its own. A comparison with sign-off's run was made once, on the engine in ``func`` (Integration, section Hand-off views).
* The hand-off SDC files were read by OpenROAD only. No other timer was tried.
