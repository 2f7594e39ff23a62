Synthesis at eight threads
==========================

Run synth-8 synthesized both levels at commit cb7e759, the first with eight threads per engine by default and the derived header reserve (``make synth`` and ``make synth-units``). The split by unit is in the Specification, section Sizes and margins. The top reads the engine's SS view of run final-8-1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Engine
     - Top
   * - Standard cells
     - 31,825
     - 33,053
   * - Flops
     - 7,729
     - 7,938
   * - Inverters
     - 6,427
     - 7,221
   * - Clock gates
     - 24
     - 0
   * - Macros
     - 7
     - 8
   * - SLVT cells
     - 1,386 (4.4%)
     - 3,337 (10.1%)
   * - Synthesis's own slack estimate
     - -53.9 ps
     - -80.8 ps

The whole unit holds 4 x 31,825 + 33,053 = 160,353 standard cells, against the plan's estimate of about 110,000 (24,000 per engine and 14,000 at the top). The engine's netlist is the same as that of run synth-trial-2 at eight threads. The top has 167 cells more than there (32,886). Its inputs differ from that run's in the derived header reserve and in the engine's view, which now comes from the eight-thread layout.

The unit split counted 32,749 engine cells at first, because it skipped instances whose plain names hold a dollar sign (56 flops of the engine's top level). Commit c5a1622 fixed the split, which then counts 32,805 cells and all 7,729 flops.
