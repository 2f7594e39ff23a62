Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Concrete cases were worked through it step by step and its budgets were recomputed, and a fault is listed only where a failing case shows it.

Rows 1 to 14 are the findings of that review. Rows 15 to 20 are further cases found by reading the plan in the same way. All fixes are part of the specification. The pipeline and message models are described in :doc:`protocol` and the testbench runs in :doc:`verification`. A cover stays open until its test or run has passed. The statuses are those of the bench, model and layout runs in the runs record at this commit.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - After a reset the four engines rotate in step, so threads running the same program release together. Eight releases with waiting headers in two cycles need eight reads of the one read port of the wait buffer, and the last hand-over takes 11 cycles (29 with all 32 threads) against a limit of 8.
     - serious
     - A next-request register per thread, filled from the wait queue as soon as a request waits. A release with a waiting request goes on at once, and the wait-buffer read leaves the release path.
     - pipeline model, RTL hand-over assertion, deep
     - passed
   * - 2
     - The sustained run matches at the head of its lists, but 1,024 posted entries last only 3,072 cycles at one header per 3 cycles. Posting one receive per header then needs about 16 issue slots per engine against 12, with a slot lost after each release.
     - serious
     - The workload posts one receive per header. A head-match header and an appending posting use 4 + 5 of the 12 slots, and no slot is lost between requests.
     - workload
     - met at 8 threads, 2.754 cycles per header against the limit of 3.0 (run make-signoff-7). Release 1.x passed at 6 threads, 3.435 against its limit of 4.0 (run signoff-5).
   * - 3
     - Engine 0's posted pool is full. Posting R1 on list 4 overflows, an entry frees, posting R2 on list 4 is stored, and header H matches R2 although R1 was posted first. The unexpected pool has the mirror case.
     - serious
     - An overflow flag per list. While it is set, requests on the list search and match but are never stored.
     - overflow, message model
     - passed
   * - 4
     - The list-head words are never written before use. At power-on the first header reads an unknown head word, and after a core reset in mid-traffic the heads still point at entries of the emptied pools, so new allocations overwrite linked entries.
     - serious
     - After each core reset each engine writes its 256 list-head words empty and clears its pools and flags. The request ports stay not ready until all four engines are done.
     - four-state simulation, core_reset
     - passed
   * - 5
     - The list memories have no write mask. Rewriting the previous entry's next pointer on a mid-list unlink, or the old tail's on an append, also rewrites its handle, length or match bits.
     - moderate
     - The walk state keeps the previous entry's whole word, an append reads the old tail first, and both are counted in the issue budget.
     - mixed (two seeds), deep
     - passed
   * - 6
     - 19 headers wait on list 5. A posting on list 5 cannot queue, stalls the dispatcher for about 1,600 cycles and stops every list.
     - moderate
     - Postings queue on their lock entry in two linked wait-buffer slots.
     - message model, posting_burst
     - passed
   * - 7
     - A thread that meets an illegal instruction or loops in a walk keeps its lock. Its request gets no event, and later requests on the list wait forever.
     - moderate
     - A trap on an illegal instruction or a walk of more than 256 steps sends an error event, releases the lock, parks the thread and sets a sticky status bit.
     - trap
     - passed
   * - 8
     - A registered ready that takes the same synchronized reset as its logic is still high in the first reset cycle. A transfer then completes into logic that is being reset and is lost.
     - moderate
     - Each ready is reset one cycle before the logic behind it and released one cycle after it, from an extra synchronizer stage.
     - core_reset, ring_reset
     - passed
   * - 9
     - A posting is about 195 bits and does not fit a 128-bit request register. With registers as wide as a posting, the planned engine outline reached 58% utilization.
     - moderate
     - Request and next-request registers as wide as a posting, and an outline sized from the full count (about 86 x 190 um) in a die of about 410 x 205 um.
     - cell count of the first synthesis and placed utilization in the runs record
     - passed
   * - 10
     - Above 8 threads the register macros are 33.6 um tall. Stacked, they make the taller macro column 193 um in a 190 um outline.
     - moderate
     - The two register macros side by side, so that the column is at most 159.6 um.
     - floorplan check in CI
     - passed
   * - 11
     - Four engines, the top column and two channels need at least 384 um, which the die width did not give. With the engines on the die edges, the top ports could not be registered at their pins.
     - minor
     - A die sized from its parts, with top strips along the north and south edges and port registers in the nearest top area, their wire counted in the budget.
     - floorplan check in CI
     - passed
   * - 12
     - The engine budget took its minimum delays from the far engines. The near engines have no channel repeater and about 15 to 25 ps less delay at FF, so hold can fail at E1 and E2.
     - minor
     - Maximum delays from E0 and E3, minimum delays from E1 and E2.
     - flat timing at FF
     - passed (flat timing of run final-3: hold +10.0 ps at FF)
   * - 13
     - With ``scan_en`` registered inside the engines, the engines switch between shift and capture one cycle after the top and capture wrong values.
     - minor
     - Only functional ports are registered. The scan ports are timed in ``shift``.
     - scan shift simulation
     - passed on the final netlists of run final-3
   * - 14
     - With fewer than 8 threads the limit of 3.0 cycles per header cannot be met, and one header per 4 cycles is the target there.
     - minor
     - The limit becomes 4.0 if ``THREADS`` is set below 8.
     - throughput limit of the sign-off configuration, workload
     - passed in release 1.x, with the limit at 4.0 for 6 threads (run signoff-5). The sign-off limits of release 2.0 hold 3.0 for the design's 8 threads and have no 4.0 below 8, so a build with fewer threads is judged against 3.0.
   * - 15
     - List L is flagged, and the host, with its software queues empty, clears the flag over the ring. Before the clear lands, header H1 overflows to the host. Posting P1, which matches H1, arrives after the clear and is stored, so H1 and P1 never meet and a later header can take P1.
     - serious
     - Arm and clear are requests on the posting port that take the list's lock and return an event. Any unstored request disarms the list, and clear works only while the list is armed.
     - message model, overflow
     - passed
   * - 16
     - A core reset falls between the two beats of posting A. The host then sends A's second beat, which is paired with the first beat of posting B, and every later posting is built from halves of two postings.
     - serious
     - Bit 127 marks first and second beats. A second beat with no first is discarded, and of two first beats the older is dropped, each setting a sticky status bit.
     - core_reset
     - passed
   * - 17
     - Thread T holds list L with an empty next-request register. Header H2 for L is on its way to that register when T releases with ``rel_next`` low. The lock entry frees L, H2 runs without a lock, and header H3 for L goes to another thread, so two threads rewrite one list.
     - serious
     - Each lock entry counts the requests sent to its thread and not yet released, and only a count of 0 with an empty wait queue frees it. ``rel_next`` plays no part.
     - message model, pipeline model, deep
     - passed
   * - 18
     - The host pre-posts 200 receives on one list while headers for other lists arrive every 3 cycles. The postings fill the wait buffer, the oldest-first dispatcher stalls on posting 67, and headers for free lists wait behind it for over 5,000 cycles.
     - serious
     - Dispatch order is the arrival order. The last 36 wait-buffer slots are kept for headers, and a posting waits at its port, with later headers passing it, while fewer than 38 slots are free.
     - posting_burst
     - passed
   * - 19
     - Groups of 16 headers and 16 postings on 32 lists of one engine, then of the next engine. Each engine's load is within budget, but requests for a full engine stall the dispatcher, the other engines run dry, and the rate falls to about 6.8 cycles per header.
     - moderate
     - A queue per engine in the wait buffer takes a request for a full or halted engine and all later requests for it, while requests for the other engines are dispatched.
     - engine_burst, message model
     - passed
   * - 20
     - All 32 threads run headers with headers in their next-request registers, and each lock has two postings waiting except the last, whose second waiting request is a header. Threads release one per cycle. The posting refills take 64 reads first, and the waiting header reaches its engine about 15 cycles after its thread's release.
     - serious
     - Header refills are served before posting refills, and slow header hand-overs before both (see case 7 of the second table). The 8-cycle limit is asserted on each header hand-over.
     - RTL hand-over assertion, mixed, deep, 24-thread hand-over run
     - passed

Findings on the first full pass
-------------------------------

The first full pass, with both levels signed off against the first limits, was read again as a physical design hand-off. The second table lists what that reading found, and case 7, which the hand-over cover of case 2 found in the testbench. Each fix is recorded in the runs record with its figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Cover
     - Status
   * - 1
     - A chip team reads a hand-off SDC in its own timer without the sign-off command, and the file stops at its first ``source`` line, because the port budgets came from a procedure file of that command.
     - serious
     - ``make handoff`` writes each mode's SDC for each corner with plain numbers, from ``flow/handoff_sdc.tcl``, and marks it as generated. The project's own constraints keep their form.
     - ``make handoff-sdc-check``: port slacks with the hand-off SDCs against the project's, within 1 ps, both modes at SS and FF
     - passed: largest difference 0.001 ps (run handoff-sdc-1)
   * - 2
     - Two claims in the verification document rested on work outside the checkout: an assertion on the append phase in a copy of the RTL, and a probe that counted release-crossing trials with the posting in flight.
     - serious
     - Both are monitors in ``tb/tmu_monitors.sv``, bound to the RTL by the testbench in every run of ``make bench``, with a cover of the longest header hand-over through the wait buffer (``FIGURE handover_max_cycles``) and a directed hand-over case in the deep run. Sign-off's design check refuses a ``bind``, so its own bench runs are built without them.
     - ``make bench`` and ``make bench-monitor-bad-cases`` in CI
     - passed: no done issued in append phase 2 among 44,343, 5 of 36 trials with the posting in flight, hand-overs of 8 cycles at most before case 7 and 5 after
   * - 3
     - The equivalence proof of the placed engine ran with the RTL's unknown values as don't-care, so an x could have let any netlist value pass.
     - moderate
     - No RTL change was needed. The out-of-range thread reads were already written as a parked thread with zero state. The x left in the engine is the default arm of priority selects in the reference, and at the top the 24-entry lock tables read by 5-bit indexes. Every job now proves with ``golden_x: free``.
     - ``make eq-engine-placed`` in CI, ``make eq-tmu``
     - passed
   * - 4
     - The specification gave only the estimate of the top (14,000 cells) while synthesis gave 31,192, and 139,640 for the whole unit against about 110,000.
     - minor
     - The specification's Area section gives the synthesized size as the planned one, with the top split by unit from ``make synth-tmu-units``. No function was padded or cut.
     - synthesis report
     - done
   * - 5
     - Sign-off counted 13,368 engine and 15,504 top endpoints as excepted, and the constraints document did not say what they were.
     - moderate
     - The constraints document lists them by kind, and ``make excepted-endpoints`` shows that no exception removes or bounds a path between two ``clk`` registers. Most are the scan enable pins in ``shift``, whose two input delays make them crossings.
     - ``make excepted-endpoints``, with a bad case, in ``make signoff``
     - passed
   * - 6
     - The run with a slowed core clock that showed stale acknowledges on the ring handshake was not in the repository.
     - minor
     - Release 1.0 kept it as a listed miss. Release 1.1 makes both ring handshakes two-phase and fixes them by ECO (see finding 8).
     - ``make bench-slow-core``, in CI
     - closed in release 1.1, see finding 8
   * - 7
     - With one-turn arms or clears behind walks on all 24 threads, a slow header hand-over waited behind header refills of lower-numbered entries and took 10 cycles against the limit of 8.
     - serious
     - The read arbiter grants slow header hand-overs ahead of refills. The RTL change is recorded with this reason.
     - ``make bench-handovers`` in CI, the RTL assertion in every run
     - passed: 5 cycles at most with 24 threads (six per engine) and 4 with 32 (eight per engine), run reserve-1
   * - 8
     - A chip runs its core clock slow at times, and a ring access then returned the word of another access: the ring nodes paired a late acknowledge of an abandoned request with the next one (finding 6). The same construction stood in the top's register node.
     - serious
     - Release 1.1: both handshakes are two-phase. An access stays outstanding until its own answer comes, the held address and data change only while none is, a frame that ends first reports the access refused, and a core reset answers an outstanding access as refused. Made as a functional ECO on the routed layouts of release 1.0 (Release 1.1 ECO).
     - ``make bench-slow-core`` and ``make bench-slow-core-top`` with their bad cases, in CI; the handshake models in ``make model``
     - closed. Before (release 1.0, run slow-core-2): engine 323 wrong answers and 112 answers taken from another request, from 23.7 ns up; top 16 and 476, from 26.1 ns up. After (release 1.1): 0 wrong and 0 taken from another request at every period from 1.0667 ns to 1 us, at four phases

Review of the release 2.0 plan
------------------------------

The plan for release 2.0, eight threads per engine, was reviewed in the same way. Its findings continue the numbering of the first table after row 14, so rows 15 to 18 below are not the further cases 15 to 18 of that table. The testbench of this step measures each finding at six and at eight threads, with the RTL of release 1.1 changed only by the define ``TMU_THREADS``. Fixes to the RTL follow in the next step, against the testbench as it stands here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 15
     - When every engine is busy, nearly every request passes through the wait buffer, and a header with its posting needs three reads of its one read port. The block would then stop at one header per 3 cycles.
     - serious
     - Measure the workload at eight threads, with the read-port use and the share of requests that pass through an engine queue, before the rate is pushed. If the buffer limits the rate, send fewer requests through it, within the 32 macros.
     - The workload run, whose ``make bench`` form prints ``wait_read_use``, ``wait_write_use`` and ``queued_share`` beside ``cycles_per_header`` (Verification, section Wait-buffer port use)
     - met at eight threads with the reserve of 36 slots of row 18 (run reserve-2): 2.754 cycles per header, read port 82.4% and write port 82.3% busy, 76.6% of requests queued. At six threads 3.430, with 82.1%, 81.6% and 93.9%. With the reserve of ``8*THREADS`` (run reserve-1) the figures were 2.751, 80.9%, 80.6% and 74.9% at eight threads and 3.461, 79.3%, 78.8% and 91.5% at six. With the constant reserve (commit fb07b44) the figures were 2.752, 82.8%, 82.7% and 77.0% at eight threads and 3.435, 81.9%, 81.5% and 94.0% at six, as in run bench-threads-1. The goal of 3.0 is met without a change to the wait buffer.
   * - 16
     - Walks on all 32 threads that end in one rotation, each with a clear next and a header waiting behind it, were estimated to queue about 24 slow hand-overs at the read port, the last after about 21 cycles against the limit of 8 (about 15 at six threads).
     - serious
     - Hold the limit in this aligned case, for example by holding short requests for four turns before their release, with the rate fix of row 15 if one read port is still too few.
     - ``make bench-handover-aligned`` at six and eight threads, in CI, judged by the RTL assertion and the hand-over monitor
     - passes at eight threads with the reserve of 36 slots (run reserve-2), as with ``8*THREADS`` (run reserve-1): the longest hand-over through the wait buffer takes 4 cycles, and 5 at six threads, unchanged from the constant reserve, and the staggered hand-over case on all threads gives the same 4 and 5. In run bench-threads-1 there were 3 such hand-overs at six threads and 5 at eight. A thread releases only when its event has room, so at most 17 of 24 and 19 of 32 threads released within 8 cycles, and the estimated pile-up did not form. Larger bursts stay untested.
   * - 17
     - At eight threads the twelve sign-off runs were estimated to grow from 36.4 s to 42 to 45 s, beyond sign-off's 40 s, which gate simulation and the mutant runs repeat.
     - serious
     - Time the twelve runs at eight threads and hold them to about 34 s, with stress cases in the project's own runs.
     - The run times in ``make bench`` and in sign-off's own build (Verification, section Run times)
     - met in run make-signoff-7, an earlier release run of the same layouts: the twelve runs of ``make bench`` with the monitors took 28.6 s at eight threads, within the 34 s aimed at, and sign-off's own build ran them in 6.0 s in the engine's run and 9.9 s in the top's (its figure ``rtl_simulation_s``), within its 40 s. In run bench-threads-1, before the reserve of row 18 changed, ``make bench`` took 35.0 s at six threads and 38.7 to 39.9 s at eight on a quiet machine, and sign-off's build 8.6 s and 12.0 s. In run make-signoff-8, on a slower machine, the same twelve runs took 61.0 s together, above the 34 s aimed at, and sign-off's build 13.0 s and 18.6 s, within its 40 s. In the release run make-signoff-9 they took 46.5 s, above the 34 s aimed at, and sign-off's build 12.2 s and 13.0 s. Each figure is one run's wall time, which the machine and its other load move.
   * - 18
     - The top's widths were fixed at six-thread values, and the header reserve is a constant 32 slots, which at eight threads equals the lock entries, so a header waiting for every lock entry fits only while no header sits in an engine queue.
     - moderate
     - Support 6 to 8 threads in the top and stop elaboration outside them, and derive the reserve from ``TMU_THREADS``.
     - The define and the top's elaboration stop; ``make bench-header-reserve`` at six and eight threads, in CI
     - done (commits ccabe0e and 0978996, runs reserve-1 and reserve-2). The elaboration stop is in place. The reserve was first ``8*THREADS`` slots, 48 at six threads and 64 at eight, which took the header reserve case's longest header stall from 41 to 0 cycles at six threads and from 24 to 0 at eight, but failed the locked testbench's deep run at eight threads: its release-crossing case keeps about 84 slots of chains waiting beside its trial and passes only with 38 slots or fewer reserved. A hold of a header behind an older waiting posting of its list did not cure it (run reserve-1). The reserve is now 36 slots, one for a header waiting on each lock entry that a thread can hold (32 at eight threads) and one for a header in each engine queue, three at six threads. Every run of the testbench passes at both counts. The header reserve case's longest stall is 20 cycles at eight threads, with all 48 headers behind the burst placed 14 cycles after the first walk ends, and 0 at six.
