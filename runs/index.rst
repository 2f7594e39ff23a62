Runs
====

Each row is one run that decided something. Timing is at SS with 32 ps of setup uncertainty and 5% OCV (10% on the macros and, at the top, on the engines). Hold is the worst at SS and FF. Overflow is that of global routing (a trial global route at placement). DRC is the router's violation count. Area is the standard-cell and macro area that the placer reports, with the utilization of the core. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 14 8 9 9 8 6 16

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - synth-trial
     - 60264ee
     - both
     - synthesis, THREADS 6 to 12
     - -1.7 / -45.2
     - 
     - 
     - 
     - 
     - 27,072 / 31,098 cells
   * - place-top-1
     - 60264ee
     - tmu
     - global placement
     - -187.5
     - -48,766
     - 
     - 
     - 
     - 
   * - place-top-2
     - ec63568
     - tmu
     - detailed placement
     - -226.3
     - -8,899
     - -8.4
     - 0
     - 
     - 77,972 um2, 88%
   * - place-3
     - 321ed35
     - engine
     - detailed placement
     - +69.4
     - 0
     - -10.9 (ideal clocks)
     - 0
     - 
     - 9,478 um2, 56%
   * - place-3
     - 321ed35
     - tmu
     - detailed placement
     - +58.2
     - 0
     - -8.2 (ideal clocks)
     - 0
     - 
     - 77,968 um2, 88%
   * - final-1
     - 122c0ae
     - engine
     - GDS
     - +41.7
     - 0
     - +9.0
     - 0
     - 0
     - 10,023 um2, 59%
   * - final-1
     - 122c0ae
     - tmu
     - GDS
     - +32.3
     - 0
     - +0.8
     - 0
     - 48
     - 78,947 um2, 89%
   * - final-2
     - 5f748d9
     - engine
     - GDS
     - +41.7
     - 0
     - +9.0
     - 0
     - 0
     - 10,023 um2, 59%
   * - final-2
     - 5f748d9
     - tmu
     - GDS
     - +48.5
     - 0
     - +3.4
     - 0
     - 0
     - 78,948 um2, 89%
   * - signoff-engine-1
     - 122c0ae
     - engine
     - whole sign-off, FAIL
     - +55.1
     - 0
     - -60.6 (shift)
     - 0
     - 0
     - 17,037 um2 core, 58.8%
   * - signoff-2
     - 50ead43
     - engine
     - whole sign-off, OPEN (ir)
     - +32.1
     - 0
     - +6.7
     - 0
     - 0
     - 17,037 um2 core, 59.6%
   * - signoff-2
     - d8e22cd
     - tmu
     - whole sign-off, FAIL (ir)
     - +46.4
     - 0
     - +9.3
     - 0
     - 0
     - 79,081 um2, 89% with the engines
   * - final-3
     - bd1931c
     - engine
     - GDS, new grid
     - +23.8
     - 0
     - +10.0
     - 0
     - 0
     - 10,142 um2, 60%
   * - final-3
     - bd1931c
     - tmu
     - detailed route, new grid
     - +1.3
     - 0
     - +2.6
     - 0
     - 0
     - 79,142 um2, 89%
   * - final-3
     - bd1931c
     - tmu
     - routed repair and GDS
     - +22.7
     - 0
     - +13.9
     - 0
     - 0
     - 79,279 um2, 89%
   * - signoff-engine-3
     - bd1931c
     - engine
     - whole sign-off, FAIL (stale pending row)
     - +30.8
     - 0
     - +9.0
     - 0
     - 0
     - 17,037 um2 core, 59.5%
   * - signoff-4
     - cded811
     - engine
     - whole sign-off, PASS
     - +30.8
     - 0
     - +9.0
     - 0
     - 0
     - 17,037 um2 core, 59.5%
   * - signoff-4
     - cded811
     - tmu
     - whole sign-off, OPEN (goal)
     - +36.7
     - 0
     - +13.6
     - 0
     - 0
     - 89,023 um2, 89% with the engines
   * - make-signoff-1
     - 33785b9
     - both
     - clean rebuild and whole sign-off, FAIL (top's stale record)
     - +30.8 / +36.7
     - 0
     - +9.0 / +13.6
     - 0
     - 0
     - same layouts as final-3
   * - make-signoff-2
     - 30e0c46
     - both
     - whole sign-off on that build, engine PASS, top OPEN (goal)
     - +30.8 / +36.7
     - 0
     - +9.0 / +13.6
     - 0
     - 0
     - same layouts as final-3
   * - flat-budgets-1
     - 8145506
     - both
     - flat timing with the engine budgets, PASS
     - +22.7
     - 0
     - +10.0
     - 
     - 
     - layouts of that commit's build
   * - handoff-sdc-1
     - 84ca391
     - both
     - hand-off SDC check, PASS
     - +32.1 / +62.8 (ports)
     - 
     - +16.7 / +23.8 (ports)
     - 
     - 
     - layouts of that commit's build
   * - signoff-5
     - 20147e0
     - both
     - whole sign-off on the revised limits, engine PASS, top PASS
     - +30.8 / +36.7
     - 0
     - +9.0 / +13.6
     - 0
     - 0
     - same layouts as final-3
   * - final-4
     - ce147d8
     - tmu
     - GDS after the hand-over fix, top density 50%
     - +55.0
     - 0
     - +12.1
     - 0
     - 0 (1,892 at density 55%)
     - 79,545 um2, 89%
   * - flat-final-4
     - ce147d8
     - both
     - flat timing with the engine budgets, PASS
     - +23.4
     - 0
     - +10.0
     - 
     - 
     - layouts of final-4
   * - signoff-6
     - ce147d8
     - tmu
     - whole sign-off with --record, PASS (engine: --release at b0ad9af, PASS)
     - +67.3
     - 0
     - +11.7
     - 0
     - 0
     - layouts of final-4
   * - make-signoff-3
     - 8ecddbe
     - both
     - release run from a clean checkout, both levels SIGNOFF PASS with --release, 22 of 22 steps
     - +30.8 / +67.3
     - 0
     - +9.0 / +11.7
     - 0
     - 0
     - layouts of final-4, rebuilt byte for byte
   * - slow-core-2
     - 25b20db
     - both
     - slow-core sweeps of both ring nodes, release 1.1 and release 1.0 RTL
     - 
     - 
     - 
     - 
     - 
     - 1.1: 0 wrong of 4,416 accesses at each node; 1.0: 323 (engine) and 16 (top) wrong
   * - eco-3
     - d1e9d5d
     - engine
     - functional ECO of release 1.0's routed engine, fill, GDS and views
     - +24.1
     - 0
     - +18.7 / +7.8
     - 0
     - 0
     - 548 cells added, 748 removed, 0 moved
   * - eco-3
     - d1e9d5d
     - tmu
     - functional ECO of release 1.0's routed top, fill and GDS
     - +53.0
     - 0
     - +35.7 / +12.1
     - 0
     - 0
     - 203 cells added, 107 removed, 0 moved
   * - slow-core-3
     - 0f0b47d
     - both
     - slow-core sweeps of both ring nodes on the release 1.1 RTL
     - 
     - 
     - 
     - 
     - 
     - 0 wrong of 4,416 accesses at each node, as in slow-core-2
   * - make-signoff-4
     - 5ca960e
     - both
     - release run of 1.1 from a clean checkout; SIGNOFF FAIL at both levels on the record check alone (release 1.0's figures), stopped in the model step
     - +31.0 / +61.9
     - 0
     - +7.8 / +11.7
     - 0
     - 0
     - layouts of eco-3, rebuilt byte for byte
   * - make-signoff-5
     - 4777fa8
     - both
     - release run of 1.1 from a clean checkout, both levels SIGNOFF PASS with --release, every step passed
     - +31.0 / +61.9
     - 0
     - +7.8 / +11.7
     - 0
     - 0
     - layouts of eco-3, rebuilt byte for byte
   * - synth-trial-2
     - 8f10c56
     - both
     - synthesis, THREADS 6 and 8 (figures at 8)
     - -53.9 / -115.5
     - -349.3 / -12,474.5
     - 
     - 
     - 
     - 31,825 / 32,886 cells

   * - slow-core-4
     - dd32aa6
     - both
     - slow-core sweeps of both ring nodes, 29 core clock periods from 1.0667 ns to 1 us, at six and eight threads
     - 
     - 
     - 
     - 
     - 
     - 0 wrong of 5,568 accesses at each node; every access performed up to 3.2001 ns (engine) and 14 ns (top)
   * - bench-threads-1
     - dd32aa6
     - both
     - testbench and sign-off's bench, coverage and mutants at six and eight threads
     - 
     - 
     - 
     - 
     - 
     - 3.435 / 2.752 cycles per header; every run passes at both counts

   * - reserve-1
     - ccabe0e
     - top
     - testbench and sign-off's bench, coverage and mutants with the header reserve of ``8*THREADS`` slots, six and eight threads
     - 
     - 
     - 
     - 
     - 
     - 3.461 / 2.751 cycles per header; deep run fails at eight threads
   * - reserve-2
     - b4d18ce
     - both
     - testbench and sign-off's bench, coverage and mutants with the header reserve of 36 slots, six and eight threads
     - 
     - 
     - 
     - 
     - 
     - 3.430 / 2.754 cycles per header; every run passes at both counts
   * - synth-8
     - cb7e759
     - both
     - synthesis at eight threads, by unit
     - -53.9 / -80.8 (estimate)
     - 
     - 
     - 
     - 
     - 31,825 / 33,053 cells
   * - final-8-1
     - ab684ab
     - engine
     - GDS, eight threads, spare cells
     - +37.8
     - 0
     - +9.4
     - 0
     - 0
     - 11,190 um2, 60%
   * - final-8-1
     - f1abd45
     - tmu
     - GDS, header reserve 32 slots, density 0.50
     - +39.3
     - 0
     - +14.8
     - 0
     - 0
     - 86,558 um2, 90%
   * - final-8-2
     - 20969d8
     - tmu
     - detailed route failed, density 0.50
     - -109.9 (global route)
     - -56,703
     - +10.0
     - 0
     - 2,360
     - 86,392 um2, 90%
   * - final-8-3
     - 1243b56
     - tmu
     - GDS, density 0.60
     - +22.3
     - 0
     - +12.7
     - 0
     - 0
     - 86,188 um2, 89%
   * - signoff-8-1
     - 1243b56
     - engine
     - whole sign-off, FAIL on the deep run's items
     - +49.3
     - 0
     - +9.1
     - 
     - 0
     - 19,311 um2 die, 59.9%
   * - signoff-8-1
     - 1243b56
     - tmu
     - whole sign-off, FAIL on the deep run's items and the level check
     - +23.8
     - 0
     - +14.6
     - 
     - 0
     - 96,464 um2 die, 89.3%
   * - make-signoff-6
     - b4d18ce
     - both
     - release run of 2.0 from a clean checkout; SIGNOFF FAIL at both levels on the record check (figures of run signoff-8-1) and at the top on its levels check, stopped in the own checks after scan-check
     - +49.3 / +51.9
     - 0
     - +9.1 / +14.2
     - 0
     - 0
     - 19,311 / 96,464 um2 die; the same DEFs, GDS and hand-off manifest as make-signoff-7
   * - make-signoff-7
     - ea44e4d
     - both
     - release run of 2.0's candidate from a clean checkout, both levels SIGNOFF PASS with --release; every own step passed but the clock check (E0's port registers 33.2 ps before its mean arrival, limit 30 ps)
     - +49.3 / +51.9
     - 0
     - +9.1 / +14.2
     - 0
     - 0
     - 19,311 / 96,464 um2 die, 59.9% / 89.2%
   * - make-signoff-8
     - 4828850
     - both
     - release run from a clean checkout, both levels SIGNOFF PASS with --release, the same layouts and hand-off as make-signoff-7; own steps passed to floorplan-check, and four-state, SLVT, flat timing, clock check and hand-off SDC check passed beside it; scan-check timed out at 3600 s, and the run was stopped
     - +49.3 / +51.9
     - 0
     - +9.1 / +14.2
     - 0
     - 0
     - 19,311 / 96,464 um2 die
   * - clock-offset-1
     - cc71613
     - both
     - the candidate's layouts rebuilt in a working build; the clock check's engine reference without the port's driving cell, against flat timing: worst port register 18.5 ps at SS (flat 18.1 ps), 9.4 ps at FF; clock check passes
     - not read
     -
     - not read
     -
     -
     - the layouts of make-signoff-7
   * - make-signoff-9
     - 8fa1202
     - both
     - release run of release 2.0 from a clean checkout, both levels SIGNOFF PASS with --release, all 32 steps of make signoff passed (scan shift 5,671 s beside sign-off); the same layouts and hand-off as make-signoff-6 to -8
     - +49.3 / +51.9
     - 0
     - +9.1 / +14.2
     - 0
     - 0
     - 19,311 / 96,464 um2 die

Records:

* ``synth_trial.rst``: the first synthesis of both levels and the choice of ``THREADS``.
* ``place_top.rst``: the top's first placements, the dispatcher split and the timing repair before the clock tree.
* ``final_1.rst``: the first pass of both levels to GDS. Run final-2 repeated it with the top's grid kept clear of the engines' M6 pins, as ``doc/floorplan.rst`` describes.
* ``signoff_engine_1.rst``: the engine's first whole sign-off run.
* ``signoff_2.rst``: whole sign-off runs of both levels after the flow's fixes.
* ``ir_grid.rst``: the power grids of both levels that met the IR-drop limits, with the trials that chose them.
* ``signoff_4.rst``: whole sign-off runs of both levels on the new grids, the engine's first SIGNOFF PASS.
* ``make_signoff.rst``: ``make signoff`` from a clean checkout, and again after the record was brought up to date.
* ``flat_timing_excerpts.rst``: flat timing of both levels with every engine instance judged against the engine's port budgets, and the hand-off's pin order and cell counts.
* ``handoff_sdc.rst``: the hand-off SDC files with plain port budgets, their check against the project's constraints and a comparison with sign-off's timing of the engine.
* ``signoff_5.rst``: whole sign-off of both levels on the revised limits, before the hand-over fix.
* ``final_4.rst``: the dispatcher's read-port order for slow hand-overs, found by the 24-thread hand-over run, and the top's placement density that routed the new netlist.
* ``signoff_6.rst``: whole sign-off of the top of run final-4, which renewed the record.
* ``release_1.rst``: the release run of release 1.0, with every step, the figures and the manifest's SHA-256.
* ``eco_1.rst``: the functional ECO runs of release 1.1 on both levels, with their figures and checks, and the slow-core sweeps that decided the fix.
* ``release_1_1.rst``: the release runs of release 1.1, with every step, the figures and the manifest's SHA-256.
* ``synth_trial_2.rst``: synthesis of both levels at six and eight threads, by unit, for the release 2.0 outlines.
* ``bench_threads_1.rst``: the testbench at six and eight threads, the wait buffer's port use, and sign-off's bench, coverage and mutants at both counts.
* ``reserve_1.rst``: the header reserve from the thread count, before and after, and the deep run's failure at eight threads.
* ``reserve_2.rst``: the header reserve of 36 slots, the three attempts at the deep run's failure, and the figures before and after.
* ``synth_8.rst``: synthesis of both levels at eight threads.
* ``final_8.rst``: the first layouts at eight threads, the top's failed route at density 0.50, the trials that were not kept, and the own checks on the layouts of run final-8-3.
* ``signoff_8_1.rst``: whole sign-off of both levels at eight threads, coverage and mutants without the deep run, and the own checks.
* ``clock_offset_1.rst``: the clock check's reference at the engines, read against flat timing, with its probe script ``clock_offset_1_probe.tcl``.
* ``release_2_0.rst``: the release run of release 2.0 (make-signoff-9) and those of its candidates, with every step, the figures, the manifest's SHA-256, the clock-check bound that make-signoff-7 failed and the scan time-out of make-signoff-8.
