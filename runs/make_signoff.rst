make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit 33785b9 with an empty build folder, on this machine. It rebuilt both levels from synthesis to GDS, wrote the hand-off views, ran the whole sign-off of the engine and then of the top, and ran every own check. It took 74 minutes.

.. code-block:: text

   signoff summary:
     PASS synthesis
     PASS layout
     PASS handoff
     PASS signoff engine: SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
     FAIL signoff tmu: exit 1, last line 'SIGNOFF FAIL tmu (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, faults'
     PASS floorplan-check
     PASS scan-check
     PASS scan-check-bad-case
     PASS four-state
     PASS four-state-bad-case
     PASS slvt-check
     PASS slvt-check-bad-case
     PASS flat-timing
     PASS clock-check
     PASS bumps-check
   signoff: 15 steps, 14 passed, 0 open, 1 failed

The rebuilt engine and top DEF, netlists and the engine's SS view were byte for byte those of run final-3, so the flow repeats exactly at its pinned thread count.

The top failed on its record check alone:

.. code-block:: text

   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 7407.4, recorded as 7209.5 (within 144)
           fail wire_length_um: 5.609e+05, recorded as 5.4289e+05 (within 1.09e+04)

At commit 33785b9, ``runs/signoff.csv`` still held the top's figures of run signoff-2, because the figures of run signoff-4 were committed later, in commit b7b78de. The layout was right and the record was stale. The second run below was made on the same build at a later commit, whose record holds the figures of run signoff-4.

Second run
----------

``make signoff`` ran again in the same clone after it was brought to commit 30e0c46, on the build of the first run. Synthesis and layout found their inputs unchanged and did nothing, and the hand-off rewrote the top's abstract with its M9 supply pins. It took 58 minutes.

.. code-block:: text

   signoff summary:
     PASS synthesis
     PASS layout
     PASS handoff
     PASS signoff engine: SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
     OPEN signoff tmu: SIGNOFF OPEN tmu (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
     PASS floorplan-check
     PASS scan-check
     PASS scan-check-bad-case
     PASS four-state
     PASS four-state-bad-case
     PASS slvt-check
     PASS slvt-check-bad-case
     PASS flat-timing
     PASS clock-check
     PASS bumps-check
   signoff: 15 steps, 14 passed, 1 open, 0 failed

The top's only open item is the throughput goal of ``signoff/pending``. The target exits 0.
