Testbench at six and eight threads
==================================

Run bench-threads-1 judged the testbench at both thread counts on commit dd32aa6, with the RTL of release 1.1 changed only by the define ``TMU_THREADS``. It ran ``make bench``, ``make bench-handovers``, ``make bench-handover-aligned``, ``make bench-header-reserve``, ``make bench-slow-core`` and ``make bench-slow-core-top`` at six threads and again with ``THREADS=8``, and sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` checks of both levels at six threads and from a copy of the commit with ``rtl/tmu_threads.vh`` set to 8:

.. code-block:: sh

   signoff run signoff/tmu.toml --only design,bench,coverage,mutants --out build/signoff/t6_tmu
   signoff run signoff/engine.toml --only design,bench,coverage,mutants --out build/signoff/t6_engine

The four sign-off runs shared the machine, so their check times are longer than a run alone takes. The slow-core sweeps are recorded as run slow-core-4 (Integration notes, section Ring accesses at a slowed core clock).

Bench runs
----------

Every run passed at both counts, and ``tb/misses.txt`` lists no run. The workload's figures come from ``make bench``, whose monitors count the wait buffer's ports over the steady window.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Six threads
     - Eight threads
   * - ``cycles_per_header`` (workload)
     - 3.435
     - 2.752
   * - Steady window
     - 2,399 headers in 8,240 cycles
     - 2,399 headers in 6,602 cycles
   * - ``wait_read_use``, ``wait_write_use``
     - 0.819, 0.815
     - 0.828, 0.827
   * - ``queued_share`` (requests through an engine queue)
     - 0.940
     - 0.770
   * - Longest hand-over in the twelve runs
     - 5 cycles (ring run)
     - 5 cycles (deep run)
   * - ``make bench-handovers`` (24 and 32 lists)
     - 5 cycles
     - 4 cycles
   * - ``make bench-handover-aligned``
     - 5 cycles
     - 4 cycles
   * - ``make bench-header-reserve``
     - pass
     - pass
   * - Twelve runs in ``make bench``, quiet machine
     - 35.0 s
     - 38.7 and 39.9 s (two runs)
   * - Twelve runs in sign-off's build (``rtl_simulation_s``, top / engine)
     - 8.6 / 10.1 s
     - 12.0 / 9.2 s

At eight threads the read port is busy in 83% of the cycles, and 77% of the requests pass through an engine queue, against 94% at six. The rest go to a free thread at once, which lets the rate beat one header per 3 cycles although a queued header with its posting needs three reads. No change to the RTL is needed for the goal of 3.0, and the rate is 2.752 with the design's aim at 2.85 or less.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Level, threads
     - Lines, branches
     - Mutants, all and control
     - Check times (bench, coverage, mutants)
   * - Top, 6
     - 100% (1,231), 99.3%
     - 30 of 30, 20 of 20
     - 702, 783, 1,095 s
   * - Top, 8
     - 100% (1,232), 99.3%
     - 30 of 30, 20 of 20
     - 671, 824, 1,082 s
   * - Engine, 6
     - 100% (548), 98.8%
     - 28 of 30, 20 of 20
     - 702, 734, 950 s
   * - Engine, 8
     - 100% (549), 98.8%
     - 28 of 30, 19 of 20
     - 686, 713, 972 s

Release 1.1's run make-signoff-5 gave the top 99.8% of its lines and 98.9% of its branches. The top register read cut by a core reset in the core-reset run now reaches the register bridge's refused flag and the top node's refused answer. The engine's two survivors of the whole draw are release 1.1's (the ring node's byte-counter stop value and the unread append-phase bit). At eight threads the control draw also picked thread 6's second-beat strobe with ``disp_next_q`` stuck at 0, which survives:

.. code-block:: text

   note: survivor 101 (control): rtl/tmu_engine.v:147: disp_next_q stuck at 0 in '!disp_next_q', in the logic of thread[6].u_state.request_second

The mutant would take a next request's second beat as the running request's while that request waits for its second beat. The dispatcher sends the two beats of a request in consecutive cycles, so that state never meets a next request's beat at the engine, and no sequence at the top's ports reaches it (Verification, section Not covered).

Gate simulation
---------------

Sign-off's ``gatesim`` check ran the twelve runs of this testbench on release 1.1's synthesized and final netlists of both levels (``--only gatesim``, commit 8d67cdb, whose testbench is that of dd32aa6), from three random starts and from all ones. Both levels passed 24 of 24 items, the engine in 637 s and the top in 585 s. At eight threads no layout exists yet, so its gate simulation was not run.

Unchecked
---------

The twelve runs in ``make bench`` stay above the 34 seconds aimed at for eight threads.
