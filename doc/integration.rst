Integration
===========

You receive ``tmu`` as one hardened block with its four engines inside. ``THREADS`` is fixed at 6 in the delivered views, and the block has no other parameter. The ports, their protocols and the registers are specified in :doc:`interface`.

Instantiation
-------------

Place ``tmu`` as a hard macro from its LEF view and time it with its Liberty views. Headers come from the packet parser on the west edge, postings from the host command queue and events to host DMA on the east edge, and the configuration ring enters and leaves on the north edge. Clocks, resets and scan are on the south edge.

.. code-block:: verilog

   tmu u_tmu (
       .clk(clk),
       .ring_clk(ring_clk),
       .rst_n(rst_n),
       .ring_rst_n(ring_rst_n),
       .hdr_valid(hdr_valid),
       .hdr_data(hdr_data),
       .hdr_ready(hdr_ready),
       .post_valid(post_valid),
       .post_data(post_data),
       .post_ready(post_ready),
       .evt_valid(evt_valid),
       .evt_data(evt_data),
       .evt_ready(evt_ready),
       .ring_in_valid(ring_in_valid),
       .ring_in_data(ring_in_data),
       .ring_out_valid(ring_out_valid),
       .ring_out_data(ring_out_data),
       .scan_en(scan_en),
       .scan_in(scan_in),
       .scan_out(scan_out)
   );

Every functional port is registered at the pin inside the block. You can therefore connect the ports to your own registers directly, with no retiming stage, as long as the port budgets are met.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 937.5 MHz in ``func``, 100 MHz in ``shift``
     - The NIC core clock in ``func``, the scan clock in ``shift``
   * - ``ring_clk``
     - 100 MHz in both modes
     - The chip's configuration clock in ``func``, the scan clock in ``shift``

The block assumes no phase relation between ``clk`` and ``ring_clk``, and all crossings between them are inside it. The ring ports are timed against ``ring_clk`` at the block's pin. If your ring clock is divided from a faster clock, bring the divided clock itself to ``ring_clk`` and time the ring data against it. The port budgets are referred to the mean clock arrival at the block's clock pins, and the block's own insertion delay is in its Liberty views.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously, because each is synchronized inside the block. Both clocks must run during a reset. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.

At power-on, assert both resets, start both clocks, and release the resets in either order. The ring reset leaves all engines halted, so both request ports stay not ready until bring-up has cleared halt.

A core reset alone empties all lists and drops all requests and events inside the block. The program and the halt bits survive, so the block returns to service by itself once the engines have cleared their lists (a little over 256 ``clk`` cycles). The host must treat every receive that it had posted, and every message that was held unexpected, as lost. A posting that was cut in two by the reset is realigned by the block, as described in :doc:`interface`.

A ring reset alone drops any frame in flight and sets the halt bit of all four engines. The engines finish the requests they hold, and the request ports then stay not ready. The lists and the program survive, so you only need to clear halt again (step 4 of the bring-up below).

Bring-up
--------

Bring the block into service over the configuration ring:

#. Reset both domains as above.
#. Load the program into all four engines with 256 broadcast writes (node 7) to addresses 0x0000 to 0x00FF. Each returning frame must have status bit 0 set and bit 1 clear.
#. If you want to check the load, read words back from nodes 1 to 4.
#. Clear halt with a broadcast write of 0 to the control register (address 0x0100).
#. Read the top status register (node 0, address 0x0001) until bits [3:0] are all set. ``hdr_ready`` and ``post_ready`` then rise, and you can send requests.

A broadcast write is the following frame, sent on 12 consecutive ``ring_clk`` cycles with ``ring_in_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Value
   * - 0
     - 0x27 (write, node 7)
   * - 1, 2
     - Word address, high byte first
   * - 3 to 6
     - Instruction word, least significant byte first
   * - 7 to 10
     - 0
   * - 11
     - 0

With one idle cycle between frames, a frame takes 13 ``ring_clk`` cycles, so the program load takes 256 x 13 x 10 ns, about 33 us. The program image and its format are described in :doc:`engine`.

Overflow recovery
-----------------

A header overflow or posting overflow event (type 5 or 6) means that the list's flag is set and that the host must now match that list in software. To give the list back to the block, the host driver sends two requests on the posting port, each as two beats with the second beat empty:

#. Arm (operation 1) for the list, and wait for the armed event.
#. Once the software queues of the list are empty, clear (operation 2).

A cleared event ends the recovery. A clear refused event means that a request on the list went unstored after the arm. The host then takes the overflow events that came in between into software and starts again from the arm. Arm and clear are ordered with the list's headers and postings, so no request can slip between the software path and the block. The overflow state of every list can also be read over the ring (engine registers 0x0200 to 0x02FF) for debug.

Port timing
-----------

The block is closed against the port budgets of its constraints, for each port in each mode, with the drivers and loads assumed at the pins. The figures are given in :doc:`constraints`. Your side must meet the complementary budget, measured from the same mean clock arrival. Hold is closed at SS and FF. ``rst_n`` and ``ring_rst_n`` need only a bounded delay, because they are synchronized inside.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Chain
     - Ports
     - Clock
     - Order from input to output
   * - 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - Top segment k, then chain k of engines 0, 1, 2 and 3
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``ring_clk``
     - Top segment 4, then chain 4 of engines 0, 1, 2 and 3

Drive ``scan_en`` high to shift and low for capture and for functional operation. Shift runs at 100 MHz on both clocks. ``scan_en`` also enables every clock gate in the block, so gated state shifts with the rest. In ``func``, hold ``scan_en`` low. The chain lengths are those of the delivered netlist.

Hand-off views
--------------

``make handoff`` builds all views from a clean checkout with the installed tools and collects them in ``build/handoff/``, in one folder per level, each file named after its cell (``tmu`` or ``tmu_engine``). ``build/handoff/manifest.sha256`` lists every file with its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Contents
     - Variants
   * - GDS
     - Layout of ``tmu`` with the four engines merged, and of ``tmu_engine`` alone. The kit's memories have no layout, so their cells are empty
     - One per level
   * - Cell count
     - The cells of the GDS, the top cell's instances and every placed cell without shapes (``.gds.cells``)
     - One per level
   * - Pin order
     - Each pin with its direction, layer, edge, place along the edge and centre (``.pins.csv``)
     - One per level
   * - LEF
     - Abstract with pins and blockages. The top's abstract blocks every layer over the whole die, and its supply pins are the M9 straps under the bumps
     - One per level
   * - Liberty
     - Timing model, written with one corner loaded and without the clock port's driver
     - SS, TT and FF per level
   * - Netlist
     - Final Verilog netlist, scan stitched, with fill and tap cells
     - One per level
   * - SPEF
     - Extracted parasitics of the final layout
     - One per level, for every corner
   * - SDC
     - Constraints of one mode at one corner, with the port budgets as plain delays. Generated from the project's constraints on the final layout
     - ``func`` and ``shift`` at SS, TT and FF per level
   * - Flat timing
     - Reports of the top timed with its engines flat, in ``flat/``: the worst setup and hold paths (``paths``), the worst path through each group of each engine's pins (``engine_ports``) and each engine's pins against its budgets (``budgets``)
     - ``func`` and ``shift``, each at SS and FF

Each SDC file holds one mode at one corner (``tmu_func_ss.sdc``, for example), so you time the level at SS with the SS file and the delivered SPEF. The project's own constraints count the port budgets from the mean clock arrival at the registers, through a procedure of the installed sign-off command that names the register nearest the mean as a reference pin. ``make handoff`` resolves them with ``flow/handoff_sdc.tcl``. For each mode and corner, an OpenROAD session reads the final layout with that corner alone, as sign-off does, evaluates the project's constraints once, and writes each budget as a plain ``set_input_delay`` or ``set_output_delay``. The delay includes the reference register's clock arrival at that corner, the late arrival in a ``-max`` budget and the early one in a ``-min`` budget, because the timer refers both inputs and outputs to the reference pin in that way. A comment above the budgets names the register and its two arrivals. The files set propagated clocks themselves and use no command outside SDC.

The budgets are resolved for each corner on propagated clocks, because only that form reproduces the port timing of sign-off. An ideal-clock form would clock every register at one stated latency instead of at its own arrival, and the reference arrival itself moves with the corner. In the engine's ``func`` files, for example, ``clk`` reaches its reference register at 205.5 ps (late) at SS and at 120.7 ps at FF.

``make handoff-sdc-check`` reads every hand-off SDC in a session that cannot source a file and knows no command outside SDC. It compares the worst setup and hold slack of every port with that of the project's constraints in the same kind of session, at SS, TT and FF in both modes, and fails on a difference over 1 ps. In run handoff-sdc-1, every port of both levels agreed within 0.001 ps. The figures below are the hand-off files' own.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 22 22 18

   * - Level
     - Mode
     - Ports timed
     - Worst port setup at SS (ps)
     - Worst port hold at FF (ps)
     - Largest difference (ps)
   * - ``tmu_engine``
     - ``func``
     - 295 of 303
     - 32.1 (``evt_ready``)
     - 16.7 (``ring_in_data[5]``)
     - 0.001
   * - ``tmu_engine``
     - ``shift``
     - 301 of 303
     - 2761.4 (``scan_en``)
     - 13.4 (``scan_in[4]``)
     - 0.001
   * - ``tmu``
     - ``func``
     - 409 of 423
     - 62.8 (``evt_data[82]``)
     - 23.8 (``post_data[34]``)
     - 0.001
   * - ``tmu``
     - ``shift``
     - 415 of 423
     - 4287.8 (``scan_en``)
     - 23.8 (``post_data[34]``)
     - 0.001

The ports without a timed path are the clocks, the ports held by case analysis in ``func`` and ``hdr_data[79:74]``, which drive nothing. The top's two resets have no hold check.

Sign-off extracts parasitics of its own, which differ slightly from the delivered SPEF. In the same run, on the engine in ``func``, a file resolved from sign-off's extraction named the same reference registers as sign-off and gave its port slack within 0.001 ps at SS and FF, for every port whose worst path sign-off's report lists. The delivered file, timed on sign-off's extraction, was within 0.52 ps at SS and 0.46 ps at FF. The top was not compared with a sign-off run.

Flat timing across both levels is reported by ``make flat-timing``, one report per corner and mode, and ``make handoff`` runs it again when its inputs change.

``make handoff`` stops when a committed pin order no longer matches its routed level (``make pins-check``), and when a placed cell other than a kit memory has no shapes in either GDS. In the GDS of the top the six memory masters stay empty, 32 placements in all, 28 of them inside the engines.

Power and bumps
---------------

The block is fed from 16 um bumps over its M8 and M9 mesh. VDD and VSS bumps alternate on a 21.6 um lattice turned by 45 degrees, so each rail has a bump every 43.2 um in x and y (45 VDD and 40 VSS bumps on the die). ``signoff/tmu.bumps.toml`` lists the feed points that sign-off uses, and :doc:`floorplan` describes the mesh.

For IR analysis, take each of the 32 SRAM macros at 4 mW, which is 28 mW for the seven macros of each engine and 16 mW for the four in the top, 128 mW in all. The block's static IR-drop limit is 3% per rail, shared as 1.0% inside each engine and 2.0% in the top, from the M8 and M9 mesh to the cells. The drop on the chip's side of the block's supply connections is outside this limit. The power of the sustained workload run is in the runs record (run signoff-4).
