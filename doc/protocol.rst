Ordering protocol models
========================

The ordering protocol (dispatcher, lock table, wait buffer, next-request registers and release) is checked in two Murphi models before its RTL is written. The message model follows every message between the top and the engines, with any latency, and treats a message that the receiving state does not expect as an error. The pipeline model follows the lookup and release pipeline cycle by cycle, with its tables and with only the stalls and bypasses that the protocol states. You run both with ``make model``, which calls ``model/run.sh``, together with the ring handshake models of section `Ring handshake models`_. The script needs the Debian package rumur and a C compiler, builds into ``build/model/``, compiles each verifier with ``-O2 -mcx16`` and stops any run after twenty minutes. CI and ``make signoff`` run it.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - At most one valid lock entry per list. A thread holds, runs or is sent only requests of the list its entry holds, so a lock is never freed while a request of its list is in flight or running. The pending count of every entry equals the requests sent to its thread that it has not released.
   * - Data
     - Each dispatched request produces exactly one event. A request read from the wait buffer is the one written, and the two slots of a posting hold the same request.
   * - Order
     - Per list, the events are produced in dispatch order (each request carries its dispatch number, which the engine compares when the event is produced). The host's view of arm, overflow and clear events agrees with the flag rules.
   * - Deadlock
     - Message model: from every reachable state, a state where every request has completed can be reached (rumur liveness), and no state is stuck. Pipeline model: every run that ends has completed every request and emptied the wait buffer.
   * - Pipeline bounds
     - A hand-over reaches the engine request register within 8 cycles of the release register. A request that is waiting when its thread starts a request is in the next-request register before that thread releases again.

Unexpected messages that are errors: a first request (``disp_next`` = 0) for a thread that is not parked, a next request for a full next-request register, a release for an entry that is free or has a pending count of 0, a request on the wrong engine, and two requests for one engine request input in one cycle.

Sizes and results
-----------------

The sizes are the smallest at which requests collide. The wait buffer is scaled with its posting reserve (1 slot kept for headers). Every posting-port request takes two slots. The figures below come from ``make model`` on the project's development machine, each verifier running 4 threads of the machine. The models' own thread counts are given with each run and do not follow ``TMU_THREADS``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 10 16

   * - Run
     - Size
     - States
     - Time
     - Result
   * - messages
     - 2 engines x 2 threads, lists 0 and 2 on engine 0 and list 1 on engine 1, 4 requests, 4 slots, 1 malformed posting beat, headers, postings, arm and clear
     - 2,889,408
     - 165 s
     - passed
   * - messages_queue
     - as above with 1 thread per engine, so the engine queue is used
     - 828,222
     - 31 s
     - passed
   * - pipeline
     - 4 engines x 1 thread, one list per engine, 4 requests (headers and postings), 6 slots, shortest request 12 cycles
     - 3,074,701
     - 73 s
     - passed

In the pipeline run all four engines release in one cycle (1 state), and a release meets a request for its own entry in 15,356 states.

Three runs use a fault switch and must fail. Each one did.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Fault
     - Found
   * - messages_free_on_rel_next
     - The top frees the lock on a release with ``rel_next`` = 0
     - a thread carries a list it does not hold
   * - messages_queue_hit_ahead
     - Lookup rule D1 as first written (see below)
     - event out of dispatch order
   * - pipeline_free_on_rel_next
     - As the first, cycle by cycle
     - pending count differs from the requests outstanding

Counterexamples and their tests
-------------------------------

Each counterexample is to become a testbench case:

1. Request overtakes its list in the engine queue. With every thread of engine 0 holding another list, headers H1 and H2 on list 0 go to the engine queue. A thread releases, H1 leaves the engine queue and takes the lock, and H3 on list 0 arrives while H2 is still queued. Rule D1 as first written sends H3 to the thread as its next request, and H3 takes effect before H2. The test fills engine 0's threads, sends H1 to H3 at these points, and checks that list 0's events leave in the order H1, H2, H3.
2. Release crosses a next request. A header and a posting on list 0 are sent back to back, so the posting travels as the next request. The header finishes before the posting reaches the thread, and the thread releases with ``rel_next`` = 0. The lock must stay held until the posting's release. The test then sends a request on another list of engine 0 and checks that it does not get the thread, and that both events of list 0 are in order.
3. Four engines releasing in one cycle, each with a request arriving for its lock in the same cycle. The test asserts that every hand-over reaches the engine request register within 8 cycles.

Decisions
---------

These points are not fixed by the protocol text, and the models use the choices below. The RTL must follow them.

- The lookup of a request (rule D1) sees the lock entries after this cycle's releases, and nothing else of this cycle. The read arbiter for refills, hand-overs and engine-queue service sees the registered entries.
- The pending count is written once a cycle as the old count, minus this cycle's release, plus each request sent this cycle. The values 2 and 1 in rules D2 and D3 are increments, so a refill and a release of the same entry in one cycle leave the count at 1. The entry is freed at the end of the cycle in which its count is 0 and its wait queue empty, so a request that meets the release (rule D5) keeps the lock.
- A refill sends ``disp_next`` = 1 if the registered count is 1, and a hand-over with ``disp_next`` = 0 if it is 0. A thread that is parked starts either one.
- A wait queue can lose its last request to a read and gain one from the lookup in the same cycle, and an engine-queue request can be relinked onto a wait queue in the cycle a new request is appended to it. The head, tail and next-pointer writes must be merged in that order.
- Among refills of the same kind, the lowest entry index wins.
- Arm and clear take two wait-buffer slots and obey the posting reserve, as every posting-port request does.
- A request whose list is held goes to the engine queue while that engine queue is not empty. At the head of the engine queue it is relinked onto its lock's wait queue, and this relink does not wait for a free thread. This fixes the fault in counterexample 1.

What the models leave out
-------------------------

- Engine halt and core reset. Every engine is running.
- The event merger and event queue. Events are checked when the engine produces them, which gives the same order because events of one engine leave in the order they are produced.
- List contents. Whether a request matches, is stored or overflows is chosen freely, and a full pool is a free choice.
- Thread choice. Any free thread is taken, which covers round-robin.
- The order between the header port and the posting port, which is free (either station may dispatch first in the message model, and the header goes first in the pipeline model).
- The wait-buffer write port. Both slots of a posting are written in its dispatch cycle.
- In the pipeline model: beat assembly, arm and clear, and the engine queue (with one thread per engine a request never finds its engine without a free thread). A hand-over through a wait-buffer read (rule D2 with a waiting request) was not reached at this size, so the 8-cycle bound was checked on hand-overs through the next-request register and through rule D5 only. The shortest request is 12 cycles instead of 32, which leaves the refill less time than the engine has. Liveness is not checked, because its pass ran past four minutes at 3 requests.
- Two requests for one engine in one cycle (a wait-buffer read and a direct dispatch to another thread of the same engine) cannot occur with one thread per engine. The protocol states no stall for it, and the pipeline model asserts that it does not happen. With two or more threads per engine it can happen, and the RTL needs either a stall of the lookup or a second output station.

Ring handshake models
---------------------

``model/tmu_handshake.m`` models the handshake between the engine's ring node and its register access unit (Engine, section Ring node), and ``model/tmu_node_handshake.m`` the one between the top's register node and its bridge. Each side takes any number of its own clock steps between the other's, so every ratio and phase of the two clocks is covered. The request and the acknowledge each pass a synchronizer, and the frame moves byte by byte from the decide byte to the byte that takes the answer and on to its end, where the node gives up. Each access carries an identity on the held address and data, which the ring side may be writing while the core side samples them. Core resets and ring resets of any length come at any step.

The models check that no answer that a node counts for a frame belongs to another access, that the core side never performs an access with an identity other than its request's, that no access is performed twice or without a frame that asked for it, that a read reported as performed returns its own word, and that the handshake always returns to rest. Covers show that each kind of interleaving is reached.

Release 1.0's four-phase handshakes are kept as bad cases (``HANDSHAKE_1_0``, ``NODE_1_0``), and each fails: in the engine a late acknowledge answers the next request, and a write is performed after the next frame has changed its direction bit. A first version of release 1.1's engine fix, which held the request high until its acknowledge, also failed with a core reset: a reset between an acknowledge and the request's fall made the core answer the same request again. The two-phase handshake of release 1.1 replaced it.

``model/run.sh`` runs the engine's model without resets, with core resets, with ring resets, with both under the reset-order rule of the Interface document (section Resets), with frames cut at any byte, and with each bound of that rule cut by one step, which must fail. It then runs the top's node without resets, with core resets and with ring resets, and release 1.0's node. The top's node with both resets under the reset order explores about 23 million states, far more than the engine's, because the node also waits for the synchronized running bit of the core domain. ``model/run.sh node-long`` runs it alone, with the safety properties only, since the liveness pass would take hours. ``model/run.sh misses`` runs both models with both resets and no rule, which fail (Verification, section Listed misses).

The table gives the runs of ``model/run.sh`` and ``model/run.sh node-long`` on the models of release 1.1, with 4 verifier threads. A run that must find a given fault searches on one verifier thread, because with several the first violation met depends on their timing: on four threads the release 1.0 handshake's bad case once met its other fault first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - States
     - Result
   * - ``handshake_no_core_reset``
     - 2,567
     - passed
   * - ``handshake`` (core resets)
     - 248,746
     - passed
   * - ``handshake_ring_reset``
     - 2,647
     - passed
   * - ``handshake_ordered_resets``
     - 1,884,536
     - passed
   * - ``handshake_release_2_core_cycles``, ``_release_4_ring_cycles``, ``_quiet_1_ring_cycle``
     - 19,529, 108,130, 6,554
     - each fails as it must, with an access that no frame asked for or of another identity
   * - ``handshake_cut_frames``, ``handshake_cut_frames_ring_reset``
     - 258,634, 2,704
     - passed
   * - ``handshake_1_0``, ``handshake_1_0_late_acknowledge``
     - 530, 1,530
     - each fails as it must, with an access of another identity and with an acknowledge that answered another request
   * - ``node_handshake_no_resets``
     - 10,371
     - passed
   * - ``node_handshake`` (core resets)
     - 938,359
     - passed
   * - ``node_handshake_ring_reset``
     - 84,954
     - passed
   * - ``node_handshake_1_0``
     - 2,421
     - fails as it must, with an access performed twice
   * - ``node_handshake_ordered_resets_safety`` (``node-long``)
     - 23,454,030
     - passed, without the liveness property

Before the top's node launched only while the core domain runs, ``node_handshake_ordered_resets`` failed within 216,370 states. A read was launched while the core ran, the core entered reset, a ring reset cleared the request, the core in reset copied the old phase into its acknowledge, and the next read took that acknowledge as its own answer.
