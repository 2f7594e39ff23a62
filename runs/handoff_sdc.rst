Hand-off SDC with plain port budgets
====================================

Run handoff-sdc-1 generated the hand-off SDC files of both levels and checked them on the final layouts of the build at commit 84ca391, in a scratch copy of the repository. The 12 generator sessions took 172 s in all (``make -j 4 LAYOUT_THREADS=1 handoff-sdc``), and ``make -j 4 handoff-sdc-check`` took 1,392 s with one thread per session, most of it in the 12 sessions of the top. Both were repeated on the same layouts after the repository had moved on. ``make -j 4 LAYOUT_THREADS=1 handoff`` wrote the 12 files again and removed the old copy ``engine/tmu_engine_func.sdc`` from ``build/handoff/`` in 232 s (the layout, views and flat timing were up to date), and the check gave the same tables in 1,192 s. The engine also had a sign-off timing run on the same layout (``signoff run signoff/engine.toml --only slack``), which passed in 164 s with setup +30.8 ps and hold +9.0 ps.

Until this run, ``make handoff`` copied the project's constraints, which source the sign-off command's budget procedure, so a timer without that command stopped at the ``source`` line. ``flow/handoff_sdc.tcl`` now reads the constraints in one OpenROAD session for each level, mode and corner, and writes each budget as a plain delay that includes the reference register's clock arrival. Each session names the registers it found:

.. code-block:: text

   handoff sdc: engine func ss, clk reference register thread[3].u_state.match[21]$_DFFE_PP_/CLK, clock arrival 171.410 ps early and 205.466 ps late
   handoff sdc: engine func ss, ring_clk reference register u_ring.read_ok$_SDFFE_PP0P_/CLK, clock arrival 72.753 ps early and 87.069 ps late
   handoff sdc: engine func ff, clk reference register thread[4].u_state.handle[3]$_DFFE_PP_/CLK, clock arrival 102.587 ps early and 120.703 ps late
   handoff sdc: tmu func ss, clk reference register u_posting_station.entry[0][56]$_DFFE_PP_/CLK, clock arrival 316.172 ps early and 366.993 ps late

The first generator resolved each output budget against the opposite arrival, the early one for ``-max`` and the late one for ``-min``. The check then failed on every engine output at SS by 34.056 ps, which is the spread between that register's late and early arrival. The timer refers an output budget to the arrival on its own side, as it does an input budget, and the generator was changed to do the same.

The first check took each port's slack from the timer's pin slack. For a port without a path that figure is not a slack. The six top inputs that drive nothing (``hdr_data[79:74]``) read -797.0 ps at SS, their own input delay, and the ports held by case analysis read 0. The check now takes the worst path that starts at an input or ends at an output, and lists a port without such a path as ``none``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Hand-off SDC files
     - the project's constraints, 4 files
     - generated, 12 files (each mode at SS, TT and FF)
   * - Read without the sign-off command
     - stops at the ``source`` line
     - every file reads
   * - Port slack against the project's constraints
     - not measured
     - every port within 0.001 ps

Each row below is one level, mode and corner of the check, with the hand-off file's worst port slack.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Level
     - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Largest difference (ps)
   * - engine
     - func
     - SS
     - 32.1
     - 51.6
     - 0.001
   * - engine
     - func
     - TT
     - 126.5
     - 31.6
     - 0.001
   * - engine
     - func
     - FF
     - 175.5
     - 16.7
     - 0.001
   * - engine
     - shift
     - SS
     - 2761.4
     - 40.4
     - 0.001
   * - engine
     - shift
     - TT
     - 2980.4
     - 22.3
     - 0.001
   * - engine
     - shift
     - FF
     - 3095.3
     - 13.4
     - 0.001
   * - tmu
     - func
     - SS
     - 62.8
     - 59.3
     - 0.001
   * - tmu
     - func
     - TT
     - 185.1
     - 39.7
     - 0.001
   * - tmu
     - func
     - FF
     - 250.9
     - 23.8
     - 0.001
   * - tmu
     - shift
     - SS
     - 4287.8
     - 59.3
     - 0.001
   * - tmu
     - shift
     - TT
     - 4816.2
     - 39.7
     - 0.001
   * - tmu
     - shift
     - FF
     - 5104.1
     - 23.8
     - 0.001

The three bad cases failed as intended:

.. code-block:: text

   FAIL sdc: tests/cases/handoff_sdc_sourced.sdc line 5: invalid command name "source"
   FAIL sdc: tests/cases/handoff_sdc_unknown.sdc line 5: invalid command name "mean_clock_arrival"
   FAIL slack: bad case, 2 ports differ by more than 1.0 ps or are missing

Sign-off extracts its own parasitics, while the check and the hand-off use the SPEF of the final stage. Once, on the engine in ``func``, the generator and the check's hand-off session were run on sign-off's extraction of its run above, and the port slack was compared with the endpoint slack that sign-off lists in its timing folder. The script of this comparison is not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner and check
     - Ports compared
     - File from sign-off's extraction
     - Delivered file
   * - SS, setup
     - 139 inputs, 149 outputs
     - within 0.001 ps
     - within 0.518 ps
   * - FF, hold
     - 144 inputs, 149 outputs
     - within 0.001 ps
     - within 0.462 ps

On sign-off's extraction the generator named the same reference registers as sign-off at SS and FF (``clk`` at ``thread[5].u_state.match[38]`` at SS). Sign-off lists the worst path of each endpoint only, so an input whose worst path does not set its endpoint's worst slack can't be compared. At FF this left out ``evt_ready`` and ``rst_n``, whose own worst hold paths (29.9 and 35.6 ps) are below the paths that sign-off lists for them.

Not checked: TT against sign-off, the top against a sign-off run, and any timer other than OpenROAD.
