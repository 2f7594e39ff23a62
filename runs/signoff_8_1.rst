First full sign-off at eight threads
====================================

Run signoff-8-1 judged both levels of run final-8-3 (layouts of commit 1243b56, RTL of commit ccabe0e) with ``signoff run`` whole, the engine first, at ``-j 4`` with ``--record``, in both modes (``func`` and ``shift``) at SS, TT and FF. The own checks ran on the same build. Neither level is signed off: both fail only on the items that follow from the locked testbench's deep run, which fails at eight threads with the derived header reserve (run reserve-1), and the top also on its level check.

.. code-block:: text

   SIGNOFF FAIL engine (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tmu (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

The pending list was committed while these runs were under way, so their verdicts are FAIL and not OPEN. Its rows are the items that failed here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Engine
     - Top (engines as blocks)
   * - Setup, func at SS / TT / FF
     - +49.3 / +143.1 / +193.1 ps
     - +23.8 / +168.1 / +241.6 ps
   * - Hold, worst of both modes at SS / TT / FF
     - +17.4 / +12.9 / +9.1 ps
     - +37.9 / +22.5 / +14.6 ps
   * - Clock skew and insertion delay (sign-off's figures)
     - 24 ps, 193 ps
     - 31 ps, 371 ps
   * - Static IR drop, VDD / VSS (limits 1.0% and 2.0%)
     - 0.73% / 0.63%
     - 1.00% / 0.97%, without the engines' currents (see below)
   * - Power at the workload, TT
     - 61.5 mW (51.7 mW in its memories)
     - 61.6 mW (36.8 mW in its register files), without the engines
   * - Cells (sign-off's count, buffers and ties aside) / after synthesis
     - 31,819 / 31,825
     - 33,052 / 33,053
   * - Die area (goal)
     - 19,311 um2 (at most 19,320)
     - 96,464 um2 (at most 96,470)
   * - Utilization
     - 59.9%
     - 89.3% with the engines
   * - Cycles per header (goal 3.0)
     - 2.751
     - 2.751
   * - Twelve runs in sign-off's own build (``rtl_simulation_s``)
     - 6.3 s
     - 6.6 s
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - Gate simulation, synthesized and final netlists
     - 22 of 24 items (deep fails on both)
     - 22 of 24 items (deep fails on both)
   * - Check time of the whole run
     - 59 minutes
     - 72 minutes

The worst setup path of each level starts at ``evt_ready``. The worst hold paths run along the scan chains (``SI`` pins).

Every failed item is one of these:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=deep: BENCH FAIL cycle 58916: release crossing: no event for posting #3384 op 0 list 435 ...
   ERROR coverage     1 of 2 items passed
           error run: run test=deep of tmu_tb does not pass: BENCH FAIL cycle 58916 ...
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=deep of tmu_tb does not pass on the RTL as Yosys reads it ...
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=deep: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 58916 ...
           fail final/test=deep: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 58916 ...
   FAIL  levels       0 of 1 items passed (top)
           tmu_engine fail no run of its own has judged this GDS

The top counts each engine copy with its own run's power only when that run passes. The engine's run fails on the deep run alone, so the top's power and IR drop leave out the engines' currents, and both figures of the top are low by that much. To give the top's figures with the engines' currents, the same ``signoff run`` judged ``power`` and ``ir`` of the top again from a copy of ``signoff/tmu.toml`` in ``build/engineir`` (not committed) that states each engine at the 61.5 mW of its own run (``power.macro_mw``), outside sign-off's verdict:

.. code-block:: text

   PASS  power   total pass 307.6 mW on the run test=workload, mode func, corner TT
   PASS  ir      drop/VDD pass 1.5493 % (at most 2), 10.8 mV at u_engine1 (152.712, 109.461)
                 drop/VSS pass 1.6399 % (at most 2), 11.5 mV at u_engine0 (47.304, 111.345)

With the engine's own drop of 0.73% the worst supply path drops about 2.4%, within the specification's 3%. All of these are estimates, because the memories' power is stated and their views are typical only.

No sign-off check named the spare cells: the structure check passed at both levels once their flops' clock pins were tied (a first whole run of the engine, stopped before commit ab684ab, had failed it on those 30 pins as undriven), and only the power check's activity file lists the spare flops among the sequential cells.

Coverage and mutants without the deep run
-----------------------------------------

To give figures for coverage and mutants at eight threads, the same ``signoff run`` judged ``bench``, ``coverage`` and ``mutants`` of both levels from copies of ``design.json`` and ``designs/engine.json`` without the deep run, in ``build/nodeep`` (not committed). These runs are outside sign-off's verdict and stand in for nothing. Their only failures are the pending rows, under which nothing failed there.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (11 runs)
     - Engine
     - Top
   * - Lines
     - 100% (549 of 549)
     - 100% (1,232 of 1,232)
   * - Branches
     - 98.8% (320 of 324)
     - 99.3% (566 of 570)
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20

The top's draw had two survivors that its whole bench had caught before the reserve change (30 of 30, run reserve-1): bit 6 of the wait buffer's free count in its subtraction (``rtl/tmu_wait_buffer.v:77``), which only a run that fills the buffer past 64 slots can show, and bit 92 of the write data of engine 0's posted-match memory stuck at 1. With the deep run in, sign-off does not measure them at all, so both stand as untested here. The engine's survivors are those of run bench-threads-1.

Own checks
----------

* ``make eq-engine-final`` and ``make eq-tmu-final``: each synthesis proved equal to its RTL, and each final netlist equal to its synthesis register by register, with 330 spare cells and 30 tie nets dropped from each final netlist.
* ``make scan-check`` and its bad case: all 5 top chains shift as traced, lengths 9,581, 9,585, 9,581, 9,585 and 522 flops through the four engines; the bad case fails on chain 2 alone. The check took 48 minutes.
* ``make four-state`` and its bad case: the workload and core-reset runs pass with every register unknown at the start; the bad case fails on unknown outputs.
* ``make slvt-check`` and its bad case: final netlists engine 1.2%, top 20.7%, the whole unit 6.1% (limit 32%).
* ``make excepted-endpoints`` and its bad case: no exception of either level changes a ``clk``-to-``clk`` register path (engine 31,892 and top 32,792 endpoint checks, both modes).
* Flat timing, clock check, floorplan check and the spare lists are in runs/final_8.rst.

Hand-off of this build
----------------------

``make handoff`` wrote the views of both levels at eight threads into ``build/handoff``: 44 files with the spare cell lists (commit fc064c5), listed in ``manifest.sha256`` with the SHA-256 8d1b26209acd5af0a2d99d0a9c6818f4adb3fd3779ee92b3d4a127eb68726d2f. The engine's GDS holds 800,358 instances of 231 cells and the top's 968,825 instances of 249 cells, with the four engines placed and the kit's memories empty. ``make handoff-sdc-check -j 4`` read every hand-off SDC without the sign-off command and found every port of both levels, in both modes at SS, TT and FF, within 0.001 ps of the project's constraints (limit 1 ps), and its three bad cases failed as they must. It took 12 minutes. This hand-off is no release: neither level is signed off.

Not run on this build: ``make signoff`` itself, and the bump check as it runs it (the committed feed points were written from this build).
