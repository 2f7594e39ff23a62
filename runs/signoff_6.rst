Sign-off of the top after the hand-over fix
===========================================

Run signoff-6 judged the top of run final-4 whole at commit ce147d8, with ``--record``, after the engine's whole run at commit b0ad9af had passed with ``--release`` (29 checks passed, 23 minutes, same figures as run signoff-5). The top gave SIGNOFF PASS with 29 checks passed in 33 minutes. Its record check wrote the new figures into ``runs/signoff.csv`` instead of comparing them, because the layout had changed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 311 s
   PASS  ir           2 of 2 items passed, 1563 s
   PASS  drc          3 of 3 items passed, 1952 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - signoff-5 (final-3 layouts)
     - signoff-6 (final-4 layouts)
   * - Setup slack at SS
     - +36.7 ps
     - +67.3 ps
   * - Hold slack, worst of SS and FF
     - +13.6 ps
     - +11.7 ps
   * - Clock skew, insertion delay at SS
     - 29 ps, 344 ps
     - 19 ps, 351 ps
   * - Static IR drop, VDD / VSS
     - 1.43% / 1.77%
     - 1.43% / 1.77%
   * - Power at the workload
     - 304.0 mW
     - 304.5 mW
   * - Synthesized cells
     - 31,192
     - 31,179
   * - Cell area, wire length
     - 7,407 um2, 560,898 um
     - 7,673 um2, 578,635 um
   * - Coverage, mutants
     - 100% and 99.3%, 30 of 30 and 20 of 20
     - the same

The setup slack grew by 30.6 ps with the lower placement density, and hold lost 1.9 ps. The IR drop and power rest on the memories' typical-only models and stated power, and are estimates.
