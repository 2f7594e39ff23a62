Trial synthesis at eight threads
================================

Run synth-trial-2 synthesized both levels at six and at eight threads per engine from the RTL of commit 8f10c56, to size release 2.0. It ran these make rules, the first at the define's default of six threads:

.. code-block:: sh

   make synth synth-units
   make synth synth-units THREADS=8

The six-thread results are in ``build/engine`` and ``build/tmu``, and the eight-thread results in ``build/threads8``. Each level has a flat run (``synth/summary.txt``) and a run that keeps every module (``units/units.txt``). The six-thread netlists, and those of the ECO's start built from release 1.0's modules (``make synth-engine-start synth-tmu-start``), are byte for byte those of release 1.1. Their SHA-256 equal those in the build of the release run make-signoff-5 (commit 4777fa8):

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Netlist
     - SHA-256, at commit 8f10c56 and in run make-signoff-5
   * - ``build/engine/synth/engine.v``
     - ``dcf3fe58d36c95125da09a550dcfa33131853b8681aed2b6f2eb086c53d2b7b3``
   * - ``build/tmu/synth/tmu.v``
     - ``a4f2892c65d6d2ca25b731a46df24f590d28691cc8770a4860e89a549a129713``
   * - ``build/engine/start_synth/engine.v``
     - ``ad669c0d754403c3ae0000894f335cd66f04e32fbcb6fa77ff4d53a8b54a6b40``
   * - ``build/tmu/start_synth/tmu.v``
     - ``130e745ac12abbdfa7eda96d840c68be0f81b3d65091f1fec305c221934eca4d``

A layout stage runs again only when the content of its inputs changes, so the layouts of release 1.1 stand. ``make handoff`` at commit dd32aa6, in the build that had made release 1.1's layouts, ran the top start's synthesis again, because its input record now holds ``rtl/tmu_threads.vh``, which gave the same netlist. It ran no layout stage, and its manifest has the SHA-256 of release 1.1's, ``bc1e2d536b82ab7a37b467dd4a79abb57c95819e0572fcf8a751d18449569031``. The testbench changes after commit 8f10c56 touch no file that synthesis reads. The area figures come from ``flow/outline.py`` on the flat netlists. The outlines that follow from them are derived in the Floorplan document, section Release 2.0 outlines.

Both levels
-----------

Synthesis leaves buffering to the layout, and its slack is its own estimate with ideal clocks and wires by fanout.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Engine, 6
     - Engine, 8
     - Top, 6
     - Top, 8
   * - Standard cells
     - 26,824
     - 31,825
     - 31,692
     - 32,886
   * - Flops
     - 6,471
     - 7,729
     - 7,722
     - 7,938
   * - Clock gates
     - 18
     - 24
     - 0
     - 0
   * - Buffers
     - 5
     - 5
     - 0
     - 0
   * - Inverters
     - 5,508
     - 6,427
     - 7,120
     - 7,123
   * - Macros
     - 7
     - 7
     - 8 (4 register files, 4 engines)
     - 8
   * - SLVT share of the standard cells
     - 6.3%
     - 4.4%
     - 9.9%
     - 9.0%
   * - Worst setup slack (ps)
     - -84.5
     - -53.9
     - -100.3
     - -115.5
   * - Total negative slack (ps)
     - -9,829.2
     - -349.3
     - -10,261.0
     - -12,474.5
   * - Cell area with scan flops (um2)
     - 4,474.1
     - 5,326.2
     - 5,254.8
     - 5,447.0
   * - Macro area (um2)
     - 4,705.5
     - 4,705.5
     - 1,123.6
     - 1,123.6

The top's macro area is that of its four register files, with the engines left out (``--block tmu_engine``). Two more threads add 5,001 cells (18.6%) and 1,258 flops to each engine, and 1,194 cells (3.8%) and 216 flops to the top. The engine's register files stay ``fakeregfile_64x64`` at eight threads, and the ports of both levels are the same at six and eight threads.

Engine by unit
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Unit
     - Cells, 6
     - Cells, 8
     - Flops, 6
     - Flops, 8
   * - Threads (``thread[*]``)
     - 10,430
     - 15,912
     - 3,684
     - 4,912
   * - Engine level, outside the units
     - 13,669
     - 13,971
     - 2,324
     - 2,352
   * - Events (``u_events``)
     - 1,437
     - 1,624
     - 258
     - 258
   * - Register access (``u_access``)
     - 454
     - 471
     - 44
     - 46
   * - Ring node (``u_ring``)
     - 371
     - 364
     - 103
     - 103
   * - Unexpected entries (``u_unexpected``)
     - 138
     - 138
     - 0
     - 0
   * - Posted match (``u_posted_match``)
     - 138
     - 138
     - 0
     - 0
   * - Posted data (``u_posted_data``)
     - 74
     - 74
     - 0
     - 0
   * - List heads (``u_heads``)
     - 44
     - 44
     - 0
     - 0
   * - Instruction store (``u_store``)
     - 10
     - 10
     - 0
     - 0
   * - Halt synchronizer (``u_halt_sync``)
     - 3
     - 3
     - 2
     - 2
   * - Register files (``registers_64``)
     - 0
     - 0
     - 0
     - 0
   * - Total, units kept
     - 26,768
     - 32,749
     - 6,415
     - 7,673
   * - Flat run
     - 26,824
     - 31,825
     - 6,471
     - 7,729

Each thread holds 614 flops at both counts. The threads' cells grow by 53%, more than their flops (33%), and in the run with the units kept their inverters grow from 2,045 to 5,120.

The engine's run with its units kept does not end with the flat run's counts. At six threads it has 56 fewer cells and 56 fewer flops, with the same 5,508 inverters. At eight threads it again has 56 fewer flops, but 924 more cells (2.9%) and 8,222 inverters against 6,427. The unit counts above are therefore a split of the kept-module netlist, and only the flat figures size the engine.

Top by unit
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Unit
     - Cells, 6
     - Cells, 8
     - Flops, 6
     - Flops, 8
   * - Dispatcher and lock table (``u_dispatcher``, without the wait buffer)
     - 15,998
     - 17,012
     - 2,999
     - 3,215
   * - Top level, outside the units
     - 2,896
     - 3,246
     - 0
     - 0
   * - Event queue
     - 2,819
     - 2,809
     - 672
     - 672
   * - Event merger
     - 2,642
     - 2,645
     - 1,542
     - 1,542
   * - Posting station
     - 2,598
     - 2,630
     - 1,044
     - 1,044
   * - Wait buffer (``u_dispatcher.u_wait_buffer``)
     - 1,714
     - 1,520
     - 153
     - 153
   * - Dispatch stations, four
     - 1,403
     - 1,409
     - 536
     - 536
   * - Header station
     - 1,161
     - 1,151
     - 623
     - 623
   * - Ring node
     - 388
     - 390
     - 106
     - 106
   * - Register bridge
     - 29
     - 30
     - 15
     - 15
   * - Release stations, four
     - 28
     - 28
     - 20
     - 20
   * - Core reset
     - 10
     - 10
     - 8
     - 8
   * - Ring reset
     - 6
     - 6
     - 4
     - 4
   * - Total
     - 31,692
     - 32,886
     - 7,722
     - 7,938

The top's run with its units kept ends with exactly the flat run's cells, flops and inverters at both thread counts. The 216 new flops are all in the dispatcher, which matches a lock table of 32 entries (four engines times eight threads) instead of 24, at 27 bits an entry. The top level outside the units gains 350 cells, 107 of them inverters, and the wait buffer loses 194.

Not run
-------

The path reports of these runs were not kept with their results, so the worst paths are not named here. No layout, equivalence proof, sign-off or bench run was made on the eight-thread netlists, and their slack is synthesis's estimate alone.
