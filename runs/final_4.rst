Hand-over order and the top's placement density
================================================

Run final-4 rebuilt the top after the RTL change of commit cc3a218 and routed it at commit ce147d8. The engine was not changed, and its layouts stayed the same byte for byte.

Hand-over through the wait buffer
---------------------------------

The hand-over monitor of the testbench measures every header hand-over through the wait buffer. The hand-over case of the deep run, on 20 threads, reached the full 8 cycles. The same case on all 24 threads (``make bench-handovers``) failed the dispatcher's assertion:

.. code-block:: text

   %Error: tmu_monitors.sv:237: ... handover: header hand-over to engine 3 thread 0 cannot reach its request input within 8 cycles
   %Error: tmu_dispatcher.v:766: Assertion failed in tmu_tb.dut.u_dispatcher.g_check[18].handover_limit: 'assert' failed.
   MONITOR handover 3 header hand-overs through the wait buffer, longest 10 cycles, 1 violations (cycles:count 4:1 6:1 10:1)

Each list holds a walk, then a clear as its next request, then a waiting header. A clear takes one turn, so its thread releases again about 8 cycles after the walk. The walks end within a few cycles of each other, their header refills queue at the single read port, and a refill that is still queued when the clear ends becomes a slow hand-over. The read arbiter served header queues by the lowest lock entry, so the slow hand-over of entry 18 waited behind refills of entries whose threads were still busy. The specification had argued that each thread releases at most once per four turns, which holds for headers and postings but not for arms and clears.

The arbiter now grants slow header hand-overs first, then header refills, then postings.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before (RTL 0a70a3f)
     - After (RTL cc3a218)
   * - Hand-over case on 24 threads, longest
     - 10 cycles, assertion failed
     - 5 cycles
   * - Same case on 8 to 24 threads, longest
     - 10 cycles
     - 6 cycles
   * - Deep run, longest hand-over
     - 8 cycles
     - 4 cycles
   * - Workload, posting burst, engine burst
     - 3.435, 3.000, 2.302 cycles per header
     - the same
   * - Pipeline model (one thread per engine, 12-cycle requests)
     - passes
     - passes, with the same order

The model has one thread per engine, so it cannot show the case, and no proof bounds how many slow header hand-overs meet at the read port.

Routing the new top
-------------------

The first route of the new netlist left 1,892 violations and 22 wiring faults. Global route had shown no overflow (tightest area 122% of what detailed routing can fill, 1.7% of the die above 100%). 1,399 of the violations lay in the north strip between x = 230 and 240 um, at the edge of E2, mostly end-of-line and short faults on M2 and M4:

.. code-block:: text

   836 Lef58EolKeepOut   461 Short   355 Lef58SpacingEndOfLine   116 Cut Spacing
   route: 1892 violations left by the router, 1892 listed in build/tmu/layout/9_detail_route.drc.rpt

Timing-driven placement had packed about 550 cells there, dispatcher registers among them, into about 120 um2 of the strip, about 69% of its area against the target density of 55%. Routability-driven placement gave the same layout, because the global route reported no overflow for it to act on. With the top's target density at 50%, the route closed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (router's own timing)
     - Density 55%
     - Density 50%
   * - Router violations, wiring faults
     - 1,892, 22
     - 0, 0
   * - Setup at SS after the repair stage
     - not reached
     - +55.0 ps
   * - Hold at FF after the repair stage
     - not reached
     - +12.1 ps
   * - Area, with the engines
     - 
     - 79,545 um2 (89%)

A density of 45% was started beside it and stopped at detailed route, where global route already read -87.5 ps of setup. A partial placement blockage of 45% over both strips stopped the detailed placer (DPL-0033, fixed taps under the blockage). The rebuild in the repository reproduced the layout of the trial copy byte for byte, and the pin order and bump feed points still match. Flat timing on the new layouts passes: setup +23.4 ps at SS, hold +22.2 ps at SS and +10.0 ps at FF, and every engine instance within its budgets (run flat-final-4).
