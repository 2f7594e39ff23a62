Whole sign-off runs on the new power grids
==========================================

Both levels were laid out again by ``make final`` with the grids of runs/ir_grid.rst and the top's routed repair stage, and ``signoff run`` judged each level whole, the engine first. The layouts come from the flow of commit bd1931c, and both runs used commit cded811, which only emptied the pending rows of the engine's IR drop and of the top's IR drop and levels check. The engine run took 21 minutes and the top run 26, on this machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN tmu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's only open item is the throughput goal, which stands in ``signoff/pending``. The locked limit of 3.0 cycles per header assumes 8 threads or more, and with 6 threads the workload run measures 3.435 against the specification's 4.0.

IR drop
-------

.. code-block:: text

   engine  drop/VDD  0.58114 % (at most 1), 4.07 mV at registers_64.u_registers_b.u_macro (41.16, 141.36)
   engine  drop/VSS  0.60029 % (at most 1), 4.2 mV at registers_64.u_registers_b.u_macro (41.16, 141.36)
   tmu     drop/VDD  1.4293 % (at most 2), 10 mV at u_engine2 (276.48, 104.061)
   tmu     drop/VSS  1.7717 % (at most 2), 12.4 mV at u_engine3 (377.568, 103.677)
   tmu     note: static, with ideal supplies: VDD at the 475 points of power.sources; VSS at the 480 points of power.sources

The two drops add to 2.37% at most, within the 3% per rail. VSS drops more at the top because the lattice places 40 VSS bumps against 45 VDD bumps.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - signoff-2
     - signoff-4, engine
     - signoff-4, top
   * - Verdict
     - OPEN (engine), FAIL (top)
     - PASS
     - OPEN (goal)
   * - IR drop, VDD / VSS
     - 2.43% / 2.24%, 6.30% / 6.59%
     - 0.58% / 0.60%
     - 1.43% / 1.77%
   * - Setup at SS
     - +32.1 ps, +46.4 ps
     - +30.8 ps
     - +36.7 ps
   * - Hold, worst corner
     - +6.7 ps, +9.3 ps
     - +9.0 ps (FF)
     - +13.6 ps (FF)
   * - Clock skew, insertion delay
     - 20 and 187 ps, 30 and 313 ps
     - 19 and 188 ps
     - 29 and 344 ps
   * - Power
     - 60.8 mW, 303.5 mW
     - 60.8 mW
     - 304.0 mW
   * - Coverage, lines / branches
     - 100% / 98.7%, 100% / 99.3%
     - 100% / 98.7%
     - 100% / 99.3%
   * - Mutants, all / control
     - 28 of 30 and 18 of 20, 30 of 30 and 20 of 20
     - 28 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0

Own checks on the same layouts
------------------------------

* Flat timing passes in ``func`` and ``shift`` at SS and FF: setup +22.7 ps at SS, hold +22.2 ps at SS and +10.0 ps at FF, the worst hold paths inside the engines. Its two bad cases fail where they must. The check had been unable to run since commit 22d4ecc and was mended first (commit 3cdc506).
* The clock check passes at both levels and corners (doc/verification.rst, Clock tree).
* The scan shift passes through all five chains of the final netlists, and the SLVT share is 1.5% in the engine and 16.2% at the top.
* ``make bumps-check`` passes: ``signoff/tmu.bumps.toml`` matches the routed DEF.

Not run
-------

``make signoff`` had not yet run from a clean checkout when these runs were made, and the runs above used the layouts in the working build, made by ``make final``. Its later runs are in runs/make_signoff.rst.
