Header reserve of 36 slots
==========================

Run reserve-2 decided the wait buffer's header reserve of release 2.0. Commit 0978996 sets the reserve to 36 slots at every supported thread count, in place of ``8*THREADS`` (64 at eight threads) from commit ccabe0e, and commit b4d18ce makes the header-reserve monitor check that bound in every run of ``make bench``. The run made ``make bench``, ``make bench-header-reserve``, ``make bench-handovers`` and ``make bench-handover-aligned`` at eight and at six threads, ``make bench-monitor-bad-cases``, the slow-core runs and their bad cases, and sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks of both levels at eight threads.

The failure
-----------

With 64 slots reserved the locked testbench's deep run failed at eight threads (run reserve-1):

.. code-block:: text

   BENCH FAIL cycle 58916: release crossing: no event for posting #3384 op 0 list 435 ...
   BENCH FAIL cycle 58916: header behind the crossing posting: event type 2, expected 1

A trace of the dispatcher's lookup on that run, printed from a copy of the RTL that was not kept, showed the cause. The posting station held an earlier posting of engine 3 (list 963) that needed two slots with 64 free, so the trial's posting on list 435 waited behind it, and the header sent behind the trial's posting was dispatched first and stored:

.. code-block:: text

   cycle 58783  trial's header on list 435 allocated; posting station on list 963, 64 slots free, no posting room
   cycle 58829  header behind the trial's posting, list 435, allocated; the posting station still waits
   cycle 59191  trial's posting on list 435 at the lookup: engine queue, 65 slots free, no posting room
   cycle 59192  trial's posting placed, 66 slots free

The case keeps seven filler chains on engine 3, four of headers and three of postings, each ten rounds deep when sent (the testbench's own comment asks for 84 slots for them, as at six threads), and its trial's posting and the two headers behind it need four more. Headers may use the reserve, postings may not, so the fillers' posting chains and the trial's posting fit only while 88 slots or more lie outside the reserve. A sweep in run reserve-1 passed with 38 slots reserved and failed from 40.

Three attempts
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Attempt
     - Deep run at eight threads
     - Header-reserve case, longest header stall at eight / six threads
     - Kept
   * - ``8*THREADS`` slots, one for a waiting header and one for an engine-queue header per thread (commit ccabe0e, run reserve-1)
     - fails (its first three trials and later ones)
     - 0 / 0 cycles
     - until this run
   * - The same reserve, and a header held behind an older waiting posting of its list (branch from fc064c5, run reserve-1)
     - fails from trial 19 of 37
     - 71 / 87 cycles
     - no
   * - 36 slots: one for a header waiting on each lock entry that a thread can hold (32 at eight threads) and one for a header in each engine queue (commit 0978996, this run)
     - passes
     - 20 / 0 cycles
     - yes

The Design review's row 18 of the release 2.0 plan asks for a reserve that keeps room for a header on every lock entry and in every engine queue. Thirty-six slots do that at eight threads with one header per engine queue, and at six threads, where only 24 lock entries can be held, they leave three per engine queue. Any reserve from 32 (the monitor's bound in the locked testbench) to 38 (the deep run's) passes the locked testbench at eight threads, and 36 is the smallest of them that keeps a slot for every engine queue. Thirty-six slots cannot hold the header-reserve case's 48 headers behind its burst at eight threads at once, so that case's stall comes back in part; the case still passes, and its headers are all placed 14 cycles after the first walk ends.

The header-reserve monitor had taken 32 slots as its bound in every run, because no run gave ``+header_reserve_slots``. The bench runner now reads the reserve from the wait buffer that it builds and passes it to every run that sets no bound of its own (commit b4d18ce), and a wait buffer whose reserve it cannot read stops the runner before the build. That bad case is in ``make bench-monitor-bad-cases`` and fails with ``no header reserve`` as expected.

Figures
-------

From ``make bench`` and the own runs at commit b4d18ce, before (commit ccabe0e, run reserve-1) and after:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Eight threads, before -> after
     - Six threads, before -> after
   * - Reserve
     - 64 -> 36 slots
     - 48 -> 36 slots
   * - Bench runs passing
     - 11 of 12 -> 12 of 12
     - 12 of 12 -> 12 of 12
   * - Workload, cycles per header
     - 2.751 -> 2.754
     - 3.461 -> 3.430
   * - Workload, read and write port use of the wait buffer
     - 0.809 / 0.806 -> 0.824 / 0.823
     - 0.793 / 0.788 -> 0.821 / 0.816
   * - Workload, share of requests queued
     - 0.749 -> 0.766
     - 0.915 -> 0.939
   * - Workload, fewest free slots
     - 62 -> 34
     - 45 -> 33
   * - Engine burst, cycles per header
     - 1.929 -> 2.294
     - 2.380 -> 2.349
   * - Header-reserve case, longest header stall
     - 0 -> 20 cycles
     - 0 -> 0 cycles
   * - Same, last header behind the burst taken (first walk ends at)
     - 5,316 -> 5,343 (5,329)
     - 4,891 -> 4,891 (4,929)
   * - Longest hand-over, hand-over / aligned case
     - 4 / 4 -> 4 / 4 cycles
     - 5 / 5 -> 5 / 5 cycles
   * - Deep run, release-crossing trials released with the posting in flight
     - (fails) -> 4 of 36
     - 5 of 36 -> 5 of 36
   * - Header-reserve monitor, bound and violations
     - 32, 0 -> 36, 0
     - 32, 0 -> 36, 0

The deep run's line leaves ``tb/misses.txt``, because a listed run must fail, and every row of the pending list, all of which stood on that run, left it.

Sign-off's function checks at eight threads, ``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on the RTL of commit 0978996 (``make signoff-engine signoff-tmu``):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Engine
     - Top
   * - bench
     - pass, 16 of 16 (deep failed with 64 slots)
     - pass, 16 of 16 (deep failed with 64 slots)
   * - coverage
     - pass, lines 100% (549 of 549), branches 98.8% (320 of 324)
     - pass, lines 100% (1,232 of 1,232), branches 99.3% (566 of 570)
   * - mutants
     - pass, 28 of 30, 19 of 20 in control logic
     - pass, 30 of 30, 20 of 20 in control logic

The engine's control survivor is the one of run bench-threads-1 at eight threads (``disp_next_q`` held at 0 in the second-beat strobe of thread 6), which no sequence at the top's ports reaches (Verification, section Not covered). The top's two survivors of the measurement without the deep run in run signoff-8-1 (bit 6 of the wait buffer's free count, bit 92 of engine 0's match data) are caught now that the deep run passes.
