Flat timing excerpts
====================

Run flat-budgets-1
------------------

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

Run flat-final-4
----------------

Run flat-final-4 timed the layouts of run final-4 (commit ce147d8), whose top was placed at a target density of 50% and routed with no violation. ``make flat-timing`` ran in the repository's build with 4 threads, with its three bad cases first. Each session read 1,352,435 leaf instances. The logs hold no run time. ``make flat-budget-case``, run again in a scratch copy on copies of the same netlists and SPEF, gave the same lines in 13 s and 1.4 GB.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Engine budgets
   * - ``func`` SS
     - +23.4
     - +22.2
     - setup within, tightest ``evt_data[126]`` of E3 (581.3 of 690 ps)
   * - ``func`` FF
     - +240.7
     - +10.0
     - hold within, tightest ``disp_data[65]`` of E0 (15.9 against 0 ps)
   * - ``shift`` SS
     - +4066.3
     - +22.2
     - setup within, tightest ``scan_en`` of E0 (5058.8 of 6500 ps)
   * - ``shift`` FF
     - +4984.3
     - +10.0
     - hold within, tightest ``disp_data[65]`` of E0 (15.9 against 0 ps)

The worst setup path at SS (``thread[4].u_state.kind`` to ``free_posted[68]`` of E3) and the worst hold paths at FF (a scan link inside ``free_posted`` of every engine) lie inside the engines. The worst path that crosses an engine pin has 155.0 ps of setup at SS and 45.7 ps of hold at FF.

Lines of ``build/flat/func_ss.log``::

  flat setup func ss: wns 23.4 ps, tns 0.0 ps
  flat budget reference func ss u_engine0 clk: mean register arrival 349.2 ps over 6376 registers
  flat budget reference func ss u_engine2 clk: mean register arrival 342.7 ps over 6376 registers
  flat budget setup func ss disp in: 232.8 ps against 690.0 ps, set by u_engine2 at disp_data[61] (within)
  flat budget setup func ss evt out: 581.3 ps against 690.0 ps, set by u_engine3 at evt_data[126] (within)
  flat budget setup func ss rst_n in: 235.2 ps against 350.0 ps, set by u_engine0 at rst_n (within)
  flat budget setup func ss scan out: 889.5 ps against 100.0 ps, set by u_engine3 at scan_out[4] (nominal, not judged)
  PASS flat timing: func ss

Lines of ``build/flat/func_ff.log``::

  flat hold func ff: wns 10.0 ps, tns 0.0 ps
  flat budget hold func ff disp in: 15.9 ps against 0.0 ps, set by u_engine0 at disp_data[65] (within)
  flat budget hold func ff evt out: -6.7 ps against -40.0 ps, set by u_engine3 at evt_data[59] (within)
  flat budget hold func ff rel out: -6.3 ps against -40.0 ps, set by u_engine2 at rel_valid (within)
  PASS flat timing: func ff

The bad case with the dispatch budgets cut to 100 ps failed at the dispatch inputs alone. The dispatch outputs came to 75.1 ps at most and stayed within the cut budget::

  FAIL budget disp: u_engine0 in setup 162.0 ps against 100.0 ps at disp_data[60]
  FAIL budget disp: u_engine1 in setup 223.9 ps against 100.0 ps at disp_valid
  FAIL budget disp: u_engine2 in setup 232.8 ps against 100.0 ps at disp_data[61]
  FAIL budget disp: u_engine3 in setup 167.6 ps against 100.0 ps at disp_data[106]
  failed as expected

The other two bad cases also failed where they must, at ``annotation`` (E3 without its SPEF) and at ``setup`` (the tight clock, -276.6 ps).

.. list-table:: Change against run flat-budgets-1
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - flat-budgets-1
     - flat-final-4
   * - Setup WNS, ``func`` SS
     - +22.7 ps
     - +23.4 ps
   * - Hold WNS, FF
     - +10.0 ps
     - +10.0 ps
   * - Least setup spare on an engine pin (``func`` SS)
     - 147.8 ps, ``evt_ready`` of E0
     - 108.7 ps, ``evt_data[126]`` of E3
   * - Least hold spare on an engine pin (FF)
     - 11.0 ps, ``disp_data[88]`` of E3
     - 15.9 ps, ``disp_data[65]`` of E0

Not judged or not run:

* ``scan_out`` in ``func`` exceeds its nominal 100 ps budget on every engine (413.5 to 889.5 ps at SS), which is not judged, as before.
* ``evt_data[4]``, ``evt_data[5]`` and ``rel_next`` still drive nothing at the top, so they have no figure.
* ``make flat-timing`` writes no stamp for the hand-off, so ``build/flat/flat_timing.passed`` still holds the inputs of the earlier run and ``make handoff`` will time these layouts again. This run included neither ``make handoff`` nor sign-off.
