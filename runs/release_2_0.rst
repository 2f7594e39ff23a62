Release 2.0 and its candidates
==============================

Run make-signoff-9
------------------

Run make-signoff-9 is the release run of release 2.0, commit 8fa1202. The commit holds the design, flow and checks of commit eab83aa (those of commit 4828850 with the scan shift time-out of 10800 s and the two scan steps started beside sign-off) and two corrected sentences of the Specification. The commit was cloned into a fresh checkout with an empty build folder, and ``make signoff RELEASE=1`` ran alone on the machine, from 22:40 to 02:21 UTC. The summary at its end:

.. code-block:: text

   PASS synthesis (224 s)
   PASS layout (612 s)
   PASS eq-engine-final (33 s)
   PASS eq-tmu-final (53 s)
   PASS handoff (1279 s)
   PASS check-cells (0 s)
   PASS signoff engine (3099 s): SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff tmu (3508 s): SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS bench (51 s)
   PASS bench-monitor-bad-cases (12 s)
   PASS bench-handovers (3 s)
   PASS bench-handover-aligned (3 s)
   PASS bench-header-reserve (2 s)
   PASS bench-slow-core (48 s)
   PASS bench-slow-core-bad-case (38 s)
   PASS bench-slow-core-top (20 s)
   PASS bench-slow-core-top-bad-case (18 s)
   PASS model (862 s)
   PASS pins-check (5 s)
   PASS spares-check (6 s)
   PASS floorplan-check (156 s)
   PASS four-state (4 s)
   PASS four-state-bad-case (1 s)
   PASS slvt-check (25 s)
   PASS slvt-check-bad-case (0 s)
   PASS flat-timing (96 s)
   PASS clock-check (856 s)
   PASS handoff-sdc-check (1130 s)
   PASS excepted-endpoints (792 s)
   PASS bumps-check (4 s)
   PASS scan-check (5698 s, beside other steps)
   PASS scan-check-bad-case (4686 s, beside other steps)
   signoff: 32 steps, 32 passed, 0 open, 0 failed

The hand-off manifest has the SHA-256 883ad9564e5a5cfe0770d2118b4a849e9db2059b3b57e4f42358acbac471ed26, that of make-signoff-6, make-signoff-7 and make-signoff-8, so four clean builds gave the same 44 files. Sign-off recorded the same figures, and its record check passed at both levels: engine setup +49.3 ps, hold +9.1 ps, 61.46 mW, 31,825 cells; top setup +51.9 ps, hold +14.2 ps, 307.22 mW, 32,730 cells; 2.754 cycles per header. Sign-off's own bench build ran the twelve runs in 12.2 s (engine) and 13.0 s (top); ``make bench`` took 46.5 s for them (the sum of the twelve run times in its log), above the 34 s aimed at.

The scan shift simulation ended after 5,671 s with all 21,218 records:

.. code-block:: text

   scan sim: exit 0 after 5671 s, 21218 records
   scan shift: PASS all 5 chains, lengths 9581, 9585, 9581, 9585, 522

and its bad case (chain 2's scan input tied off) failed as required, with ``scan shift: FAIL 2 misses`` and ``shift failed as expected``. The clock check gave the figures of run clock-offset-1 (worst port register 18.5 ps before its engine's mean arrival at SS and 9.4 ps at FF, limit 30 ps; skew of ``clk`` 33.4 ps in the engine and 42.5 ps at the top at SS, limit 53.3 ps), and ``handoff-sdc-check`` found every port of every level, mode and corner within 0.001 ps. The excepted-endpoints step found no exception that changes a ``clk``-to-``clk`` endpoint (31,892 engine and 32,792 top checks in each mode), and its bad case failed.

Run make-signoff-8
------------------

Run make-signoff-8 is the release run of commit 4828850, which holds the RTL, flow and constraints of commit ea44e4d and the corrected clock check (run clock-offset-1). The commit was cloned into a fresh checkout with an empty build folder, and ``make signoff RELEASE=1`` ran on a machine slower than that of make-signoff-7 (the twelve bench runs took 61.0 s against 28.6 s). The steps up to ``floorplan-check`` ran in the release sequence:

.. code-block:: text

   signoff: PASS synthesis (605 s)
   signoff: PASS layout (1284 s)
   signoff: PASS eq-engine-final (42 s)
   signoff: PASS eq-tmu-final (75 s)
   signoff: PASS handoff (1522 s)
   signoff: PASS signoff engine (2986 s): SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: PASS signoff tmu (3380 s): SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: PASS bench (65 s)
   signoff: PASS bench-monitor-bad-cases (15 s)
   signoff: PASS bench-handovers (3 s)
   signoff: PASS bench-handover-aligned (4 s)
   signoff: PASS bench-header-reserve (4 s)
   signoff: PASS bench-slow-core (57 s)
   signoff: PASS bench-slow-core-bad-case (47 s)
   signoff: PASS bench-slow-core-top (21 s)
   signoff: PASS bench-slow-core-top-bad-case (19 s)
   signoff: PASS model (989 s)
   signoff: PASS pins-check (12 s)
   signoff: PASS spares-check (8 s)
   signoff: PASS floorplan-check (173 s)
   signoff: FAIL scan-check (3623 s), see build/signoff_steps/scan-check.log

The hand-off manifest has the SHA-256 883ad9564e5a5cfe0770d2118b4a849e9db2059b3b57e4f42358acbac471ed26, that of make-signoff-6 and make-signoff-7, so the three clean builds gave the same 44 files, and sign-off recorded the same figures (engine setup +49.3 ps, hold +9.1 ps, 61.46 mW; top setup +51.9 ps, hold +14.2 ps, 307.22 mW; 31,825 and 32,730 cells). Sign-off's own bench build ran the twelve runs in 13.0 s (engine) and 18.6 s (top).

To end within the working session, the own steps after ``floorplan-check`` were started from the same checkout and build beside the sequence, one after another, while the sequence ran ``scan-check``:

.. code-block:: text

   PASS four-state (5 s)
   PASS four-state-bad-case (1 s)
   PASS slvt-check (32 s)
   PASS slvt-check-bad-case (1 s)
   PASS flat-timing (124 s)
   PASS clock-check (1042 s)
   PASS handoff-sdc-check (1200 s)

The clock check gave the figures of run clock-offset-1 at both levels and corners (worst port register 18.5 ps at SS and 9.4 ps at FF, limit 30 ps), and both of its bad cases failed as required. The scan bad case was also started beside the sequence, and with it the sequence's ``scan-check`` ran beside a second shift simulation and the eight sessions of ``handoff-sdc-check``. The shift simulation uses one core; it reached the time-out of 3600 s with 14,040 of its 21,218 records written, and the step failed:

.. code-block:: text

   scan sim: exit 124 after 3600 s, 14040 records
   scan sim: FAIL the simulator ended with exit 124

The run was stopped after that failure, since it could no longer pass every step, and neither ``scan-check-bad-case``, ``excepted-endpoints`` nor ``bumps-check`` ended in it (the copy of ``scan-check-bad-case`` beside it was stopped as well, because both wrote one folder). The default time-out is now 10800 s (commit b21512e). Both scan steps were started again on this build with that bound and had not ended when these notes were written.

Run make-signoff-7
------------------

Run make-signoff-7 is the release run of release 2.0's candidate. Commit ea44e4d was cloned into a fresh checkout with an empty build folder, and ``make signoff RELEASE=1`` synthesized both levels at eight threads per engine, laid them out, proved the final netlists, wrote the hand-off, judged both levels whole with ``signoff run --release``, the engine first, and ran every own check with its bad case.

.. code-block:: text

   signoff summary:
     PASS synthesis (112 s)
     PASS layout (313 s)
     PASS eq-engine-final (18 s)
     PASS eq-tmu-final (30 s)
     PASS handoff (804 s)
     PASS signoff engine (1434 s): SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS signoff tmu (1696 s): SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     PASS bench (31 s)
     PASS bench-monitor-bad-cases (8 s)
     PASS bench-handovers (2 s)
     PASS bench-handover-aligned (2 s)
     PASS bench-header-reserve (2 s)
     PASS bench-slow-core (29 s)
     PASS bench-slow-core-bad-case (24 s)
     PASS bench-slow-core-top (16 s)
     PASS bench-slow-core-top-bad-case (10 s)
     PASS model (714 s)
     PASS pins-check (5 s)
     PASS spares-check (8 s)
     PASS floorplan-check (102 s)
     PASS scan-check (3272 s)
     PASS scan-check-bad-case (2664 s)
     PASS four-state (3 s)
     PASS four-state-bad-case (1 s)
     PASS slvt-check (14 s)
     PASS slvt-check-bad-case (1 s)
     PASS flat-timing (59 s)
     FAIL clock-check (388 s), see build/signoff_steps/clock-check.log
     PASS handoff-sdc-check (560 s)
     PASS excepted-endpoints (473 s)
     PASS bumps-check (2 s)
   signoff: 31 steps, 30 passed, 0 open, 1 failed

Sign-off's verdicts, the last line of each whole run:

.. code-block:: text

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's checks, from its log:

.. code-block:: text

   PASS  lock         3 of 3      PASS  routing      6 of 6
   PASS  placement    4 of 4      PASS  gatesim     24 of 24
   PASS  size         2 of 2      PASS  power        4 of 4
   PASS  structure    7 of 7      PASS  exceptions   3 of 3
   PASS  design      14 of 14     PASS  constrained 19 of 19
   PASS  crossings    8 of 8      PASS  clocks      16 of 16
   PASS  grid         7 of 7      PASS  sdc         21 of 21
   PASS  equiv        6 of 6      PASS  ir           2 of 2
   PASS  parasitics   3 of 3      PASS  drc          3 of 3
   PASS  electrical  13 of 13     PASS  mutants      2 of 2
   PASS  slack       36 of 36     PASS  levels       1 of 1
   PASS  corners     11 of 11     PASS  goals        2 of 2
   PASS  lvs          7 of 7      PASS  record      22 of 22
   PASS  bench       16 of 16     N/A   frozen, antenna, rebuilt, faults
   PASS  macros      11 of 11
   PASS  coverage     3 of 3
   PASS  rtl          6 of 6

The engine's layout is byte for byte that of run final-8-3, because its RTL did not change after commit ccabe0e. The top was synthesized from the RTL of commit 0978996 (32,730 cells) and laid out again; its scripted repair on the routed database (stage ``9_1_eco``) raised 215 endpoints to the hold margin with 1,930 hold buffers, stripped 117 wires and routed them again with no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Engine
     - Top
   * - Setup slack at SS, func (at FF)
     - +49.3 ps (+193.1 ps)
     - +51.9 ps (+268.2 ps)
   * - Hold slack, worst of both modes at SS, TT and FF
     - +9.1 ps (FF)
     - +14.2 ps (FF)
   * - Clock skew, insertion delay at SS (sign-off)
     - 23.6 ps, 193 ps
     - 27.9 ps, 362 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 0.73% / 0.63%
     - 1.55% / 1.64%, with the engines' currents
   * - Power at the workload (estimate)
     - 61.5 mW
     - 307.2 mW, the whole unit
   * - Cycles per header, goal 3.0
     - 2.754
     - 2.754
   * - Cells after synthesis
     - 31,825
     - 32,730
   * - Die area (goal)
     - 19,311 um2 (19,320)
     - 96,464 um2 (96,470)
   * - Wire length
     - 307,990 um
     - 556,607 um
   * - Coverage, lines and branches
     - 100%, 98.8%
     - 100%, 99.3%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - Excepted endpoints
     - 15,910
     - 16,040
   * - Twelve bench runs in sign-off's build (``rtl_simulation_s``)
     - 6.0 s
     - 9.9 s

The own checks on the release layouts: equivalence of each level's synthesis with the RTL (every unknown free) and of each final netlist with that synthesis, register by register, both EQUIVALENT; flat timing, ``func`` setup +29.1 ps at SS and +249.5 ps at FF, hold +17.3 ps at SS and +9.4 ps at FF, ``shift`` setup +3906.3 ps and +4906.0 ps with the same hold, every engine instance within its budgets (least setup spare 157.7 ps at E3 ``rst_n``, least hold spare 13.2 ps at E0 ``disp_data[67]``); five scan chains of 9,581, 9,585, 9,581, 9,585 and 522 flops shifted as predicted, and the tied-off bad case failing on chain 2 alone; SLVT at 1.2% in the engine and 12.9% in the top (4.1% with the engines) on the final netlists; every hand-off SDC port within 0.001 ps of the project's constraints; the slow-core sweeps with no wrong answer at either node, and their release 1.0 bad cases failing; every model run as expected; pin order, spare lists and bumps equal to the routed levels.

The clock check fails on one bound of the top at SS:

.. code-block:: text

   clock clk ss: 7828 registers at 345.8 to 367.6 ps, 4 memories at 383.3 to 388.3 ps, 4 engine pins at 179.1 to 186.9 ps, register mean 358.2 ps
   PASS skew clk: 42.5 ps, insertion delay 345.8 to 388.3 ps at registers and memories, limit 53.3 ps
   FAIL engine_offset u_engine0 clk: 268 port registers at -33.2 to -17.4 ps from the engine's mean arrival of 380.8 ps, worst 33.2 ps, limit 30.0 ps
   PASS engine_offset u_engine1 clk: 268 port registers at -19.5 to -9.1 ps from the engine's mean arrival of 373.1 ps, worst 19.5 ps, limit 30.0 ps
   PASS engine_offset u_engine2 clk: 268 port registers at -22.2 to -17.0 ps from the engine's mean arrival of 378.4 ps, worst 22.2 ps, limit 30.0 ps
   PASS engine_offset u_engine3 clk: 268 port registers at -24.6 to -12.7 ps from the engine's mean arrival of 375.7 ps, worst 24.6 ps, limit 30.0 ps
   clock check: tmu ss, 14 checks, 1 failed

Every other check of the clock check passes, at FF too (worst offset 18.1 ps at E0). The engine's own tree is the same as in run final-8-3; the top's new tree clocks its port registers beside engine 0 up to 33.2 ps before that engine's mean arrival, which is the latest of the four (380.8 ps against 373.1 to 378.4 ps). Run final-8-3 had 28.7 ps at E1. The port budgets count from each engine's mean arrival, and the bound of 30 ps is what keeps them valid without flat timing; flat timing on these layouts passes every budget. The offset is the one failing own step, so release 2.0 is not released from this run: it needs the top's port-register leaves beside engine 0 delayed, at the tree stage or in the routed ECO stage, and a new release run.

The hand-off holds 44 files, and its manifest has the SHA-256 883ad9564e5a5cfe0770d2118b4a849e9db2059b3b57e4f42358acbac471ed26. The engine's GDS holds 800,358 instances of 231 cells and the top's 967,935 instances of 254 cells, with the kit's memories empty.

Run make-signoff-6
------------------

The first release run, from a clean checkout of commit b4d18ce, built the same layouts: its routed DEFs and GDS of both levels and its hand-off manifest are byte for byte those of make-signoff-7, so two clean builds give the same hand-off. Every step up to the whole sign-off runs passed, and sign-off failed at both levels only its record check, and at the top its levels check, which follows the engine's verdict:

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
           fail bench_engine_burst_cycles_per_header: 2.294, recorded as 1.929 (within 0.0386)
   SIGNOFF FAIL engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail tmu_engine: build/signoff/engine/report.json says FAIL
   FAIL  record       19 of 22 items passed, 0 s
           fail bench_engine_burst_cycles_per_header: 2.294, recorded as 1.929 (within 0.0386)
           fail power_mw: 307.22, recorded as 61.609 (within 1.23)
           fail setup_slack_ns: 0.051903, recorded as 0.023833 (within 0.0213)
   SIGNOFF FAIL tmu (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The record held the figures of run signoff-8-1: the engine burst of the 64-slot reserve, the top's power without its engines (that run's engine did not pass) and the top's slack on its earlier layout. ``signoff run --record`` on the layouts of this build wrote the new figures (engine: SIGNOFF PASS, 28 passed; top: SIGNOFF PASS, 29 passed), and commit ea44e4d holds them. The run's own steps up to ``scan-check`` passed, and it was stopped during ``scan-check-bad-case`` so that make-signoff-7 had the machine.
