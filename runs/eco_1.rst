ECO runs of release 1.1
=======================

The runs that took the routed layouts of release 1.0 to release 1.1 (Release 1.1 ECO). Every run rebuilt the start from committed files first; ``make start-check`` found the start's DEFs, netlists and engine views equal to release 1.0's each time (8 files).

Run eco-1 (engine only, commit bfb745c's four-phase handshake)
---------------------------------------------------------------

The first ECO, on the first version of the engine's fix, in which the request stayed high until its acknowledge.

* The first patch matched nets of the routed start by their synthesized names. Its netlist failed the proof against the RTL (``u_store.u_macro.we_in`` differed in frame 4): in the routed start, inverter ``_43180_`` that synthesis fed from net ``_22562_`` takes the output of its twin ``_43239_``, so net ``_22563_`` carries the value of ``_22562_`` and no longer its complement. Patches since compare nets by value on the routed start's own netlist.
* With that, the patch changed 93 register inputs with 175 cells, 3 registers removed and 3 added, and the ECO added 178 cells and removed 175, moved none and rerouted 203 nets with no router violation. Setup +23.8 ps and hold +7.3 ps (scan path ``u_access.access_read_data[8]`` to ``[9]``, at FF) in the flow.
* The random patterns alone had passed 33 endpoints that a proof found different (the read data path and the ring output bytes).
* Sign-off, run signoff-7 (engine, whole): SIGNOFF PASS, 30 checks, frozen placement with 176 exceptions, setup +30.8 ps, hold +7.6 ps, mutants 28 of 30.

The handshake model then found that this version fails with a core reset, and the engine's RTL became two-phase (commit 25b20db). eco-1 is superseded.

Run eco-2 (both levels, commits 25b20db to ab33277)
---------------------------------------------------

The two-phase handshakes of both levels.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Engine
     - Top
   * - Register inputs that change
     - 133
     - 56 (with the posting station's two sticky bits)
   * - Registers removed / added
     - 4 / 3 (``u_ring.acknowledge_low``, ``request_held``, ``want`` and ``u_access.request_idle``; ``u_ring.frame_whole``, ``frame_control``, ``control_bit``)
     - 2 / 4 (``u_ring_node.handshake[1:0]``; ``u_register_bridge.refused``, ``running``, ``u_ring_node.u_running_sync`` two stages)
   * - Cells in the patch
     - 496
     - 121
   * - Pairings proved by the equivalence checker
     - 181 endpoints and 205 nets in 8 runs; 24 endpoints that the patterns passed were found changed
     - 220 endpoints and 83 nets in 3 runs
   * - Cells added / removed (swept) / resized / moved
     - 500 / 748 (744) / 0 / 0
     - 125 / 107 (105) / 0 / 0
   * - Scan
     - 3 new registers in the removed ones' slots; ``request_idle``'s slot carried over by a buffer
     - 2 new registers in the removed ones' slots, 2 inserted after ``u_register_bridge.acknowledge``
   * - New inputs moved to a nearer copy of their value
     - 14 of 19
     - 30 of 44
   * - Largest legalization move of a new cell
     - 6.8 um
     - 26.6 um (3 cells)
   * - Nets rerouted (wires stripped)
     - 716 of 1,212 nets touched
     - 134 of 257 nets touched
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF (flow, extracted)
     - +24.2 ps, +10.0 ps (start: +23.8, +10.0)
     - +54.9 ps, +12.1 ps (start: +55.0, +12.1)

The top's first ECO of this run joined the bridge's new logic to the output of the core reset's synchronizer, the root of its buffer tree, and setup fell to -8.0 ps at ``u_posting_station.head_valid``. The stage now joins each new input to the copy of its value whose driver is nearest; with that the top's setup came back to +54.9 ps. Its first proof then failed on the sticky bits, which the bridge clears through combinational outputs, so they joined the top's patch scope.

Equivalence (``make eq-engine-eco``, ``make eq-tmu-eco``): the new RTL's synthesis of each level is EQUIVALENT to the RTL with every unknown free, and each ECO'd netlist is EQUIVALENT to that synthesis, register by register (strict). A direct proof of the ECO'd engine against the RTL ended INCONCLUSIVE: the checker found no relation between the registers.

The engine's abstract after the ECO matches the start's on every pin and on every obstruction of a routing or cut layer (``make lef-check``); 2,181 shapes of the threshold implant layers differ, where cells were added and removed. ``make pins-check`` passes on both levels.

Run eco-3 (both levels, the release 1.1 RTL)
--------------------------------------------

The ECO stage with its repairs (slew and capacitance with margins on every level, setup on the top, hold buffers at endpoints), and the top's node that launches only while the core domain runs (commit 0f0b47d). The machine was new, so every result was rebuilt from committed files, and ``make final`` took 35 minutes at 4 threads. ``make start-check`` passed (8 files).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Engine
     - Top
   * - Register inputs that change
     - 133
     - 56
   * - Registers removed / added
     - 4 / 3, as in eco-2
     - 2 / 4, as in eco-2
   * - Cells in the patch
     - 496
     - 124
   * - Pairings proved by the equivalence checker
     - 181 endpoints and 205 nets in 8 runs
     - 220 endpoints and 75 nets in 3 runs
   * - Slew and capacitance repair
     - 43 buffers on 43 nets, 8 new cells resized
     - 11 buffers on 6 nets, 4 new cells resized
   * - Setup repair
     - not run (the engine's new logic meets setup)
     - 1 endpoint, 67 buffers inserted, 3 removed, 186 new cells resized
   * - Hold buffers at endpoints below 9 ps
     - 5
     - 0
   * - Cells added / removed (swept) / resized / moved
     - 548 / 748 (744) / 0 / 0
     - 203 / 107 (105) / 0 / 0
   * - Largest legalization move of a new cell
     - 6.8 um
     - 32.8 um
   * - New inputs moved to a nearer copy of their value
     - 14 of 19
     - 32 of 45
   * - Nets rerouted (wires stripped)
     - 702 of 1,282 nets touched
     - 134 of 385 nets touched
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF (flow, extracted)
     - +24.1 ps, +7.8 ps (start: +23.8, +10.0)
     - +53.0 ps, +12.1 ps (start: +55.0, +12.1)

Checks on this run:

* ``make eq-engine-eco`` and ``make eq-tmu-eco``: the new RTL's synthesis of each level EQUIVALENT to the RTL with every unknown free, and each ECO'd netlist EQUIVALENT to that synthesis, register by register (strict).
* ``make eco-frozen`` wrote both frozen tables unchanged from the committed ones (748 removed cells at the engine, 107 removed cells and 4 added registers at the top).
* ``make lef-check``: 305 pins and the 9 obstructions on routing and cut layers match the start's; 2,275 shapes of the threshold implant layers differ. ``make pins-check`` and ``make bumps-check`` passed.
* ``make clock-check``, ``make flat-timing``, ``make scan-check`` (chains of 8,272, 8,267, 8,270, 8,275 and 522 flops), ``make four-state``, ``make slvt-check`` and ``make excepted-endpoints`` passed, each with its bad case failing as it must.
* ``signoff run signoff/engine.toml --only slack,electrical,frozen,equiv,rtl``: all five PASS, setup +31.0 ps and hold +7.8 ps, 748 frozen-placement exceptions used.
* ``signoff run signoff/tmu.toml --only slack,electrical,frozen,equiv,rtl``: all five PASS, setup +61.9 ps and hold +11.7 ps, 107 frozen-placement and 6 clock-tree exceptions used.

Slow-core sweeps
----------------

``make bench-slow-core`` and ``make bench-slow-core-top``, with their bad cases on release 1.0's modules, decided the fix. Run slow-core-2 (commit 25b20db) gives the table in Verification (section Slow-core sweep). Run slow-core-3 repeated both sweeps of release 1.1 on the RTL of run eco-3, with the same totals:

.. code-block:: text

   slow core: engine 0, 4416 accesses, 287 performed, 4129 refused, 0 wrong
   slow core: longest period with every access performed 1.0667 ns
   slow core: shortest period with every access refused 14.0000 ns
   slow core: top, 4416 accesses, 2012 performed, 2404 refused, 0 wrong
   slow core: longest period with every access performed 14.0000 ns
   slow core: shortest period with every access refused 40.0000 ns
   MONITOR ring_handshake 4390 requests, 4390 core accesses and 2327 answers taken as performed at 5 nodes, 0 violations
