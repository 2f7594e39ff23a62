First layouts at eight threads
==============================

Runs final-8-1 to final-8-3 laid out both levels at eight threads per engine on the outlines of the Floorplan document (section Release 2.0 outlines), from each level's own synthesis, with 330 spare cells per level. The layout tools ran at 4 threads. Timing is the flow's own report at SS with OCV and uncertainty, hold the worst at FF.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 30 10 10 14

   * - Run
     - Commit
     - Level
     - Change
     - Setup (ps)
     - Hold (ps)
     - Router violations
   * - final-8-1
     - ab684ab
     - engine
     - first layout, spare flops' clocks tied
     - +37.8
     - +9.4
     - 0
   * - final-8-1
     - f1abd45
     - top
     - header reserve still 32 slots, density 0.50
     - +39.3
     - +14.8
     - 0
   * - final-8-2
     - 20969d8
     - top
     - reserve of ``8*THREADS`` slots (commit ccabe0e), density 0.50
     - -109.9 at global route
     - 
     - 2,360 and 12 wiring faults
   * - final-8-3
     - 1243b56
     - top
     - density 0.60
     - +22.3
     - +12.7
     - 0

The engine of run final-8-1 serves every top run. Its area is 11,190 um2, 60% of the core, and its floorplan starts at 53.7% of the core (55.8% placed). The top of run final-8-3 fills 86,188 um2, 89% of the die with the engines.

What the placed layout and the congestion map showed
----------------------------------------------------

The placed pictures and the global-route congestion maps of run final-8-1 (``make placed-pictures``, ``make congestion-maps``) showed no gcell over capacity at either level. In the engine, the fullest gcells lie on M6 over the east macro column, where east-west wires to the west column cross between the reserved bands, and the logic east of the columns averages about half of its tracks. At the top, the north and south strips beside the column were the most crowded part (north strip 37% of gcells above 80% of capacity, 16.5% full), then two vertical spines along the pin edges of the column's register files. The channels were not crowded. Nothing was changed for the engine. The top was routed as it stood, and it closed with no router violation.

Run final-8-2 placed the top netlist with the derived header reserve at the same density. Timing-driven placement started at -322 ps (TNS -77.6 ns) against -71 ps in run final-8-1. The placed repair removed 3,608 buffers, among them the port buffers of three header inputs, so the stage now buffers such inputs again (commit 20969d8). At global route, the repair buffered 11,069 nets that ran into or over the engines (1,866 in a run with the same placement settings that routed), and the router stopped after five rounds:

.. code-block:: text

   [WARNING DRT-9910] 2360 violations are left after 5 rounds; this call does not close the route.
   Why: the count falls too slowly to reach 0 (3518 to 2996 in 16 passes).
   1114 Lef58EolKeepOut   457 Lef58SpacingEndOfLine   452 Short   184 Cut Spacing
   805 on M2, 792 on M4, 327 on M6

The violations lay in the south strip at x = 120 to 260 um and in the north strip at x = 160 to 300 um, beside the column, where the strips held 40 to 60% of their area in cells after the repair. The placed picture showed the top's logic spread at the target density of 0.50 over both channels and the whole length of both strips, so many of the dispatcher's nets ran across E1 and E2 to cells in the channels or in the far parts of the strips. A second call of the router with a time limit gave the same 2,360 violations.

Two trials were made in builds of their own, and neither was kept:

* Signal routing up to M8 routed clean (setup -1.5 ps at global route), but the specification keeps the top's signals to M7 and gives M8 and M9 to the supplies.
* Partial placement blockages of 30% over the strips outside the column stopped the detailed placement, because the strips' end caps are fixed under them.

Run final-8-3 raised the top's target density to 0.60, so that the logic stays nearer the column. Placement started at -46 ps (TNS -54 ps), the router closed with no violation, and the routed repair took setup from -2.5 ps to +22.5 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - final-8-2 (0.50)
     - final-8-3 (0.60)
   * - Global placement, worst slack and TNS
     - -322 ps, -77.6 ns
     - -46 ps, -54 ps
   * - Global route, setup after repair
     - -109.9 ps
     - +23.1 ps
   * - Detailed route
     - 2,360 violations, 12 wiring faults
     - 0, 0
   * - Final, setup at SS and hold at FF
     - not reached
     - +22.3 ps, +12.7 ps

The pictures in ``doc/`` now show run final-8-3 (``doc/tmu_placed.png``, ``doc/tmu_congestion.png``, ``doc/tmu_final.png`` and the engine's). Between the engines, 9.1% of the top's gcells are above 80% of their fullest layer and 2.3% full (18.0% and 6.3% in run final-8-1), and no gcell is over capacity. The strips beside the column and the column's west spine stay the fullest parts, and the worst gcell lies in the south strip under E1 (x = 162 um, M2, 15 wires on 15 tracks).

In both levels the worst setup path of the final database starts at the ``evt_ready`` input (the host's ready on the event port) and ends at an event-queue output register (top) or the engine's event head register (engine).

Own checks on the layouts of run final-8-3
------------------------------------------

* Floorplan check (``make floorplan-check``): engine 20 checks and top 21 checks, none failed, and every bad case failed at its check. Engine 55.8% placed, pins and bands, macro columns, M6 kept free on 33.4% of the height, 5 chains with all 7,729 scan flops. Top: channels 10.80 um, column 39.96 um, strips 7.58 and 7.54 um, 5 chains with all 7,938 scan flops and the four engines. Spare cells at both levels: 330 in 30 groups, 630 inputs tied, 300 outputs open, 30 plain flops off the chains, all fixed; the farthest cell from a group is 12.41 um east of the engine's macro columns (bound 13.69 um), 34.63 um over them (37.13 um), and at the top 15.67 um in the column (16.96 um), 27.20 um in a channel (27.93 um) and 100.41 um in a strip (110.06 um). The strips' figure shows that three groups in each strip leave the die's west and east ends about 100 um from a spare.
* Flat timing (``make flat-timing``): every mode and corner passes. Setup and hold: func SS +24.8 and +17.3 ps, func FF +230.0 and +9.4 ps, shift SS +3,797.1 and +17.3 ps, shift FF +4,849.4 and +9.4 ps. Every engine instance lies within its port budgets, the tightest at SS being ``disp`` inputs at 458.3 ps against 690 ps (E3, ``disp_beat``) and at FF ``evt`` outputs at -14.5 ps against -40 ps (E0). 150 spare cell pins were left out of the setup check.
* Clock check (``make clock-check``): every level and corner passes. Top ``clk`` skew 51.0 ps at SS (limit 53.3 ps), insertion 348.6 to 399.6 ps, and the engines' port registers at most 28.7 ps from each engine's mean arrival (E1, limit 30 ps). Engine ``clk`` skew 33.4 ps at SS (insertion 185.5 to 218.9 ps) and 24.6 ps at FF.
* Spare cell lists (``make spares-check``) and pin orders (``make pins``) were written from these DEFs and match them.
