Header reserve from the thread count
====================================

Run reserve-1 measured the wait buffer's header reserve before and after commit ccabe0e, which keeps ``8*THREADS`` slots for headers (48 at six threads, 64 at eight) in place of the constant 32, as the Design review asks in its row 18 of the release 2.0 plan. Before is commit fb07b44. It ran ``make bench``, ``make bench-header-reserve``, ``make bench-handovers`` and ``make bench-handover-aligned`` at six and eight threads, and sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` checks of the top at eight threads on both RTLs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Six threads, before -> after
     - Eight threads, before -> after
   * - Header-reserve case, longest header stall
     - 41 -> 0 cycles
     - 24 -> 0 cycles
   * - Same, last header taken (first walk ends at)
     - 4,938 -> 4,891 (4,929)
     - 5,347 -> 5,316 (5,329)
   * - Same, burst postings taken before the stall
     - 32 -> 24
     - 28 -> 12
   * - Workload, cycles per header
     - 3.435 -> 3.461
     - 2.752 -> 2.751
   * - Workload, read and write port use of the wait buffer
     - 0.819 / 0.815 -> 0.793 / 0.788
     - 0.828 / 0.827 -> 0.809 / 0.806
   * - Workload, share of requests queued
     - 0.940 -> 0.915
     - 0.770 -> 0.749
   * - Workload, fewest free slots
     - 29 -> 45
     - 30 -> 62
   * - Engine burst, cycles per header
     - 2.302 -> 2.380
     - 2.294 -> 1.929
   * - Longest hand-over, all threads / aligned case
     - 5 / 5 -> 5 / 5 cycles
     - 4 / 4 -> 4 / 4 cycles
   * - Bench runs passing
     - 12 of 12 -> 12 of 12
     - 12 of 12 -> 11 of 12 (deep fails)

Every header behind the posting burst, 40 at six threads and 48 at eight, is now placed before the first walk ends.

The deep run fails at eight threads with the derived reserve:

.. code-block:: text

   BENCH FAIL cycle 58916: release crossing: no event for posting #3384 op 0 list 435 ...
   deep: release crossing on engine 3, header latency 38 cycles

Its release-crossing case keeps filler chains in the wait buffer and passes only while more than 88 slots lie outside the reserve. A sweep of the reserve at eight threads passed up to 38 slots and failed from 40. With 64 reserved, a trial's posting waits at its port and the header sent behind it is dispatched first and stored, which the specification allows (Specification, section Dispatch order: the order of a header and a posting that arrive close together is free). The testbench expects the posting first. The testbench is locked, so the run is a listed miss at eight threads in ``tb/misses.txt``, and the item stands on the pending list.

Sign-off's checks of the top at eight threads:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before (fb07b44)
     - After (ccabe0e)
   * - design
     - pass, 14 of 14
     - pass, 14 of 14
   * - bench
     - pass, 16 of 16
     - fail, 15 of 16 (``run/test=deep``)
   * - coverage
     - pass, lines 100% (1,232 of 1,232), branches 99.3% (566 of 570)
     - not measured: the check stops because the deep run fails
   * - mutants
     - pass, 30 of 30 and 20 of 20 in control logic
     - not measured, for the same reason

The header-reserve monitor's bad case now sets its bound at 80 slots, because at 40 the posting-burst run passes at both counts. The monitor still takes 32 slots as its bound unless ``+header_reserve_slots`` is given, and no run of the testbench gives it, so in normal runs it checks a weaker bound than the RTL's. The header-reserve case prints how many burst postings fit outside the reserve from a fixed 34, which is now wrong, and it offers the headers behind the burst 16 cycles (six threads) and 32 cycles (eight) later than it meant to. Its checks do not depend on that timing.

A trial that was not kept
-------------------------

A trial on a branch of its own (from commit fc064c5) kept arrival order between a waiting posting and a header of the same list: the posting station compared the present header's list with each queued posting that arrived before it, and the dispatcher held the header while those postings waited for room. Arm and clear requests took the same rule. It removed the order failure, and the deep run's first 19 trials then passed at eight threads, but the run still failed from trial 19 of 37:

.. code-block:: text

   BENCH FAIL cycle 62285: release crossing: no event for posting #3460

The case's filler postings also wait for room, the top-ups before the first trial use up most of their chains, and engine 3's filler threads come free before the sweep ends. With the hold, the deep run passed with 48 slots reserved and failed with 52. The hold also cost the header-reserve case what the derived reserve had gained:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, derived reserve -> with the hold
     - Eight threads
     - Six threads
   * - Workload, cycles per header
     - 2.751 -> 2.762
     - 3.461 -> 3.456
   * - Header-reserve case, longest header stall
     - 0 -> 71 cycles
     - 0 -> 87 cycles
   * - Deep run
     - fails -> fails (from trial 19)
     - passes -> passes

The trial was not merged. Any reserve that holds the header-reserve case's headers (at least 48 slots at eight threads) fails the deep run, with or without the hold, so the deep run stays a listed miss until the locked testbench is revised.
