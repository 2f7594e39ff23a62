Power grids for the IR-drop limits
==================================

Run signoff-2 left static IR drop as the only open item at both levels. The engine dropped 2.43% (VDD) and 2.24% (VSS) against its 1.0% share, and the top 6.30% and 6.59% against 2.0%.

Diagnosis
---------

The voltage files of run signoff-2 (``ir/VDD.voltage.csv`` of each level) were read point by point.

* Engine. The two register files (``registers_64.u_registers_a`` and ``_b``) were the worst points at 17 mV. Each draws about 9 mW through 18 horizontal M4 bars, which a 5.4 um pitch of M5 straps crosses only once or twice. Away from the macros the worst cells sat in the free M6 bands (1.3%), where only the M5 straps carry the supply from the nearest M6 strap outside the band.
* Top. The mesh of 1.6 um M8 and M9 straps at a 21.6 um pitch has about 5 ohm per square per rail, and 0.544 um M7 straps at 10.8 um feed the engines. The analysis joins each engine's 61 mW to its M6 pins near the engine's centre line, so the M7 straps there carry most of it. The event queue's register files had the same single-strap fault as the engine's. No bump stood within 40 um of the north edge.

Trials
------

Each trial rebuilt the grid on the routed database of run signoff-2 with the grid generator and ran the same static analysis that sign-off runs (OpenROAD's ``analyze_power_grid`` with the layer resistances that sign-off sets and the instance powers of run signoff-2). The trials are not sign-off runs, and a few of them were read on VDD only. Signal wires were left in place, which the analysis ignores.

.. list-table:: Engine, fed at its M6 pins
   :header-rows: 1
   :widths: 50 25 25

   * - Grid
     - VDD
     - VSS
   * - M5 0.12 um at 5.4 um (run signoff-2, rebuilt)
     - 2.43%
     - 2.24%
   * - M5 at 2.7 um
     - 1.08%
     - 1.03%
   * - M5 at 5.4 um, M5 at 1.08 um over the macros
     - 0.92%
     - 1.13%
   * - M5 at 3.6 um, M5 at 2.16 um over the macros
     - 1.01%
     - 0.97%
   * - M5 at 3.6 um, M5 at 1.62 um over the macros
     - 0.75%
     - 0.82%
   * - **M5 at 3.6 um, M5 at 1.08 um over the macros**
     - **0.61%**
     - **0.63%**

.. list-table:: Top, VDD, fed at the bumps
   :header-rows: 1
   :widths: 70 30

   * - Grid and bumps
     - VDD
   * - run signoff-2 grid and bumps, rebuilt
     - 6.82%
   * - M8 and M9 at 2.0 um and 6.0 um, old bumps
     - 2.95%
   * - the same, bumps on a 21.6 um lattice turned by 45 degrees
     - 2.81%
   * - and M5 at 1.08 um over the register files
     - 2.70%
   * - and M7 at 5.4 um
     - 1.83% (old bumps), 1.49% (lattice)
   * - the same with M7 1.088 um wide
     - 1.29%
   * - **M8 and M9 at 2.0 um, M7 at 5.4 um, dense M5 over the register files, lattice fed by the generated points**
     - **1.35%**

The chosen grids are the bold rows, with M8 and M9 narrowed to 1.8 um to stay clear of the kit's largest width of 2 um. The wider M7 straps were left out, because they would take about half of the top's M7 tracks for 0.2 points. The trials on VSS of the top could not be read, because the rebuilt grid left the rails on the die's bottom edge unconnected. This did not occur in the flow, which builds the grid before placement.

Result
------

The engine's whole run at commit bd1931c (run signoff-engine-3) dropped 0.58% on VDD and 0.60% on VSS, at the same register files, and failed only on its now empty pending row. The top's result is in runs/signoff_4.rst.

Routing and timing cost
-----------------------

The engine routed with no violation and closed at +23.8 ps of setup in the flow (+30.8 ps in sign-off). The top's global route lost about 55 ps against run final-2, and its detailed route came out at +1.3 ps. A repair stage on the routed database (``flow/eco.tcl``) then brought it to +22.7 ps of setup and +13.9 ps of hold at FF, with no router violation.
