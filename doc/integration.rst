Integration
===========

You receive ``tmu`` as one hardened block with its four engine partitions inside. The block has 8 threads per engine (``THREADS``) and no other parameter. The figures that these notes give from a layout are those of release 2.0 (commit 8fa1202), at eight threads, from run make-signoff-7 (commit ea44e4d), whose layouts and figures the release run make-signoff-9 built again byte for byte, unless a figure names another run. The ports, their protocols and the registers are specified in the Interface document.

Instantiation and outline
-------------------------

Place ``tmu`` as a hard macro from its abstract (LEF) and time it with its Liberty views and the hand-off constraints.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 439.992 x 219.24 um (96,464 um2)
   * - Engine partition
     - 94.608 x 204.12 um, four instances, E0 and E1 at R0, E2 and E3 at MY
   * - Signal routing
     - M1 to M7
   * - Supply
     - M8 and M9 mesh under the bumps
   * - Abstract
     - Every layer blocked over the whole die, supply pins on the M9 straps under the bumps

.. list-table::
   :header-rows: 1
   :widths: 42 12 10 36

   * - Pins
     - Edge
     - Layer
     - Connects to
   * - ``hdr_*``
     - west
     - M6
     - Packet parser
   * - ``post_*``
     - east
     - M6
     - Host command queue
   * - ``evt_*``
     - east
     - M6
     - Host DMA
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - M5
     - Configuration ring
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``
     - south
     - M5
     - Clocks, resets and test

The header, posting and event pins sit on M6 inside the bands that the engines leave free, so their wires inside the block cross E0 or E3 on the free tracks. The ring pins lie above the top column and the clock, reset and scan pins below it. The place of every pin is given in the pin order files of the hand-off, ``tmu/tmu.pins.csv`` for the block and ``engine/tmu_engine.pins.csv`` for the partition. Each row holds a pin's direction, layer, edge, place along the edge and centre, and each edge is counted from its west or south end. The Floorplan document gives the same order by group (sections Pins and Top pins).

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
   :widths: 14 22 12 20 32

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup / hold
     - Source
   * - ``clk``
     - 1066.7 ps (937.5 MHz)
     - 10 ns
     - 32 / 8 ps
     - NIC core clock, scan clock in ``shift``
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - 32 / 8 ps
     - Configuration clock, scan clock in ``shift``

Setup is closed at SS and hold at SS and FF, with the uncertainties above. The constraints model no jitter of your clocks apart from these uncertainties.

The block assumes no phase relation between ``clk`` and ``ring_clk``, and every crossing between them is inside it, either a two-flop synchronizer or data held under a synchronized handshake. If your ring clock is divided from a faster clock, bring the divided clock itself to ``ring_clk`` and time the ring data against it. You may stop ``ring_clk`` between frames, outside a reset.

Each clock has its own tree inside the block. The port budgets count from the mean clock arrival at the block's registers, so a register of yours that is clocked at that same arrival gets the whole budget, and any skew between the two counts against it. The Liberty views contain the block's insertion delay, and the flat figures are listed under `Measured figures`_.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously, because each is synchronized inside the block. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 46 24

   * - Reset
     - Hold low for
     - Alone, it
     - Kept
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Empties every list, both pools of each engine and every overflow flag and armed bit, and drops every request and event in the block, a half-received posting included. ``hdr_ready`` and ``post_ready`` fall one cycle before the logic enters reset and rise again once every engine has cleared its lists, a little over 256 ``clk`` cycles after the reset ends.
     - Program, halt bits, frames on the ring
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Drops any frame in flight and sets the halt bit of every engine. The engines finish the requests they hold, and both request ports then stay not ready. The ring takes frames again 4 ``ring_clk`` cycles after ``ring_rst_n`` rises.
     - Lists, program, requests and events

At power-on, assert both resets, start both clocks, and release the resets in either order. The ring reset leaves every engine halted, so both request ports stay not ready until bring-up has cleared halt.

Once the ring has carried an access to a core-clock register, keep the end of a core reset clear of ring resets: ``rst_n`` must not rise while ``ring_rst_n`` is low, nor within 12 ``ring_clk`` cycles (120 ns) of a ring reset's start or end. Otherwise a ring reset can clear a node's request after the core domain has left reset, and the core domain performs the access last held in the node once more. The handshake model checks the rule at the engine's own reset inputs, where it reads: the core reset ends no sooner than 3 ``clk`` cycles and then 5 ``ring_clk`` cycles after the ring reset ends, and no ring reset starts within 2 ``ring_clk`` cycles after the core reset ends (Ordering protocol models, section Ring handshake models). The figure at the pins adds the reset synchronizers' stages and one cycle for each crossing; it was worked out from the RTL and not checked in the model. The testbench's ring-reset run applies the rule at its closest spacing, with a ring reset inside a core reset and with one that starts 12 cycles after ``rst_n`` rises, and both domains then work (Verification, section Runs).

After a core reset alone, the block returns to service by itself. The host must treat every receive that it had posted, and every message that was held unexpected, as lost. A posting that the reset cut in two is realigned by the block, as the Interface document describes. A ring access to a core-clock register that meets a core reset is refused (status bit 1), and you repeat it once the core is running; a write refused in this way has taken effect once or not at all.

After a ring reset alone, you only need to clear halt again (step 4 of the bring-up below).

Bring-up
--------

Bring the block into service over the configuration ring, with ``clk`` running at its specified 937.5 MHz (see `Known limits`_):

#. Reset both domains as above.
#. Load the program into all four engines with 256 broadcast writes (node 7) to addresses 0x0000 to 0x00FF. Each returning frame must have status bit 0 set and bit 1 clear.
#. If you want to check the load, read words back from nodes 1 to 4.
#. Clear halt with a broadcast write of 0 to the control register (address 0x0100).
#. Read the top status register (node 0, address 0x0001) until bits [3:0] are all set. ``hdr_ready`` and ``post_ready`` then rise, and you can send requests.

A broadcast write is the following frame, sent on 12 consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. It comes back at ``ring_out`` 6 ``ring_clk`` cycles later with its status filled in.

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

With one idle cycle between frames, a frame takes 13 ``ring_clk`` cycles, so the program load takes 256 x 13 x 10 ns, about 33 us. The program image and its format are described in the Engine document.

Overflow recovery is the host driver's task on the posting port (Interface, section Order and collisions). The overflow state of every list can also be read over the ring for debug (engine registers 0x0200 to 0x02FF).

Ring accesses at a slowed core clock
------------------------------------

The ring runs on its own clock, so you can reach the block's registers while ``clk`` runs slower than 937.5 MHz, for example from a divided clock during bring-up. Registers on ``ring_clk`` (the top's identifier and every engine's control register) are served at any core clock period. An access to a core-clock register must be answered within its frame, and the slower the core clock, the more of these accesses come back refused. An access is never performed with the word of another access. If an access is refused, repeat it, and read a refused write's register back, because the write may still have taken effect once.

The table shows what ``make bench-slow-core`` (engine 0's node) and ``make bench-slow-core-top`` (the top's node) measured in run slow-core-4 (commit dd32aa6, with the same figures at eight and at six threads per engine), with 192 accesses per period over four phases of ``clk`` against ``ring_clk``. No access returned a wrong word at any period, and engine 0's instruction store read back as written at the end. In the engine's sweep 690 of 1,354 refused writes were seen to take effect later.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Core clock period
     - Slowed by
     - Engine 0: performed / refused
     - Top status register: performed / refused
   * - 1.0667 ns
     - 1
     - 192 / 0
     - 192 / 0
   * - 1.3334 ns
     - 1.25
     - 192 / 0
     - 192 / 0
   * - 1.6 ns
     - 1.5
     - 192 / 0
     - 192 / 0
   * - 2.1334 ns
     - 2
     - 192 / 0
     - 192 / 0
   * - 3.2001 ns
     - 3
     - 192 / 0
     - 192 / 0
   * - 4.2668 ns
     - 4
     - 145 / 47
     - 192 / 0
   * - 8.5336 ns
     - 8
     - 13 / 179
     - 192 / 0
   * - 14 ns
     -
     - 0 / 192
     - 192 / 0
   * - 23.7 to 36 ns
     -
     - 0 / 192
     - 9 to 108 of 192 performed
   * - 40 ns to 1 us
     -
     - 0 / 192
     - 0 / 192

Up to a third of the full rate (3.2001 ns) both nodes performed every access of the sweep. At a quarter of the rate and below, expect refused engine accesses. From 14 ns up every engine access was refused, so the instruction store can then be neither loaded nor read. The top's answer is due later in the frame, so its status register still performed every access at 14 ns. Verification, section Slow-core sweep, gives every period of the sweep.

Port timing
-----------

Each budget below is the time that your side of the pin may use. An input budget is the latest arrival of your data at the pin, and an output budget is the time your side may take from the pin to your register, setup included. Both are counted from the mean clock arrival at the block's registers, at the corner being timed. Every minimum delay is 0. Apart from the nominal ``scan_out`` budget in ``func``, the budgets are the specification's, and the block's sign-off configuration holds its constraints to them.

.. list-table::
   :header-rows: 1
   :widths: 32 8 14 23 23

   * - Ports
     - Dir
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``hdr_valid``, ``hdr_data``
     - in
     - ``clk``
     - 430
     - 4000
   * - ``hdr_ready``
     - out
     - ``clk``
     - 480
     - 4000
   * - ``post_valid``, ``post_data``
     - in
     - ``clk``
     - 530
     - 4000
   * - ``post_ready``
     - out
     - ``clk``
     - 530
     - 4000
   * - ``evt_valid``, ``evt_data``
     - out
     - ``clk``
     - 560
     - 4000
   * - ``evt_ready``
     - in
     - ``clk``
     - 480
     - 4000
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 4000
     - 4000
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 4000
     - 4000
   * - ``scan_en``
     - in
     - both
     - held at 0
     - 4000 on each clock
   * - ``scan_in[3:0]``, ``scan_in[4]``
     - in
     - ``clk``, ``ring_clk``
     - held at 0
     - 4000
   * - ``scan_out[3:0]``, ``scan_out[4]``
     - out
     - ``clk``, ``ring_clk``
     - 100, nominal
     - 4000
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - at most 1066.7 inside, no hold check
     - at most 10000 inside, no hold check

The tester reads ``scan_out`` only while shifting, so in ``func`` it keeps a nominal budget and stays timed without an exception. The resets are asynchronous and need no budget on your side. Inside the block, each one's path from the pin to its synchronizer is bounded to one period of ``clk`` in the mode.

The project's constraints take the reference arrival from a procedure of the installed sign-off command. The hand-off SDC files give the same budgets as plain delays, one file for each mode and corner, with the reference register's clock arrival at that corner already added (see `Hand-off views`_). Use the file of the corner that you time, because the arrival, and with it every delay, moves with the corner.

Engine budgets
--------------

Each engine partition is closed on its own against budgets at its boundary, counted from its own mean register arrival in the same way. The top gets 690 ps on every functional engine port, about 65% of the period, and 350 ps on the engine's ``rst_n``, which leaves the engine most of the period for its reset tree. The ring ports have 6500 ps, and in ``shift`` every engine port has 6500 ps. The minimum delays are 0 on inputs and -40 ps on outputs.

One set of budgets serves all four instances. The flat timing of the top with its four routed engines judges every pin of every instance against that set, setup at SS and hold at FF in both modes, and in run flat-final-4, on release 1.0's layouts, every instance kept every judged budget. The Constraints document lists the figure of each pin group with the instance that sets it (section Budgets at the top), and the least spare is given under `Measured figures`_. You need these budgets only if you time an engine on its own views.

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

Drive ``scan_en`` high to shift and low for capture and for functional operation. Shift runs at 100 MHz on both clocks. ``scan_en`` also enables every clock gate in the block, so gated state shifts with the rest. In ``func``, hold ``scan_en`` low. Every scan flop inverts, and the chain lengths are those of the delivered netlist.

Power and bumps
---------------

The block is fed from 16 um bumps over its M8 and M9 mesh. VDD and VSS bumps alternate on a 21.6 um lattice turned by 45 degrees, so each rail has a bump every 43.2 um in x and y. ``signoff/tmu.bumps.toml`` lists the feed points that sign-off uses, written for the outline of release 2.0 (45 VDD and 40 VSS bumps on its die), and the Floorplan document describes the mesh (section Top power grid).

The static IR-drop limit is 3% per rail, and the drops of the two levels add. The limit is split between the levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Level
     - Share
     - Path
   * - Engine
     - 1.0%
     - From its M6 pins to its cells
   * - Top
     - 2.0%
     - From the bump feed points through the M8 and M9 mesh to the engine pins and the top's cells

The drop on your side of the bumps is outside this limit. For IR analysis each of the 32 SRAM macros is taken at 4 mW, which is 28 mW for the seven macros of each engine and 16 mW for the four in the top, 128 mW in all. The measured drops and the power at the sustained workload are listed under `Measured figures`_.

Hand-off views
--------------

``make handoff`` builds all views from a clean checkout with the installed tools and collects them in ``build/handoff/``, in one folder per level, each file named after its cell (``tmu`` or ``tmu_engine``). ``build/handoff/manifest.sha256`` lists every file with its SHA-256, 44 files in the hand-off of release 2.0 (run make-signoff-9).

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
   * - Spare cells
     - Each spare cell for a metal-only ECO with its master, place, orientation and group (``.spares.csv``)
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

The final stage of each level writes the netlist and the SPEF from the routed database. A views stage writes the abstract and one Liberty model per corner from the same database with extracted wires, each corner in a session of its own. The top's models are written with the engines as their own models, so timing through them is an estimate beside the flat reports. The GDS is the final DEF with the kit's cell layouts, and at the top the engine's GDS, merged in, and ``checks/gds_cells.py`` counts its cells. The pin order and the spare cell list are read from the routed DEF by ``flow/pin_order.py`` and ``flow/spare_list.py`` into ``flow/engine/`` and ``flow/tmu/``, where they are committed, and the hand-off copies them. The flat reports come from ``make flat-timing``.

Each SDC file holds one mode at one corner (``tmu_func_ss.sdc``, for example), so you time the level at SS with the SS file and the delivered SPEF. The project's own constraints count the port budgets from the mean clock arrival at the registers, through a procedure of the installed sign-off command that names the register nearest the mean as a reference pin. ``make handoff`` resolves them with ``flow/handoff_sdc.tcl``. For each mode and corner, an OpenROAD session reads the final layout with that corner alone, as sign-off does, evaluates the project's constraints once, and writes each budget as a plain ``set_input_delay`` or ``set_output_delay``. The delay includes the reference register's clock arrival at that corner, the late arrival in a ``-max`` budget and the early one in a ``-min`` budget, because the timer refers both inputs and outputs to the reference pin in that way. A comment above the budgets names the register and its two arrivals. The files set propagated clocks themselves and use no command outside SDC.

The budgets are resolved for each corner on propagated clocks, because only that form reproduces the port timing of sign-off. An ideal-clock form would clock every register at one stated latency instead of at its own arrival, and the reference arrival itself moves with the corner. In run handoff-sdc-1, for example, the engine's ``func`` files had ``clk`` reach the reference register at 205.5 ps (late) at SS and at 120.7 ps at FF.

``make handoff-sdc-check`` reads every hand-off SDC in a session that cannot source a file and knows no command outside SDC. It compares the worst setup and hold slack of every port with that of the project's constraints in the same kind of session, at SS, TT and FF in both modes, and fails on a difference over 1 ps. Run handoff-sdc-1 was made on the layouts of the build at commit 84ca391, before run final-4, and every port of both levels agreed within 0.001 ps. The release run make-signoff-3 ran the check again on the release layouts, with the same result in all 12 sessions. The figures below are the hand-off files' own. The top's rows time the engines on their own models, so their slacks are estimates, while the agreement between the two files does not depend on that.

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

``make handoff`` stops when a committed pin order or spare cell list no longer matches its routed level (``make pins-check``, ``make spares-check``), and when a placed cell other than a kit memory has no shapes in either GDS. In the GDS of the top the six memory masters stay empty, 32 placements in all, 28 of them inside the engines.

Measured figures
----------------

Each figure names the run that made it. The figures are those of release 2.0, at eight threads per engine, from its release run make-signoff-7 (commit ea44e4d): the flat timing from its ``make flat-timing`` step, power and IR drop from its sign-off of both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 40 14 16

   * - Figure
     - Value
     - Run
     - Basis
   * - Setup WNS, flat, at SS
     - +29.1 ps in ``func``, +3906.3 ps in ``shift``
     - make-signoff-7
     - measured
   * - Hold WNS, flat
     - +17.3 ps at SS and +9.4 ps at FF, in both modes
     - make-signoff-7
     - measured
   * - Mean clock arrival at the registers, from which the port budgets count
     - ``clk`` 361.4 ps at SS and 220.1 ps at FF, ``ring_clk`` 240.9 ps and 150.5 ps
     - make-signoff-7
     - measured
   * - Clock insertion delay over every sink of the flat block
     - ``clk`` 320.5 to 432.6 ps at SS and 193.0 to 267.3 ps at FF, ``ring_clk`` 216.5 to 275.6 ps and 133.4 to 183.0 ps
     - make-signoff-7
     - measured
   * - Least setup spare on an engine budget, SS
     - 157.7 ps, ``rst_n`` of E3 (192.3 of 350 ps)
     - make-signoff-7
     - measured
   * - Least hold spare on an engine budget, FF
     - 13.2 ps, ``disp_data[67]`` of E0 (against 0 ps)
     - make-signoff-7
     - measured
   * - Static IR drop, VDD / VSS
     - Engine 0.73% / 0.63%, top 1.55% / 1.64% with the engines' currents
     - make-signoff-7
     - estimate, with the SRAMs at 4 mW
   * - Power at the sustained workload
     - 307.2 mW for the block, 61.5 mW in the engine's own run with 51.7 mW in its SRAMs
     - make-signoff-7
     - estimate, on the SRAMs' typical-only models

The flat figures come from the routed netlists and SPEF of both levels. Their worst paths run between registers. The paths to and from the memories are timed on the memories' typical-only views with a 10% derate, so they are estimates.

Release notes
-------------

Release 2.0
~~~~~~~~~~~

Release 2.0 gives every engine eight threads in place of six, for one header every 3 cycles, 400 Gb/s of 160-byte messages. Release 2.0 is commit 8fa1202. Its release run make-signoff-9 built both levels and the hand-off from a clean checkout, sign-off passed at both levels with the release bars, and every step of ``make signoff`` passed (runs/release_2_0.rst). The earlier release runs make-signoff-6, make-signoff-7 and make-signoff-8 built the same layouts and hand-off. Its RTL is frozen at commit 0978996.

What you must change from release 1.1:

* Outlines. The engine partition is 94.608 x 204.12 um (19,311 um2) and the block 439.992 x 219.24 um (96,464 um2), in place of 90.288 x 195.48 um and 422.712 x 210.6 um. The engines keep their order and orientations, and the channels (10.8 um) and the column (39.96 um) keep their widths. Take the new abstracts of both levels.
* Pin places. Take them from the new pin order files of both levels (see below). Names, directions, edges and layers are unchanged.
* Thread count. The define ``TMU_THREADS`` in ``rtl/tmu_threads.vh`` is 8 and sets ``THREADS`` for both levels. The top supports 6 to 8 threads and stops elaboration at any other value, but only eight threads have been laid out, so every view of the hand-off is at eight threads. The block's ports and the engines' thread ports (3 bits) keep their widths.
* Engine status register. Register 0x0101 of each engine holds the sticky trap bits of threads 0 to 7 in bits [15:8], against threads 0 to 5 in bits [13:8] in release 1.1. Your driver must read and clear all eight.
* Bumps. ``signoff/tmu.bumps.toml`` was written again for the new outline, with 45 VDD and 40 VSS bumps on the same lattice (550 and 440 feed points). The top's grid is fed from it in sign-off, and ``make bumps-check`` in the release run found it equal to the routed top.
* Power and IR drop. The block draws 307.2 mW at the workload (304.6 mW in release 1.1), 61.5 mW in each engine's own run, and its static IR drop is 1.55% on VDD and 1.64% on VSS with the engines' currents (1.43% and 1.77% in release 1.1), all estimates on the memories' typical-only models. Size your supply for the new figures.
* Rate. The workload run measures 2.754 cycles per header against the goal of 3.0; release 1.1 measured 3.435 against 4.0. A host that paced its headers for one per 4 cycles can now send one per 3.

Clocks, resets, port budgets, engine budgets, the ring, bring-up and the program image are as in release 1.1.

Every pin of both levels keeps its name, direction, edge, layer and order along its edge, and no pin was added or removed. The pins moved with the outlines, and the top's header, posting and event pins and the engine's east pins also moved with the bands of the taller engine. Compared with the pin order files of commit 4777fa8, every pin's centre moved, and 695 of the 726 pins changed place along their edge: all 423 of the top and 272 of the engine's 303. The engine's 31 pins on its north edge keep their place along it and rise with the edge by 8.64 um. Each edge is counted from its west or south end.

.. list-table::
   :header-rows: 1
   :widths: 12 46 16 26

   * - Level
     - Pins
     - Edge, layer
     - Moved along the edge
   * - ``tmu``
     - ``ring_in_*``, ``ring_out_*`` (18)
     - north, M5
     - 8.64 um east
   * - ``tmu``
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*`` (15)
     - south, M5
     - 8.64 um east
   * - ``tmu``
     - ``hdr_*`` (130)
     - west, M6
     - 4.352 um north
   * - ``tmu``
     - ``post_*`` (130)
     - east, M6
     - 1.472 um north
   * - ``tmu``
     - ``evt_*`` (130)
     - east, M6
     - 7.232 um north
   * - ``tmu_engine``
     - ``disp_*`` (135)
     - east, M4
     - 1.44 um north
   * - ``tmu_engine``
     - ``clk``, ``rst_n``, ``rel_*`` (7)
     - east, M4
     - 4.32 um north
   * - ``tmu_engine``
     - ``evt_*`` (130)
     - east, M4
     - 7.2 um north
   * - ``tmu_engine``
     - ``ring_*``, ``scan_*`` (31)
     - north, M5
     - none

The top's ring, clock, reset and scan pins stay centred on the die, which is 17.28 um wider.

The wait buffer keeps its last 36 slots for headers, in place of 32 (commit 0978996): one for a header waiting on each lock entry and one for a header in each engine queue at eight threads. A posting is placed only while at least 38 slots are free, so a burst of postings on one list fills at most 92 slots instead of 96. Further postings then wait at the posting port while later headers are dispatched past them, as in release 1.1 (Interface, section Order and collisions). Otherwise requests are dispatched in the order in which they complete at the two ports, so the order between a posting and a later header is free only while the posting waits for room. In the header-reserve case of the testbench, 48 headers behind a posting burst at eight threads wait at most 20 cycles at the header port (24 with 32 slots; runs reserve-1 and reserve-2). A reserve of ``8*THREADS`` slots, tried in between, removed that stall but failed the locked testbench's deep run and was not released.

Power and IR drop are estimates on the memories' typical-only models, with each memory at 4 mW for the IR analysis. The engine draws 61.5 mW at the workload, 51.7 mW of it in its memories, and its static IR drop is 0.73% on VDD and 0.63% on VSS (limit 1.0%). The block draws 307.2 mW with its four engines, 282.7 mW of it in memories and engines, and its static IR drop with the engines' currents is 1.55% on VDD and 1.64% on VSS (limit 2.0%), the worst points over engines 1 and 0 (run make-signoff-7).

Each level now holds 330 spare cells for a metal-only ECO, in 30 groups of 11 cells. Every group holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one ``BUFx4``, one ``AOI22x1``, one ``OAI22x1``, one ``DFFHQNx1`` without scan and one ``TIELOx1``, all ``_ASAP7_75t_L``. A cell is named ``spare_<group>_<master>_<n>``, with the master's base name in lower case and n counting the cells of that master in the group from 0 (``spare_4_nand2x1_1``, for example). Every input of a group, the flop's D and CLK included, is on the group's tie net ``spare_<group>_tie``, which its ``TIELOx1`` drives, and every output is open. The cells are fixed and were kept from repair. In the engine 27 groups lie over the logic east of the macro columns and three over the columns. At the top 16 groups lie in the column, four in each channel and three in each strip, which leaves the die's west and east ends about 100 um from a spare (Floorplan, section Spare cells).

``make spares`` writes each level's list from its final DEF to ``flow/engine/spares.csv`` and ``flow/tmu/spares.csv``, and the hand-off carries them as ``engine/tmu_engine.spares.csv`` and ``tmu/tmu.spares.csv``. Each row gives a cell's name, master, place (its DEF origin in um, in the level's own coordinates), orientation and group. ``make handoff`` runs ``make spares-check`` first, which fails when a committed list no longer matches its routed level. The engine's list serves all four instances, since a change to the partition changes every instance.

To use a spare cell, take one near the logic that you change from the list, disconnect the inputs that you need from its group's tie net, and route them and its output. Inputs that you leave unused stay on the tie net. A spare flop is not on a scan chain, so a register made from it is not scanned. An unused spare flop has its clock tied low, so your timer reports the 30 spare flops of each level as unclocked registers. The flow's own timing checks leave out the spare cells' pins and print how many. The project's equivalence proofs drop every spare cell that is wired to nothing but its tie net and keep a used one, and an equivalence proof of your own on a delivered netlist may need to drop the unused ones as well.

Views of the hand-off of release 2.0 (run make-signoff-9, 44 files, ``manifest.sha256`` with the SHA-256 883ad9564e5a5cfe0770d2118b4a849e9db2059b3b57e4f42358acbac471ed26, the same from four clean builds, runs make-signoff-6 to make-signoff-9).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - View
     - Against 1.1
     - Why
   * - GDS, cell counts, LEF, Liberty at SS, TT and FF, netlist and SPEF of both levels
     - changed
     - Both levels were synthesized at eight threads and laid out again on the new outlines. The engine's GDS holds 800,358 instances of 231 cells and the top's 967,935 instances of 254 cells, with the kit's memories empty.
   * - Pin order files of both levels
     - changed
     - The places above. ``make handoff`` found both files equal to their routed levels (``make pins-check``).
   * - Hand-off SDC of both levels, every mode and corner
     - changed
     - Resolved on the new layouts. ``make handoff-sdc-check`` found every port of both levels, in both modes at SS, TT and FF, within 0.001 ps of the project's constraints (limit 1 ps).
   * - Flat timing reports
     - changed
     - Run on the release layouts.
   * - Spare cell lists of both levels
     - new
     - The spare cells above.

Figures that moved, from the release run make-signoff-7 (release 1.1 from its release run make-signoff-5):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Threads per engine, header reserve
     - 6, 32 slots
     - 8, 36 slots
   * - Cycles per header (goal)
     - 3.435 (4.0)
     - 2.754 (3.0)
   * - Die area, engine and top (goal)
     - 17,649 um2 (at most 17,650) and 89,023 um2 (at most 89,030)
     - 19,311 um2 (at most 19,320) and 96,464 um2 (at most 96,470)
   * - Engine setup slack at SS, hold slack
     - +31.0 ps, +7.8 ps
     - +49.3 ps, +9.1 ps
   * - Top setup slack at SS, hold slack
     - +61.9 ps, +11.7 ps
     - +51.9 ps, +14.2 ps
   * - Flat timing, setup at SS, hold at SS and FF
     - +23.7 ps, +18.8 ps and +7.8 ps
     - +29.1 ps, +17.3 ps and +9.4 ps
   * - Cells after synthesis, engine and top
     - 26,824 and 31,692
     - 31,825 and 32,730
   * - Spare cells per level
     - none
     - 330
   * - Wire length, engine and top
     - 274,379 um and 581,720 um
     - 307,990 um and 556,607 um
   * - Power at the workload, engine and block (estimates)
     - 60.8 mW and 304.6 mW
     - 61.5 mW and 307.2 mW
   * - Static IR drop, VDD / VSS (estimates)
     - Engine 0.58% / 0.60%, top 1.43% / 1.77%
     - Engine 0.73% / 0.63%, top 1.55% / 1.64%
   * - Excepted endpoints of sign-off, engine and top
     - 13,366 and 15,608
     - 15,910 and 16,040
   * - Worst top port register against its engine's mean clock arrival (clock check, SS)
     - 26.4 ps (limit 30 ps)
     - 18.5 ps at E0 (limit 30 ps), runs make-signoff-8 and make-signoff-9. The check now leaves the engine's port driver out of its reference, which added 14.8 ps at SS to the figure of release 1.1
   * - Scan chains at the top
     - 8,267 to 8,275 and 522 flops
     - 9,581 to 9,585 and 522 flops

Release 1.1
~~~~~~~~~~~

Release 1.1 (commit 4777fa8, release run make-signoff-5) fixes the ring handshakes of both levels, so that a ring access to a core-clock register is performed with its own address, data and word, or refused, at any core clock period and phase. Release 1.0 could return the word of another access when the core clock ran slower than about 23 ns. Both levels were changed by a functional ECO on their release 1.0 layouts (Release 1.1 ECO).

What you see at the ports:

* Frame format and ring timing are unchanged. At 937.5 MHz every access is performed, as in release 1.0.
* Slow core clocks: in the sweep of run slow-core-3 (the same figures as run slow-core-2), at 192 accesses per period over four phases, the engines performed every access at 1.0667 ns, some at 5 and 8 ns (61 and 34 of 192), and refused every access from 14 ns up. The top's register performed every access up to 14 ns and refused every access from 40 ns up, since its answer is due later in the frame. No access returned a word of another access at any period from 1.0667 ns to 1 us.
* A refused write to a core-clock register may take effect later, once, with its own data. While it is in flight, the node refuses other accesses to its core-clock registers (Interface, section Ring).
* The end of a core reset must keep clear of ring resets once the ring has carried an access (section Resets above). Power-on is unchanged.

Views of the hand-off (``make handoff-diff`` at commit 4777fa8, the manifest of release 1.1 against that of release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - View
     - In 1.1
     - Why
   * - Engine GDS, netlist, SPEF and Liberty at SS, TT and FF
     - changed
     - The ECO added 548 cells and removed 748 in the ring node and register access unit. No other cell moved, and only the changed nets were routed again. The Liberty tables change by fractions of a picosecond at the ports.
   * - Engine LEF
     - changed
     - Pins, pin order, outline and every obstruction on the routing and cut layers are as in 1.0 (``make lef-check`` at commit 4777fa8). Only the obstruction shapes of the threshold-voltage implant layers differ, where cells were added and removed, and the top's layout reads none of them.
   * - Top GDS, netlist, SPEF and Liberty
     - changed
     - The top's GDS merges the new engine GDS. The top's own ECO added 203 cells and removed 107 in the register node and bridge, with no other cell moved.
   * - Hand-off SDC of both levels, every mode and corner
     - changed
     - Each file derives its port budgets from the mean clock arrival at the level's registers on the final layout, which the ECO's registers and buffers shift.
   * - Flat timing reports
     - changed
     - Rerun on the ECO'd netlists and SPEF.
   * - Top LEF, pin order files of both levels
     - unchanged
     - The outline, pins and pin order of both levels are kept (``make pins-check``).

The top was not placed or routed again as a whole. Its ECO changed only the register node and bridge, by the same stage as the engine's, and every other cell, the clock tree, the pins and the outline are kept (the frozen table of sign-off at the top).

Figures that moved, from the release run make-signoff-5 (release 1.0 from its release run make-signoff-3 unless a row names another run):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Engine setup slack at SS, hold slack
     - +30.8 ps, +9.0 ps
     - +31.0 ps, +7.8 ps
   * - Top setup slack at SS, hold slack
     - +67.3 ps, +11.7 ps
     - +61.9 ps, +11.7 ps
   * - Flat timing, setup at SS, hold at SS and FF
     - +23.4 ps, +22.2 ps and +10.0 ps
     - +23.7 ps, +18.8 ps and +7.8 ps
   * - Cells after synthesis, engine and top
     - 27,112 and 31,179
     - 26,824 and 31,692
   * - Wire length, engine and top
     - 265,823 um and 578,635 um
     - 274,379 um and 581,720 um
   * - Power at the workload, engine and top (estimates)
     - 60.8 mW and 304.5 mW
     - 60.8 mW and 304.6 mW
   * - Excepted endpoints of sign-off, engine and top
     - 13,368 and 15,504
     - 13,366 and 15,608
   * - Worst top port register against its engine's mean clock arrival (clock check, SS)
     - 26.1 ps, measured on the rebuilt start of run eco-3 (the release 1.0 README gave 12.7 ps, the last line of the check rather than its worst)
     - 26.4 ps (limit 30 ps)
   * - Scan chains at the top
     - 8,270 to 8,275 and 522 flops
     - 8,267 to 8,275 and 522 flops

The static IR drop (engine 0.58% and 0.60%, top 1.43% and 1.77%), the die areas and the throughput (3.435 cycles per header) did not move.

Release 1.0 stays buildable from its own commit (``git checkout 8ecddbe``, then ``make signoff RELEASE=1``).

Known limits
------------

* The kit's memories have no layout, so their cells are empty in the GDS. Their timing views are typical only, so every figure that rests on them, or on the abstract of a level, is an estimate.
* Two mutants of the engine survive sign-off's mutant run and are argued to change no port. One inverts an outcome bit of an append that no instruction reads, a premise that the testbench's append-phase monitor checks. The other, the stop value of the ring node's byte counter, changes no port at any clock (Verification, section Not covered).
* The ring handshakes are proved in their models only under the reset order of section Resets. Without it, a ring reset during the end of a core reset can make the core domain perform the access held in its node once more (Ordering protocol models, section Ring handshake models; the runs stay as listed misses). For the top's register node under the reset order the model checks safety only, since its liveness pass would take hours. The return to rest is checked with one kind of reset at a time.
* A ring reset while an access to a core-clock register is in flight to a running core domain lets the core domain perform that access once, after the reset (Interface, section Resets).
* The cycle-by-cycle model of the ordering protocol was checked with one thread per engine and requests of 12 cycles at the shortest, against 32 for a header or a posting in the design, and without arm, clear and the engine queue. It reached no hand-over through a wait-buffer read (Ordering protocol models, section What the models leave out).
* No proof bounds how many slow header hand-overs meet at the wait buffer's read port. The RTL assertion of the 8-cycle hand-over limit and the testbench's hand-over cases are the cover (Verification, section Monitors).
* The slow hand-over of a posting has no bound, because header refills go ahead of it at the read port (Specification, section Slow hand-over).
