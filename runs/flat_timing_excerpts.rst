Flat timing excerpts
====================

Run flat-budgets-1 timed the top with its four engines flat on the layouts of the build of commit 8145506 (the routed engine and top of that build, their netlists and SPEF), copied into a scratch copy of the repository. It ran ``make flat-timing`` and then ``make handoff`` with 4 threads. The flat check now also judges every engine instance against the engine's port budgets, as the constraints document describes under *Budgets at the top*. Sign-off was not run on these files.

Each session read 1,359,058 leaf instances and took 8 to 9 s and 1.4 GB. ``make flat-timing``, with its three bad cases and four sessions, took 63 s.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Engine budgets
   * - ``func`` SS
     - +22.7
     - +22.2
     - setup within, tightest ``evt_ready`` of E0 (542.2 of 690 ps)
   * - ``func`` FF
     - +227.6
     - +10.0
     - hold within, tightest ``disp_data[88]`` of E3 (11.0 against 0 ps)
   * - ``shift`` SS
     - +3987.9
     - +22.2
     - setup within, tightest ``scan_en`` of E0 (5130.6 of 6500 ps)
   * - ``shift`` FF
     - +4960.7
     - +10.0
     - hold within, tightest ``disp_data[88]`` of E3 (11.0 against 0 ps)

Lines of ``build/flat/func_ss.log``::

  flat budget reference func ss u_engine0 clk: mean register arrival 341.3 ps over 6376 registers
  flat budget reference func ss u_engine3 clk: mean register arrival 347.9 ps over 6376 registers
  flat budget setup func ss disp in: 221.2 ps against 690.0 ps, set by u_engine3 at disp_thread[0] (within)
  flat budget setup func ss evt in: 542.2 ps against 690.0 ps, set by u_engine0 at evt_ready (within)
  flat budget setup func ss rst_n in: 173.5 ps against 350.0 ps, set by u_engine3 at rst_n (within)
  flat budget setup func ss scan out: 927.3 ps against 100.0 ps, set by u_engine3 at scan_out[4] (nominal, not judged)
  flat budget setup func ss: 12 engine pins without a figure (unconnected at the top), listed in build/flat/func_ss.budgets.rpt
  PASS flat timing: func ss

Lines of ``build/flat/func_ff.log``::

  flat budget hold func ff disp in: 11.0 ps against 0.0 ps, set by u_engine3 at disp_data[88] (within)
  flat budget hold func ff evt out: -13.0 ps against -40.0 ps, set by u_engine1 at evt_data[110] (within)
  flat budget hold func ff rel out: 4.6 ps against -40.0 ps, set by u_engine1 at rel_thread[2] (within)
  PASS flat timing: func ff

The bad case with the dispatch budgets cut to 100 ps failed as intended (``build/flat/bad_tight_budget.log``)::

  FAIL budget disp: u_engine0 in setup 188.6 ps against 100.0 ps at disp_data[87]
  FAIL budget disp: u_engine3 in setup 221.2 ps against 100.0 ps at disp_thread[0]
  FAIL budget disp: u_engine1 out setup 147.2 ps against 100.0 ps at disp_ready
  FAIL budget disp: u_engine2 out setup 131.7 ps against 100.0 ps at disp_ready
  failed as expected

``make handoff`` then checked the pin order of both levels and counted the cells of both layouts. The top's GDS holds the four engines with their shapes, while the kit's memories stay empty, 32 placements in all::

  gds: build/handoff/tmu/tmu.gds defines 291 cells; tmu holds 942075 instances of 260 cells, and 290 cells are placed under it
  gds: empty fakeram_256x128 (8 placements): the kit ships no layout for its memories
  gds: empty fakeregfile_128x64 (4 placements): the kit ships no layout for its memories
  gds: tmu_engine has 4 instances in tmu, each of 689128 instances
  gds: PASS build/handoff/tmu/tmu.gds

Not judged or not run:

* ``scan_out`` in ``func`` exceeds its nominal 100 ps budget on every engine (378.5 to 927.3 ps at SS). The budget is nominal, so the check lists it and judges the scan ports in ``shift`` only.
* ``evt_data[4]``, ``evt_data[5]`` and ``rel_next`` drive nothing at the top on every engine, so they have no figure.
* Crossings between ``clk`` and ``ring_clk`` through engine pins count against their maximum delays only, not against the budgets.
* The GDS of the top is complete apart from the memories, for which the kit has no layout. No DRC or LVS was run on it.
