Release 1.0
===========

Run make-signoff-3 is the release run. Commit 8ecddbe was cloned into a fresh checkout with an empty build folder, and ``make signoff RELEASE=1`` rebuilt both levels from the RTL, wrote the hand-off, judged both levels whole with ``signoff run --release``, the engine first, and ran every own check with its bad cases. It took 105 minutes on 15 cores, with the layout tools at 4 threads. All 22 steps passed, so commit 8ecddbe is release 1.0.

.. code-block:: text

   signoff summary:
     PASS synthesis (171 s)
     PASS layout (461 s)
     PASS handoff (776 s)
     PASS signoff engine (1234 s): SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS signoff tmu (1569 s): SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     PASS bench (29 s)
     PASS bench-monitor-bad-cases (4 s)
     PASS bench-handovers (1 s)
     PASS model (317 s)
     PASS pins-check (5 s)
     PASS floorplan-check (12 s)
     PASS scan-check (22 s)
     PASS scan-check-bad-case (41 s)
     PASS four-state (2 s)
     PASS four-state-bad-case (1 s)
     PASS slvt-check (23 s)
     PASS slvt-check-bad-case (0 s)
     PASS flat-timing (75 s)
     PASS clock-check (442 s)
     PASS handoff-sdc-check (606 s)
     PASS excepted-endpoints (532 s)
     PASS bumps-check (3 s)
   signoff: 22 steps, 22 passed, 0 open, 0 failed

The routed DEFs of both levels came out byte for byte as in run final-4, so the record check of both levels compared equal figures. The GDS files differ from those of the working build only in their stamps. The hand-off holds 42 files, and its manifest has the SHA-256 1718075cd32371018fc2a0b69414ce693cc1cfb3651ecab7b353f18df3751166.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Engine
     - Top
   * - Setup slack at SS
     - +30.8 ps
     - +67.3 ps
   * - Hold slack, worst of SS and FF
     - +9.0 ps
     - +11.7 ps
   * - Clock skew, insertion delay at SS
     - 19 ps, 188 ps
     - 19 ps, 351 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 0.58% / 0.60%
     - 1.43% / 1.77%
   * - Power at the workload (estimate)
     - 60.8 mW
     - 304.5 mW
   * - Cycles per header, goal 4.0
     - 3.435
     - 3.435
   * - Die area and its goal
     - 17,649 of 17,650 um2
     - 89,023 of 89,030 um2
   * - Coverage, lines and branches
     - 100%, 98.7%
     - 100%, 99.3%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 20 of 20

The own checks gave the same figures as on the layouts of run final-4: flat timing setup +23.4 ps and hold +22.2 ps at SS and +10.0 ps at FF with every engine instance within its budgets, five scan chains of 8,270 to 8,275 and 522 flops shifted as predicted, SLVT at 1.5% in the engine and 21.3% in the top, the worst engine port register 12.7 ps from its engine's mean arrival, and every hand-off SDC port within 0.001 ps of the project's constraints. The top's GDS defines 291 cells, and its top cell holds 963,846 instances, among them the four engines of 689,128 instances each. The kit's six memory masters have no layout and stay empty in 32 placements, which the cell check lists.

Not run here: the slow-core run (``make bench-slow-core``), a listed miss outside the specified clock, and the equivalence proofs of the project's own targets. ``make eq-engine-placed`` ran in CI on a clean clone of commit 8ecddbe and ``make eq-tmu`` on the same top netlist at commit ce147d8, both EQUIVALENT with every unknown free, and sign-off's own ``equiv`` check passed at both levels here.
