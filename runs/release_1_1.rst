Release 1.1
===========

Run make-signoff-5 is the release run of release 1.1. Commit 4777fa8 was cloned into a fresh checkout with an empty build folder, and ``make signoff RELEASE=1`` synthesized release 1.0's netlists of both levels from ``eco/start_rtl``, rebuilt release 1.0's layouts from them, applied the ECO of both levels, wrote the hand-off, judged both levels whole with ``signoff run --release``, the engine first, and ran every own check with its bad case.

.. code-block:: text

   signoff summary:
     PASS synthesis (168 s)
     PASS layout (752 s)
     PASS start-check (4 s)
     PASS eco-frozen-check (5 s)
     PASS eq-engine-eco (78 s)
     PASS eq-tmu-eco (85 s)
     PASS lef-check (2 s)
     PASS handoff (983 s)
     PASS signoff engine (1454 s): SIGNOFF PASS engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
     PASS signoff tmu (1629 s): SIGNOFF PASS tmu: 31 passed; not applicable: antenna, rebuilt, faults
     PASS bench (29 s)
     PASS bench-monitor-bad-cases (4 s)
     PASS bench-handovers (1 s)
     PASS bench-slow-core (19 s)
     PASS bench-slow-core-bad-case (16 s)
     PASS bench-slow-core-top (6 s)
     PASS bench-slow-core-top-bad-case (6 s)
     PASS model (469 s)
     PASS pins-check (5 s)
     PASS floorplan-check (13 s)
     PASS scan-check (20 s)
     PASS scan-check-bad-case (43 s)
     PASS four-state (3 s)
     PASS four-state-bad-case (0 s)
     PASS slvt-check (24 s)
     PASS slvt-check-bad-case (0 s)
     PASS flat-timing (67 s)
     PASS clock-check (374 s)
     PASS handoff-sdc-check (569 s)
     PASS excepted-endpoints (509 s)
     PASS bumps-check (4 s)
   signoff: 31 steps, 31 passed, 0 open, 0 failed

The run took 127 minutes on this machine, at 4 threads for the layout stages. The start of both levels came out as release 1.0's (``make start-check``, 8 files), and the ECO'd DEFs and GDS of both levels are byte for byte those of run eco-3. The hand-off holds 43 files, and its manifest has the SHA-256 bc1e2d536b82ab7a37b467dd4a79abb57c95819e0572fcf8a751d18449569031, the same as the manifest of the working build of run eco-3. Two builds from the same commit therefore give the same manifest, GDS included. Against release 1.0's manifest, 39 files changed and 3 did not (the top's LEF and both pin order files), as the release notes list (Integration notes, section Release notes).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Engine
     - Top
   * - Setup slack at SS
     - +31.0 ps
     - +61.9 ps
   * - Hold slack, worst of SS and FF
     - +7.8 ps (FF)
     - +11.7 ps
   * - Clock skew, insertion delay at SS
     - 19 ps, 188 ps
     - 19 ps, 350 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 0.58% / 0.60%
     - 1.43% / 1.77%
   * - Power at the workload (estimate)
     - 60.8 mW
     - 304.6 mW
   * - Cycles per header, goal 4.0
     - 3.435
     - 3.435
   * - Cells after synthesis
     - 26,824
     - 31,692
   * - ECO: cells added / removed / resized / moved
     - 548 / 748 / 0 / 0
     - 203 / 107 / 0 / 0
   * - Nets whose routing differs from the start (sign-off's figure)
     - 2,792
     - 998
   * - Frozen check (changes outside ``except``)
     - 0 in ports, pins, pin order, outline and placement
     - 0 in the same and the clock tree
   * - Coverage, lines and branches
     - 100%, 98.8%
     - 99.8%, 98.9%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Excepted endpoints
     - 13,366
     - 15,608

Sign-off counts more rerouted nets than the ECO stage stripped (702 in the engine and 134 at the top): the detailed router also reroutes neighbouring nets of the start where the new wires need their tracks. No start cell moved, and the frozen check found no change outside the listed cells.

The own checks: equivalence of each level's new synthesis with the RTL (every unknown free) and of each ECO'd netlist with that synthesis, register by register, both EQUIVALENT; the engine's abstract equal to the start's on every pin and every routing and cut obstruction; flat timing setup +23.7 ps at SS and hold +18.8 ps at SS and +7.8 ps at FF, every engine instance within its budgets (least setup spare 106.4 ps at E3 ``evt_data``, least hold spare 15.7 ps); five scan chains of 8,272, 8,267, 8,270, 8,275 and 522 flops shifted as predicted; SLVT at 1.5% in the engine and 21.3% in the top (7.1% with the engines); the worst top port register 26.4 ps from its engine's mean clock arrival (limit 30 ps); every hand-off SDC port within 0.001 ps of the project's constraints; the slow-core sweeps with 0 wrong answers at both nodes and their release 1.0 bad cases failing with 323 and 16 wrong answers; every model run as expected. The top's GDS defines 292 cells, and its top cell holds 965,886 instances.

Release 1.0's README gave the worst port register offset as 12.7 ps. That was the last line of the clock check (E3 ``ring_clk`` at FF), not its worst. The same check on the rebuilt start of run eco-3, which is release 1.0's layout, gives 26.1 ps (E0 ``clk`` at SS).

Not run here: the top node's model with both resets under the reset order (``model/run.sh node-long``, 23,454,030 states, passed in a run of its own, safety properties only) and the listed misses (``model/run.sh misses``, both failing as listed). CI on a clean clone of commit 4777fa8 passed in 17 minutes.

Run make-signoff-4
------------------

The first release run, from a clean checkout of commit 5ca960e, built the same layouts and hand-off. Every step up to the whole sign-off runs passed, and sign-off failed only its record check at both levels, and the top's levels check, which follows the engine's verdict:

.. code-block:: text

   FAIL  record       20 of 22 items passed, 0 s
           fail excepted_endpoints: 13366, recorded as 13368 (within 0.02)
           fail wire_length_um: 2.7438e+05, recorded as 2.6582e+05 (within 5.32e+03)
   SIGNOFF FAIL engine (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail tmu_engine: build/signoff/engine/report.json says FAIL
   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 15608, recorded as 15504 (within 0.02)
   SIGNOFF FAIL tmu (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

The record still held release 1.0's figures. The ECO removes one engine register, adds crossing endpoints at the top and lengthens the engine's wires by 3.2%. Sign-off's record mode wrote the engine's figures of its exceptions, routing and size checks and the top's of its exceptions and size checks, on the layouts of the working build, whose DEFs and GDS are byte for byte those of the release run (commit 4777fa8).

The top's mutant run of make-signoff-4 also left one control mutant alive (19 of 20, against a limit of 70%): the ring node's deadline stuck at 0, which only a slow core clock shows. The ring-reset run of the bench now ends with a short slow-core sweep of the top's node (commit 8a62bd7), which kills it. The run was stopped during its model step, after the bench and slow-core steps had passed.
