Sign-off on the revised limits
==============================

Run signoff-5 judged both levels whole against the revised limits: a throughput goal of 4.0 cycles per header, the specification's target at six threads, and a die-area goal at each level's outline of RTL freeze (17,650 um2 for the engine and 89,030 um2 for the top). The configuration was that of commit 20147e0, and the layouts were those of the build of commit 8145506, which a clean rebuild at commit 1fba85f reproduced byte for byte after the outlines were fixed in the floorplan settings. The engine ran first (20 minutes), then the top (40 minutes), one at a time.

Both levels gave SIGNOFF PASS, so the pending list, whose only row was the old throughput goal of 3.0, was emptied in commit 9ae100a.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Engine
     - Top
   * - Setup slack at SS
     - +30.8 ps
     - +36.7 ps
   * - Hold slack, worst of SS and FF
     - +9.0 ps
     - +13.6 ps
   * - Die area against its goal
     - 17,649 of 17,650 um2
     - 89,023 of 89,030 um2
   * - Cycles per header against the goal of 4.0
     - 3.435
     - 3.435
   * - Power at the workload
     - 60.8 mW
     - 304.0 mW

These are the figures of run signoff-4, because the layouts are the same. The RTL then changed in commit cc3a218 (the dispatcher's read-port order, see the record of run final-4), so neither verdict holds for the release, which rests on the later ``make signoff`` run.
