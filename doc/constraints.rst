Constraints
===========

Congleton-TMU has two clocks and two modes at both levels, the top ``tmu`` and the hardened ``engine`` (module ``tmu_engine``). Each level has one SDC file for each mode in ``constraints/``, arranged by clock and interface:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``tmu_func.sdc``
     - Top, functional mode (main mode, synthesis and layout)
   * - ``tmu_shift.sdc``
     - Top, scan shift
   * - ``engine_func.sdc``
     - Engine, functional mode (main mode, synthesis and layout)
   * - ``engine_shift.sdc``
     - Engine, scan shift

Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 1066.7 ps
     - 10 ns
     - Port ``clk``
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Port ``ring_clk``, asynchronous to ``clk``

Every clock has 32 ps of setup and 8 ps of hold uncertainty. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF.

In ``func``, ``scan_en`` and ``scan_in`` are held at 0 by case analysis. In ``shift``, ``scan_en`` is free and timed like a data input on both clocks, so that shift and capture paths are both seen and get hold repair. Chains 0 to 3 run on ``clk`` and chain 4 on ``ring_clk``.

On-chip variation
-----------------

Cell and net delays are derated by 5% early and late (0.95 and 1.05). The SRAM and register-file macros have a typical view only, so their cell delays are derated by 10% (0.90 and 1.10) on their library cells. At the top, the four engine instances also take 10%, because sign-off holds the engine's extracted views to the bar of a typical-only macro.

Drivers and loads
-----------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``, and every output drives 10 fF. Write the engine's timing views from a copy of ``engine_func.sdc`` without its ``set_driving_cell`` line, because a view counts the clock port's driver into every arc.

Port budgets
------------

A budget is the time that the other side of the pin may use, counted from the mean clock arrival at the registers of the level. The SDC takes the reference from the sign-off command's SDC procedure ``at_mean_arrival``, which gives the clock alone before the tree is built and adds a reference pin once it is. The SDC is therefore sourced again after clock tree synthesis, with ``clock_tree_built`` set to 1. Minimum delays are 0 at the top.

.. list-table:: Top, ``func``
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - In (ps)
     - Out (ps)
     - Clock
   * - ``hdr_valid``, ``hdr_data``
     - 430
     -
     - ``clk``
   * - ``hdr_ready``
     -
     - 480
     - ``clk``
   * - ``post_valid``, ``post_data``
     - 530
     -
     - ``clk``
   * - ``post_ready``
     -
     - 530
     - ``clk``
   * - ``evt_valid``, ``evt_data``
     -
     - 560
     - ``clk``
   * - ``evt_ready``
     - 480
     -
     - ``clk``
   * - ``ring_in_valid``, ``ring_in_data``
     - 4000
     -
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     -
     - 4000
     - ``ring_clk``
   * - ``scan_out[3:0]``, ``scan_out[4]``
     -
     - 100
     - ``clk``, ``ring_clk``

The tester reads ``scan_out`` only while shifting. In ``func`` it keeps a nominal budget of 100 ps instead of a false path, for two reasons. Sign-off wants an output delay on every output, and an exception on ``scan_out`` would match no path while the chains are not stitched, which is the state of every netlist before placement.

In ``shift`` every top port has 4000 ps in and out, on ``clk`` for the functional ports and chains 0 to 3, and on ``ring_clk`` for the ring ports and chain 4. ``scan_en`` has 4000 ps on both clocks.

Engine budgets
--------------

Every functional engine port is registered inside the engine with no logic between the pin and its register, apart from the ready gating of the event skid buffer. The top therefore gets about 65% of the period on every engine port, 690 ps of 1066.7 ps. One budget serves all four instances. Its maximum delays come from the far engines (E0, E3) and its minimum delays from the near ones (E1, E2).

The wire delays below follow the floorplan. The top's port register for an engine sits on its side of the top column. A far engine's pins lie on its edge facing the column, across the near engine (94.6 um) and a channel (10.8 um), so the route is about 105 um across and up to 40 um along the edge, on M6 and M7 with a repeater in the channel and one at the column. A near engine's pins face the column directly. Cell delays were read with OpenSTA from the kit's LVT Liberty, on a ``DFFHQNx2`` followed by ``BUFx4`` stages of 13 fF each (75 um of M6), and a ``DFFHQNx1`` with 2 fF for the fast case.

.. list-table:: Far engine, SS, late
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Register clock to output (``DFFHQNx2``)
     - 99
   * - Two repeaters (``BUFx4``)
     - 116
   * - Wire (three segments of about 50 um)
     - 18
   * - 5% late derate
     - 12
   * - Offset of the top's register from the engine's mean clock arrival
     - 30
   * - Total at the engine pin
     - 275

An input budget of 690 ps therefore leaves the top about 415 ps of margin, and leaves the engine 1066.7 - 690 - 32 = 345 ps for the wire from the pin to its register and the setup time (16 ps). An output budget of 690 ps holds the far wire, the top register's setup and the offset (about 190 ps) with the same margin, and leaves the engine 345 ps from its register to the pin.

``rst_n`` is the exception. It is driven by a register in the top's reset synchronizer and reaches thousands of registers inside the engine, so the engine keeps most of the period for its reset tree. Its budget is 350 ps, which holds the far engine's 275 ps and leaves the engine 685 ps.

The near engines set the minimum delays. The top's register clocks out in 31 ps at FF (``DFFHQNx1``, 2 fF), which is 29 ps after the early derate, and the 30 ps offset takes all of it, so the minimum input delay is 0. For outputs the top's register needs 8.5 ps of hold at FF and may be clocked 30 ps late, with almost no wire in between, so the engine must hold its outputs 40 ps after the mean clock edge (minimum output delay -40 ps).

The ring runs at 10 ns, and the same 65% gives 6500 ps. Its pins are on the north edge, and a hop between engines crosses at most one engine and the column, so the wire estimate above applies. In ``shift`` every engine port, ``scan_en`` included, has 6500 ps.

.. list-table:: Engine budgets (ps, from the mean clock arrival)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Ports
     - Clock
     - In max
     - In min
     - Out max
     - Out min
   * - ``disp_valid``, ``disp_next``, ``disp_thread``, ``disp_beat``, ``disp_data``
     - ``clk``
     - 690
     - 0
     -
     -
   * - ``disp_ready``
     - ``clk``
     -
     -
     - 690
     - -40
   * - ``evt_valid``, ``evt_data``
     - ``clk``
     -
     -
     - 690
     - -40
   * - ``evt_ready``
     - ``clk``
     - 690
     - 0
     -
     -
   * - ``rel_valid``, ``rel_next``, ``rel_thread``
     - ``clk``
     -
     -
     - 690
     - -40
   * - ``rst_n``
     - ``clk``
     - 350
     - 0
     -
     -
   * - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 6500
     - 0
     -
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     -
     - 6500
     - -40
   * - ``scan_out[3:0]``, ``scan_out[4]`` (``func``)
     - ``clk``, ``ring_clk``
     -
     -
     - 100
     - 0
   * - Every port (``shift``)
     - both
     - 6500
     - 0
     - 6500
     - -40

The same figures stand as ``[[timing.port]]`` entries in the engine's sign-off configuration, so sign-off holds the SDC to them.

Budgets at the top
~~~~~~~~~~~~~~~~~~

The engine is closed against its budgets alone. ``make flat-timing`` checks that the top keeps to them, on the routed top with the four routed engines timed flat (both netlists, and the SPEF of each engine read under its instance). Setup is judged at SS and hold at FF, in both modes, for every engine pin and every instance. The budgets are read from the engine's SDC of the mode, so the figures are compared with exactly the numbers that the engine was closed with.

Each instance has its own reference M, its mean clock arrival on the budget's clock. M is the mean, over the instance's rising-edge registers (memories and clock gates left out), of the midpoint between the early and the late clock arrival at the register, measured from the clock's edge at the top's port. This is the reference that ``at_mean_arrival`` gives the engine's own constraints, carried over into the top. In run flat-final-4, M of ``clk`` at SS lies between 342.7 ps (E2) and 349.2 ps (E0).

The top-side figure of a pin is defined below. All times are the flat timer's, with the launch at the rising edge of the budget's clock at time 0. T is the capture edge (1066.7 ps on ``clk`` in ``func``, 0 for hold), and U is the engine's own uncertainty (32 ps for setup, 8 ps for hold).

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - Pin
     - Check
     - Top-side figure
     - Within the budget when
   * - Input
     - setup, SS
     - A - M, with A the latest arrival at the input of the engine's first cell behind the pin
     - figure <= maximum input delay
   * - Input
     - hold, FF
     - A - M, with A the earliest arrival at the output of the top's cell that drives the pin
     - figure >= minimum input delay
   * - Output
     - setup, SS
     - T + M - U - R, with R the setup required time at the output of the engine's cell that drives the pin
     - figure <= maximum output delay
   * - Output
     - hold, FF
     - T + M + U - R, with R the hold required time at the input of the top's first cell behind the pin
     - figure >= minimum output delay

An input delay of B tells the engine that its data arrives at most B after M, so the top keeps to it while A - M <= B. An output delay of B lets the engine deliver as late as T + M - U - B, so the top keeps to it while its own required time R is no earlier than that. The hold rows follow in the same way. R is the timer's required time and includes the clock reconvergence credit of the path. Setup is read on the engine's side of the pin and hold on the top's side, so the wire across the pin counts against the top in every check, which errs on the safe side. Only paths that are launched and captured by the budget's clock count. The crossings between ``clk`` and ``ring_clk`` are bounded by their maximum delays, which the flat run also times.

The check fails (``FAIL budget GROUP``) when any instance exceeds a budget. It also fails when the engine's SDC cannot be read as budgets, for example on a command that it does not know, an exception that names a port, or an engine pin without a budget. Every session writes the figure of each instance and group to ``build/flat/MODE_CORNER.budgets.rpt``, with the pin that sets it, and logs the instance that sets each group's bound. Three kinds of pin get no judgement, and the report lists them:

* In ``func``, ``scan_in`` and ``scan_en`` are held at 0 by the engine's constraints and carry no budget.
* In ``func``, ``scan_out`` has the nominal budget of 100 ps only. At the top its path runs into the next engine's scan data pin, which ``scan_en`` deselects in this mode, or to the top's ``scan_out``, which has the same nominal budget. Its figures are listed and marked as not judged, and ``shift`` judges the scan ports against 6500 ps.
* ``evt_data[4]``, ``evt_data[5]`` and ``rel_next`` of every engine drive nothing at the top, so no path crosses them.

The bad case ``tests/cases/flat_tight_budget.sdc`` cuts the dispatch budgets to 100 ps. ``make flat-budget-case`` runs it (``make flat-timing`` runs it first) and passes only when the check fails at ``budget disp``. On the layouts of run flat-final-4 it fails on the dispatch inputs of all four instances, with 162.0 to 232.8 ps against 100 ps. The dispatch outputs now stay within the cut budget (75.1 ps at most), while on the older layouts of run flat-budgets-1 those of E1 and E2 failed too.

The figures below come from run flat-final-4, on the routed engine and top of run final-4 (commit ce147d8), the layouts of release 1.0 at six threads. Its report lines stand in the run record *Flat timing excerpts*. The runs record holds no flat timing run at eight threads. The worst instance of each group is named with its pin.

.. list-table:: Top-side figures in ``func`` (ps)
   :header-rows: 1
   :widths: 20 8 10 10 17 10 8 17

   * - Ports
     - Dir
     - Setup, SS
     - Budget
     - Set by
     - Hold, FF
     - Budget
     - Set by
   * - ``disp_*``
     - in
     - 232.8
     - 690
     - E2, ``disp_data[61]``
     - 15.9
     - 0
     - E0, ``disp_data[65]``
   * - ``disp_ready``
     - out
     - 75.1
     - 690
     - E0
     - 0.4
     - -40
     - E2
   * - ``evt_ready``
     - in
     - 519.4
     - 690
     - E3
     - 33.0
     - 0
     - E0
   * - ``evt_valid``, ``evt_data``
     - out
     - 581.3
     - 690
     - E3, ``evt_data[126]``
     - -6.7
     - -40
     - E3, ``evt_data[59]``
   * - ``rel_*``
     - out
     - 265.9
     - 690
     - E2, ``rel_thread[1]``
     - -6.3
     - -40
     - E2, ``rel_valid``
   * - ``rst_n``
     - in
     - 235.2
     - 350
     - E0
     - 41.4
     - 0
     - E1
   * - ``ring_rst_n``, ``ring_in_*``
     - in
     - 476.2
     - 6500
     - E2, ``ring_in_data[1]``
     - 43.6
     - 0
     - E0, ``ring_in_valid``
   * - ``ring_out_*``
     - out
     - 1287.2
     - 6500
     - E3, ``ring_out_valid``
     - 94.9
     - -40
     - E2, ``ring_out_data[5]``
   * - ``scan_out`` (not judged)
     - out
     - 889.5
     - 100
     - E3, ``scan_out[4]``
     - 110.8
     - 0
     - E2, ``scan_out[4]``

The event outputs are the tightest for setup, with 108.7 ps to spare at E3, and ``rst_n`` follows with 114.8 ps at E0. The dispatch inputs are the tightest for hold, with 15.9 ps to spare at E0. The hold bounds of the dispatch pins are thus set by a far engine, and not by the near ones as estimated above. The nominal ``scan_out`` budget is exceeded by up to 789.5 ps, which is not judged for the reason given above.

.. list-table:: Top-side figures of the scan ports in ``shift`` (ps)
   :header-rows: 1
   :widths: 24 8 10 8 18 10 8 14

   * - Ports
     - Dir
     - Setup, SS
     - Budget
     - Set by
     - Hold, FF
     - Budget
     - Set by
   * - ``scan_in``, ``scan_en``
     - in
     - 5058.8
     - 6500
     - E0, ``scan_en``
     - 56.1
     - 0
     - E0, ``scan_in[4]``
   * - ``scan_out``
     - out
     - 4789.4
     - 6500
     - E3, ``scan_out[4]``
     - 110.8
     - -40
     - E2, ``scan_out[4]``

In ``shift`` the functional ports carry the same paths as in ``func`` and show the same figures, against 6500 ps for setup. ``scan_en`` reaches the engines late because the top's own budget on its ``scan_en`` port is 4000 ps, and the top's ``scan_en`` tree adds about 1.1 ns to the engine pins at SS.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - The chains shift only in ``shift``.
   * - ``set_case_analysis 0`` on ``scan_in``
     - ``func``
     - ``scan_in`` reaches only the scan data pins, which ``scan_en`` deselects.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n`` (top)
     - both
     - The resets are asynchronous and enter two-flop synchronizers (``tmu_sync``), so only their delay is bounded: one core period, 1066.7 ps in ``func`` and 10 ns in ``shift``.
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n`` (top)
     - both
     - The synchronizers absorb any arrival time.
   * - ``set_max_delay -ignore_clock_latency`` between ``clk`` and ``ring_clk``, both ways
     - both
     - Every crossing is a two-flop synchronizer or data held under a synchronized handshake. The bound is one period of ``clk`` in the mode (1066.7 ps, 10 ns), well inside the two destination cycles that a handshake takes.
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - both
     - Held data is stable when the synchronized control samples it.

The top's resets also carry an input delay of 0 on the clock of their synchronizer. It gives the timer a launch clock, so that the first synchronizer stage counts as a constrained endpoint in the layout's timing checks, and the maximum delay above sets the bound.

No clock groups and no full false paths are used, so every crossing keeps a bounded delay. Inside the engine ``rst_n`` and ``ring_rst_n`` are synchronous, because the top drives them from registers behind its synchronizers.

Excepted endpoints
~~~~~~~~~~~~~~~~~~

Sign-off's ``exceptions`` check records the figure ``excepted_endpoints``, 13,366 for the engine and 15,608 for the top in run make-signoff-4, the release run of release 1.1 (13,368 and 15,504 in release 1.0). The ECO removed one ``clk`` register of the engine. At the top it added a synchronizer, two ``clk`` registers in the bridge, and crossing paths to every bit of the ring node's answer, because the bridge's refusal now decides whether the answer loads. It counts, for each path exception (``set_max_delay``, ``set_false_path`` and the like, not case analysis) in each mode, the endpoints of the paths that the exception's ``-from``, ``-to`` and ``-through`` lists match. An endpoint is therefore counted once for each exception that names it. A crossing endpoint counts twice in a mode, once for its ``set_max_delay`` and once for its ``set_false_path -hold``, and again in the other mode. The figure is not a share of ``timed_endpoints`` (34,115 and 40,693), which counts each endpoint once per mode. You can read the count of each exception in the audit report that sign-off writes for each mode (``timing/MODE/SS/audit.tsv`` in its output folder), and these counts add up to the figure. At eight threads run signoff-8-1 recorded 15,910 for the engine and 16,040 for the top (``timed_endpoints`` 40,418 and 41,783). The engine has a ``trap_clear`` register and a trap status bit for each thread, and both levels have more flops on ``scan_en``. The tables below keep the figures of release 1.x, at six threads, beside those of eight threads.

``make excepted-endpoints`` lists the same endpoints by kind on the final layout of each level. The tables give the distinct endpoints of each kind and what they add to the figure, which is the endpoints times the exceptions times the modes. The crossing endpoints are excepted in both modes and the scan enable pins in ``shift`` only, so at six threads the engine has 97 excepted endpoints in ``func`` and the top 41, and at eight threads 101 and 41. For every exception in both modes the check finds as many endpoints as sign-off's audit report gives, at eight threads in run signoff-8-1 as well. There, counted once for each exception, the engine has 202 in ``func`` over 101 endpoints and 15,708 in ``shift`` over 7,854, and the top 82 over 41 and 15,958 over 7,979. These add up to sign-off's figures.

.. list-table:: Engine, 13,366 in release 1.x and 15,910 at eight threads
   :header-rows: 1
   :widths: 30 9 9 9 9 34

   * - Kind
     - Endpoints, 1.x
     - Count, 1.x
     - Endpoints, eight threads
     - Count, eight threads
     - Why it is excepted
   * - First stages of the core-to-ring synchronizers (``u_ring.u_acknowledge_sync``, ``u_ring.u_running_sync``)
     - 2
     - 8
     - 2
     - 8
     - A synchronizer takes an asynchronous input, so only the delay is bounded and hold is cut.
   * - Ring registers that load core data under the handshake (``u_ring.read_value``, ``u_ring.ring_out_data``, ``performed``, ``read_ok``, ``refused``)
     - 35
     - 140
     - 35
     - 140
     - The core side changes its answer only when it answers an access, and the ring loads it only once the synchronized acknowledge phase equals its request phase.
   * - First stages of the ring-to-core synchronizers (``u_access.u_request_sync``, ``u_halt_sync``)
     - 2
     - 8
     - 2
     - 8
     - As for the other direction.
   * - Core registers that load ring data under the handshake (``u_access.access_read_data``, ``trap_clear``, ``access_acknowledge``, ``access_refused``, ``store_access``)
     - 17
     - 68
     - 21
     - 84
     - The ring changes the address and data only while no access is outstanding, and the core reads them only after the synchronized request phase has changed.
   * - Instruction store pins written from the ring (``u_store.u_macro``, 8 ``addr_in``, 32 ``wd_in`` and ``we_in``)
     - 41
     - 164
     - 41
     - 164
     - The same held address and data, written while the engine is halted.
   * - Scan enable pins of ``ring_clk`` registers (``shift`` only)
     - 103
     - 206
     - 103
     - 206
     - ``scan_en`` has an input delay on both clocks, so its ``clk`` arrival reaches these pins as a crossing. The arrival on their own clock stays timed.
   * - Scan enable pins of ``clk`` registers (``shift`` only)
     - 6,386
     - 12,772
     - 7,650
     - 15,300
     - The same for the ``ring_clk`` arrival of ``scan_en``.
   * - Total
     - 6,586
     - 13,366
     - 7,854
     - 15,910
     -

.. list-table:: Top, 15,608 in release 1.x and 16,040 at eight threads
   :header-rows: 1
   :widths: 30 9 9 9 9 34

   * - Kind
     - Endpoints, 1.x
     - Count, 1.x
     - Endpoints, eight threads
     - Count, eight threads
     - Why it is excepted
   * - First stages of the reset synchronizers (``u_core_reset.u_sync``, ``u_ring_reset.u_sync``)
     - 2
     - 8
     - 2
     - 8
     - ``rst_n`` and ``ring_rst_n`` are asynchronous and enter two-flop synchronizers, so only their delay is bounded and hold is cut.
   * - First stages of the core-to-ring synchronizers (``u_ring_node.u_acknowledge_sync``, ``u_running_sync``)
     - 2
     - 8
     - 2
     - 8
     - A synchronizer takes an asynchronous input.
   * - Ring node registers that load the bridge's answer (``u_ring_node.answer_data``, ``answer_status``)
     - 34
     - 136
     - 34
     - 136
     - The bridge changes its response and refusal only when it answers an access, and the ring node reads them only once the synchronized acknowledge phase equals its request phase.
   * - First stage of the ring-to-core synchronizer (``u_register_bridge.u_request_sync``)
     - 1
     - 4
     - 1
     - 4
     - A synchronizer takes an asynchronous input.
   * - Core registers that load the ring node's request (``u_posting_station.sticky_discard``, ``sticky_replace``)
     - 2
     - 8
     - 2
     - 8
     - The ring node changes the request words only while no access is outstanding, and the core reads them only after the synchronized request phase has changed.
   * - Scan enable pins of ``ring_clk`` registers (``shift`` only)
     - 110
     - 220
     - 110
     - 220
     - ``scan_en`` has an input delay on both clocks, so its ``clk`` arrival reaches these pins as a crossing. The arrival on their own clock stays timed.
   * - Scan enable pins of ``clk`` registers (``shift`` only)
     - 7,612
     - 15,224
     - 7,828
     - 15,656
     - The same for the ``ring_clk`` arrival of ``scan_en``.
   * - Total
     - 7,763
     - 15,608
     - 7,979
     - 16,040
     -

At eight threads the engine's core registers that load ring data grow from 17 to 21 endpoints, with two more ``trap_clear`` registers and two more trap status bits of ``access_read_data``. The scan enable pins of ``clk`` registers grow with the flops of both levels. Every other kind has as many endpoints as at six threads.

The tables of ``make excepted-endpoints`` in run signoff-8-1 give each exception's endpoints at eight threads as follows. On the layouts of release 2.0, in run make-signoff-7, the same step gave the same counts at both levels.

.. list-table:: Endpoints of each exception at eight threads
   :header-rows: 1
   :widths: 14 56 15 15

   * - Level
     - Exception
     - ``func``
     - ``shift``
   * - Engine
     - ``set_max_delay`` from ``clk`` to ``ring_clk``
     - 37
     - 140
   * - Engine
     - ``set_max_delay`` from ``ring_clk`` to ``clk``
     - 64
     - 7,714
   * - Engine
     - ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - 37
     - 140
   * - Engine
     - ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - 64
     - 7,714
   * - Top
     - ``set_max_delay`` from ``rst_n`` and ``ring_rst_n``
     - 2
     - 2
   * - Top
     - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - 2
     - 2
   * - Top
     - ``set_max_delay`` from ``clk`` to ``ring_clk``
     - 36
     - 146
   * - Top
     - ``set_max_delay`` from ``ring_clk`` to ``clk``
     - 3
     - 7,831
   * - Top
     - ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - 36
     - 146
   * - Top
     - ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - 3
     - 7,831

The exceptions from ``clk`` to ``ring_clk`` cover the core-to-ring synchronizers, the registers on the ring side that load held data and, in ``shift``, the scan enable pins of the ``ring_clk`` registers. Those from ``ring_clk`` to ``clk`` cover the other crossing kinds and the scan enable pins of the ``clk`` registers, and at the top the reset exceptions cover the two reset synchronizers alone.

No exception at either level excepts a data path between two ``clk`` registers. The check shows this on the final layouts of run final-3, with the DEF and SPEF of each level at SS, in one timer session for each level and mode. It reads the SDC with the path exceptions held back and lists the endpoints that each exception matches. It then looks for matched paths that start at a ``clk`` register, memory or engine and end at a pin captured by ``clk``, and finds none. An exception whose ``-from`` or ``-to`` names neither ``clk`` nor such a register can match none, and for any other the timer is asked.

Finally the check applies the exceptions and compares the worst ``clk``-to-``clk`` setup and hold path at every endpoint before and after. A path that is lost or bounded, or a slack that moves by more than 0.01 ps, fails the check. None does, at 13,426 engine endpoints and 15,960 top endpoints in either mode. The second timing can differ by a few thousandths of a ps, so two paths that close may swap places without a failure, and the check prints how many did. This comparison would not see a removed path behind a worse one at the same endpoint, which is why the search for matched paths comes first. On the ECO'd layouts of release 1.1 (run eco-3) it passed again, at 26,848 engine and 31,928 top endpoint checks in each mode. At eight threads it passed on the layouts of run final-8-3 in run signoff-8-1, at 31,892 engine and 32,792 top endpoint checks in each mode, with no worst path swapped. On the layouts of release 2.0 it passed again at the same 31,892 and 32,792 checks in runs make-signoff-7 and make-signoff-9.

Some excepted endpoints also end ``clk`` paths (26 in the engine at six threads and 30 at eight, the core registers and instruction store address and write pins above, and the top's ``sticky_discard`` and ``sticky_replace``). Those paths keep their setup and hold checks with the same slack, and the check lists them with both slacks in ``build/checks/excepted/LEVEL_MODE.tsv``.

The check fails on ``tests/cases/excepted_hold_by_endpoint.sdc``, which adds a hold cut written by endpoint alone (``set_false_path -hold -to`` the ``trap_clear`` registers). That cut matches ``clk`` paths at 12 endpoints and removes their hold checks, and at 16 endpoints at eight threads (run signoff-8-1). The check reads the flow's SPEF, not sign-off's own extraction, and times the slow corner only. It takes the rise and fall forms of ``-from``, ``-to`` and ``-through`` as both edges.
